#!/bin/sh
# Content stamp

# Rewrite the stamp only when a hash changes, so make follows content, not dates
set -e
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
sha256sum "$@" > "$stamp.new"
if cmp -s "$stamp.new" "$stamp"; then
    rm "$stamp.new"
else
    mv "$stamp.new" "$stamp"
    echo "stamp: $stamp changed"
fi

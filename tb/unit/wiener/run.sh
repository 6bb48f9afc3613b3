#!/bin/sh
# Run the Wiener unit testbench at each width
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD:-$root/build/wiener}
widths=${WIDTHS:-"16 14 15 18"}
threads=${THREADS:-2}
status=0

for width in $widths; do
  echo "== W $width: generating cases"
  python3 "$here/wiener_cases.py" --width "$width" --out "$build/cases_w$width" ${CORRUPT:+--corrupt}

  echo "== W $width: building"
  verilator --binary --timing --assert -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique \
    -GW="$width" --top-module tb_wiener --Mdir "$build/obj_w$width" -o tb_wiener \
    "$root"/tb/models/*.sv "$root"/rtl/dbe_clock_gate.sv "$root"/rtl/dbe_sram_256x64.sv \
    "$root"/rtl/dbe_spectrum.sv "$root"/rtl/dbe_wiener.sv "$here/tb_wiener.sv" > "$build/build_w$width.log" 2>&1 \
    || { tail -30 "$build/build_w$width.log"; echo "FAIL W $width: build"; status=1; continue; }

  echo "== W $width: running"
  "$build/obj_w$width/tb_wiener" +dir="$build/cases_w$width" +verilator+rand+reset+2 +verilator+seed+$width \
    | tee "$build/run_w$width.log"
  if ! grep -q "^PASS tb_wiener W $width" "$build/run_w$width.log"; then
    echo "FAIL W $width"
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "PASS wiener unit: widths $widths"
else
  echo "FAIL wiener unit"
fi
exit $status

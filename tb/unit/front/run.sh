#!/bin/sh
# Front-end unit test: golden model, Verilator build, simulation
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
width=${1:-16}
seed=${2:-1}
rows=${3:-48,32,80}
rtl=${FRONT_RTL:-$root/rtl}
build=${FRONT_BUILD:-$root/build/front/w$width}
gold=$build/gold_s$seed

mkdir -p "$build"

echo "== golden model, width $width, seed $seed, stripes of $rows rows"
python3 "$root/tb/unit/front/front_golden.py" --out "$gold" --width "$width" --seed "$seed" --rows "$rows"

echo "== verilator build"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  -GW="$width" --top-module tb_front -Mdir "$build/obj" \
  -I"$rtl" -I"$root/tb/models" \
  "$root"/tb/models/*.sv \
  "$rtl"/dbe_window_rom.sv "$rtl"/dbe_clock_gate.sv \
  "$rtl"/dbe_sram_256x64.sv "$rtl"/dbe_sram_64x256.sv "$rtl"/dbe_sram_128x64.sv \
  "$rtl"/dbe_pix_in.sv "$rtl"/dbe_traj_in.sv "$rtl"/dbe_projection_multiplier.sv "$rtl"/dbe_raster.sv \
  "$rtl"/dbe_fetch.sv "$rtl"/dbe_front.sv \
  "$root"/tb/unit/front/tb_front.sv > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; echo "FAIL tb_front W=$width: build"; exit 1; }

echo "== simulation"
"$build/obj/Vtb_front" +gold="$gold" +seed="$seed" | tee "$build/sim_s$seed.log"
grep -q "^PASS tb_front" "$build/sim_s$seed.log"

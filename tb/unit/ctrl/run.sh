#!/bin/sh
# Build and run the control unit testbenches with Verilator
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD:-$root/build/ctrl}
mkdir -p "$build"
command -v verilator >/dev/null || { echo "FAIL: verilator not found"; exit 1; }

status=0
for bench in tb_ctrl tb_sched; do
  echo "== building $bench"
  case $bench in
    tb_ctrl) sources="$root/rtl/dbe_sync.sv $root/rtl/dbe_reset_sync.sv $root/rtl/dbe_clock_gate.sv
                      $root/tb/models/ICGx2_ASAP7_75t_L.sv $root/rtl/dbe_ring_if.sv $root/rtl/dbe_regs.sv
                      $root/rtl/dbe_cdc.sv $root/rtl/dbe_sched.sv" ;;
    tb_sched) sources="$root/rtl/dbe_sched.sv" ;;
  esac
  verilator --binary --timing -j 2 -Wno-fatal --assert --x-assign unique --x-initial unique \
    --top-module $bench -Mdir "$build/obj_$bench" $sources "$here/$bench.sv" >"$build/$bench.build.log" 2>&1 \
    || { echo "FAIL: $bench did not build (see $build/$bench.build.log)"; status=1; continue; }
  for seed in ${SEEDS:-1 2 3}; do
    echo "== running $bench seed $seed"
    log="$build/$bench.seed$seed.log"
    "$build/obj_$bench/V$bench" +verilator+rand+reset+2 +verilator+seed+$seed >"$log" 2>&1 || true
    grep -E "^(tb_|  FAIL|PASS|FAIL)" "$log" | sed 's/^/   /' | tail -n 60
    grep -q "^PASS $bench" "$log" || status=1
  done
done
if [ $status -eq 0 ]; then echo "PASS control unit tests"; else echo "FAIL control unit tests"; fi
exit $status

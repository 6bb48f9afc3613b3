#!/usr/bin/env python3
"""Build and run the FFT path unit testbench with Verilator for each datapath width."""

import argparse
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
HERE = pathlib.Path(__file__).resolve().parent
SOURCES = [
    "rtl/dbe_sram_256x64.sv",
    "rtl/dbe_clock_gate.sv",
    "rtl/dbe_twiddle_rom.sv",
    "rtl/dbe_fft.sv",
    "rtl/dbe_fft_transpose.sv",
    "rtl/dbe_fwd.sv",
    "rtl/dbe_inv.sv",
    "tb/models/fakeram_256x64.sv",
    "tb/models/ICGx2_ASAP7_75t_L.sv",
    "tb/unit/fft/tb_fft.sv",
]


def run(command, log, timeout):
    print("+ " + " ".join(str(c) for c in command), flush=True)
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout)
    except subprocess.TimeoutExpired:
        log.write_text("time-out\n")
        print(f"FAIL: time-out after {timeout} s", flush=True)
        return 1, ""
    log.write_text(result.stdout)
    return result.returncode, result.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--widths", type=int, nargs="+", default=[14, 16, 18])
    parser.add_argument("--tiles", type=int, default=12)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "fft")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--corrupt", action="store_true", help="flip one golden bit; the run must fail")
    parser.add_argument("--model", type=pathlib.Path, help="folder holding dbe_model; the golden results must agree")
    args = parser.parse_args()

    if shutil.which("verilator") is None:
        print("FAIL: verilator not found")
        return 1

    failures = []
    for width in args.widths:
        work = args.build / f"w{width}"
        work.mkdir(parents=True, exist_ok=True)
        print(f"=== W={width}: golden vectors", flush=True)
        golden = [sys.executable, str(HERE / "fft_golden.py"), "--width", str(width), "--tiles", str(args.tiles),
                  "--seed", str(args.seed), "--out", str(work / "vectors")]
        if args.corrupt:
            golden.append("--corrupt")
        if args.model is not None:
            golden += ["--model", str(args.model.resolve())]
        code, _ = run(golden, work / "golden.log", 600)
        if code != 0:
            failures.append(f"W={width} golden")
            print((work / "golden.log").read_text())
            continue

        print(f"=== W={width}: verilate", flush=True)
        build = ["verilator", "--binary", "--timing", "--assert", "-j", str(args.jobs), "--timescale", "1ns/1ps",
                 "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-assign", "unique", "--x-initial", "unique",
                 "--top-module", "tb_fft", f"-GW={width}", "--Mdir", str(work / "obj"), "-o", "tb_fft"]
        build += [str(ROOT / s) for s in SOURCES]
        code, output = run(build, work / "verilate.log", 1800)
        if code != 0:
            failures.append(f"W={width} build")
            print(output[-4000:])
            continue

        print(f"=== W={width}: simulate", flush=True)
        simulate = [str(work / "obj" / "tb_fft"), f"+tiles={args.tiles}", f"+dir={work / 'vectors'}",
                    f"+verilator+seed+{args.seed}", "+verilator+rand+reset+2"]
        code, output = run(simulate, work / "sim.log", 1800)
        print(output, flush=True)
        lines = output.splitlines()
        passed = any(line.startswith(f"PASS tb_fft W={width}") for line in lines)
        faulty = any(line.startswith(("FAIL", "%Error")) for line in lines)
        if code != 0 or not passed or faulty:
            failures.append(f"W={width} simulation")

    if failures:
        print("FAIL run_fft_tb: " + ", ".join(failures))
        return 1
    print("PASS run_fft_tb: widths " + " ".join(str(w) for w in args.widths))
    return 0


if __name__ == "__main__":
    sys.exit(main())

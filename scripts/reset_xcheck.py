#!/usr/bin/env python3
# Reset X check

import argparse
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import (ROOT, CheckError, Netlist, compile_and_run, model_files, say,  # noqa: E402
                        write_instance, write_simulation_netlist)

# Outputs, their reset and whether they are judged
OUTPUTS = [
    ("pix_in_ready", "rst_n", True),
    ("traj_ready", "rst_n", True),
    ("pix_out_valid", "rst_n", True),
    ("ring_out_valid", "ring_rst_n", True),
    ("pix_out_data", "rst_n", False),
    ("ring_out_data", "ring_rst_n", False),
    ("scan_out", "rst_n", False),
]


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after reset.")
    parser.add_argument("netlist", help="flat gate-level netlist (write_verilog)")
    parser.add_argument("--work", default="build/gate/reset", help="folder for the testbench and logs")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for compile and for simulation")
    arguments = parser.parse_args()

    started = time.time()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    errors = []
    try:
        # Read the netlist and build the testbench
        srams, kit = model_files()
        netlist = Netlist(arguments.netlist)
        say(f"read: {arguments.netlist}, module {netlist.module}, {len(netlist.instances)} instances")
        for name, reset, judged in OUTPUTS:
            if netlist.ports.get(name) not in (None, "output"):
                raise CheckError(f"{name} is not an output of the netlist")
            if judged and name not in netlist.ports:
                errors.append(f"control output {name} is not a port of the netlist")
        for name in ("clk", "ring_clk", "rst_n", "ring_rst_n"):
            if netlist.ports.get(name) != "input":
                raise CheckError(f"the netlist has no input {name}")
        write_simulation_netlist(netlist.path, work / "netlist_sim.v")
        write_instance(netlist, work / "reset_dut.svh")

        # Simulate reset and release
        sources = [ROOT / "tb/gate/reset_xcheck_tb.sv", ROOT / "tb/gate/xcheck_monitor.sv",
                   work / "netlist_sim.v"] + srams + kit
        lines, elapsed = compile_and_run(work, "reset_xcheck_tb", sources, arguments.timeout)
        if not any(line.startswith("RESET XCHECK DONE") for line in lines):
            raise CheckError("the simulation did not finish")
        results = {}
        for line in lines:
            fields = line.split()
            if fields[:1] == ["OUTPUT"]:
                results[fields[1]] = dict(zip(fields[2::2], fields[3::2]))

        # Report each output
        say("")
        say(f"{'output':<15} {'reset':<11} {'judged':<7} {'at release':>12} {'at end':>12} "
            f"{'unknown':>7} {'last X (ns)':>11}  result")
        for name, reset, judged in OUTPUTS:
            if name not in netlist.ports:
                say(f"{name:<15} {reset:<11} {'yes' if judged else 'no':<7} {'':>12} {'':>12} {'':>7} {'':>11}  "
                    f"{'FAIL' if judged else 'not a port'}")
                continue
            result = results.get(name)
            if result is None:
                errors.append(f"{name}: no result from the simulation")
                continue
            unknowns = int(result["unknowns"])
            if int(result["samples"]) == 0:
                errors.append(f"{name}: never sampled after release")
            if not judged:
                verdict = "not judged"
            elif unknowns or int(result["samples"]) == 0:
                verdict = "FAIL"
                errors.append(f"{name}: unknown in {unknowns} of {result['samples']} samples after {reset} release")
            else:
                verdict = "PASS"
            last = result["last_unknown_ns"]
            last = "never" if last.startswith("-") else last
            say(f"{name:<15} {reset:<11} {'yes' if judged else 'no':<7} {result['release']:>12} {result['end']:>12} "
                f"{unknowns:>7} {last:>11}  {verdict}")
        say(f"reset xcheck: simulation {elapsed:.0f} s, total {time.time() - started:.0f} s")
    except (CheckError, OSError, ValueError) as error:
        say(f"reset xcheck: FAIL {error}")
        return 1
    for error in errors:
        say(f"reset xcheck: FAIL {error}")
    if errors:
        return 1
    say("reset xcheck: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

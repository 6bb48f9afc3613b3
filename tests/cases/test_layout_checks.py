"""Layout rules, clock and target reports on small cases"""

import json
import os
import pathlib
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
BUILDER = ROOT / "tests/cases/layout/build_case.py"
CLOCK_SDC = "tests/cases/layout/clock.sdc"
VARIANTS = ["clean", "abut", "trunk-m3", "m7-reserved", "m7-patch", "unrouted", "no-tree", "no-ring", "slvt"]


def run(command, env=None):
    print("running", " ".join(str(part) for part in command), flush=True)
    result = subprocess.run([str(part) for part in command], cwd=ROOT, capture_output=True, text=True,
                            timeout=300, env={**os.environ, **(env or {})})
    lines = [line for line in result.stdout.splitlines() if "_report:" in line]
    print("\n".join(lines[-12:]), flush=True)
    return result


@pytest.fixture(scope="module")
def cases(tmp_path_factory):
    folder = tmp_path_factory.mktemp("layout")
    paths = {}
    for variant in VARIANTS:
        path = folder / f"{variant}.odb"
        flags = [] if variant == "clean" else [f"--{variant}"]
        result = run(["openroad", "-python", "-exit", BUILDER, path, *flags])
        assert result.returncode == 0 and path.exists(), result.stdout + result.stderr
        paths[variant] = path
    return paths


def rules(cases, variant, *options):
    out = cases[variant].with_name(f"{variant}_rules")
    result = run(["openroad", "-python", "-exit", "scripts/rules_report.py", cases[variant], "--out", out, *options])
    counts = json.loads(out.with_suffix(".json").read_text()) if out.with_suffix(".json").exists() else None
    return result, counts


def clock(cases, variant, **settings):
    out = cases[variant].with_name(f"{variant}_clock")
    env = {"CLOCK_DB": str(cases[variant]), "CLOCK_SDC": CLOCK_SDC, "CLOCK_OUT": str(out), **settings}
    return run(["openroad", "-no_init", "-exit", "scripts/clock_report.tcl"], env)


def targets(cases, variant, *options):
    path = cases[variant]
    return run(["openroad", "-python", "-exit", "scripts/target_report.py", path, "--floorplan", path,
                "--out", path.with_name(f"{variant}_targets"), "--utilization", "0.19",
                "--utilization-tolerance", "0.02", *options])


# Rules report

def test_rules_pass_on_clean_case(cases):
    result, counts = rules(cases, "clean")
    assert result.returncode == 0
    assert counts["verdict"] == "PASS"
    assert (counts["trunk_wire_below_m5"], counts["padding_violations"], counts["reserved_m7_shapes"]) == (0, 0, 0)


def test_rules_count_abutting_cell(cases):
    result, counts = rules(cases, "abut")
    assert result.returncode == 1
    assert counts["padding_violations"] == 1


def test_rules_count_trunk_on_m3(cases):
    result, counts = rules(cases, "trunk-m3")
    assert result.returncode == 1
    assert counts["trunk_wire_below_m5"] == 6
    assert counts["padding_violations"] == 0


def test_rules_count_wire_on_reserved_track(cases):
    result, counts = rules(cases, "m7-reserved")
    assert result.returncode == 1
    assert counts["reserved_m7_shapes"] == 2


def test_rules_count_patch_near_reserved_track(cases):
    result, counts = rules(cases, "m7-patch")
    assert result.returncode == 1
    assert counts["reserved_m7_shapes"] == 1


def test_rules_fail_without_routing(cases):
    result, counts = rules(cases, "unrouted")
    assert result.returncode == 1
    assert counts["trunk_wire_below_m5"] is None
    assert any("no routing" in problem for problem in counts["problems"])


def test_rules_partial_before_routing(cases):
    result, counts = rules(cases, "unrouted", "--before-routing")
    assert result.returncode == 0
    assert counts["verdict"] == "PARTIAL"


def test_rules_fail_without_ring_clock(cases):
    result, counts = rules(cases, "no-ring")
    assert result.returncode == 1
    assert any("ring_clk" in problem for problem in counts["problems"])


# Clock report

def test_clock_pass_on_clean_case(cases):
    result = clock(cases, "clean")
    assert result.returncode == 0
    report = json.loads(cases["clean"].with_name("clean_clock.json").read_text())
    assert report["clk_slow_skew_ps"] <= 80 and report["clk_slow_insertion_ps"] <= 350
    assert "clk_fast_skew_ps" in report and "ring_clk_slow_insertion_ps" in report


def test_clock_fail_without_tree(cases):
    result = clock(cases, "no-tree")
    assert result.returncode == 1
    assert "no clock tree" in result.stdout


def test_clock_fail_on_tightened_skew(cases):
    result = clock(cases, "clean", CLOCK_SKEW_PS="20")
    assert result.returncode == 1
    assert "clk skew" in result.stdout


def test_clock_refuse_looser_target(cases):
    result = clock(cases, "clean", CLOCK_INSERTION_PS="400")
    assert result.returncode == 1


# Target report

def test_targets_pass_on_clean_case(cases):
    assert targets(cases, "clean").returncode == 0


def test_targets_fail_on_slvt_cells(cases):
    result = targets(cases, "slvt")
    assert result.returncode == 1
    assert "SLVT share of standard cells         100.0%" in result.stdout


def test_targets_fail_on_tightened_count(cases):
    result = targets(cases, "clean", "--cells-max", "5")
    assert result.returncode == 1

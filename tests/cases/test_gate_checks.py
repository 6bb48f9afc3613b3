# Gate-level check tests

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
NETLISTS = ROOT / "tests/cases/gate"


def run(script, netlist, work):
    print(f"run: {script} on {netlist}")
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts" / script), str(NETLISTS / netlist),
         "--work", str(work), "--timeout", "120"],
        cwd=ROOT, capture_output=True, text=True, timeout=300)
    print(result.stdout + result.stderr)
    return result


def test_scan_shift_passes_sound_chains(tmp_path):
    result = run("scan_shift.py", "scan_good.v", tmp_path)
    assert result.returncode == 0
    assert "scan shift: PASS" in result.stdout
    assert "    0  clk            3           4  true               0        0  PASS" in result.stdout
    assert "    1  ring_clk       2           3  inverted           0        0  PASS" in result.stdout


@pytest.mark.parametrize("netlist, message", [
    ("scan_broken.v", "chain 0: broken after \\u_core.a_reg$_DFF_P_"),
    ("scan_unchained.v", "\\u_core.f_reg$_DFF_P_ (SDFHx1_ASAP7_75t_R) is on no chain"),
    ("scan_domains.v", "chain 0: crosses clock domains (clk, ring_clk)"),
    ("scan_sync_end.v", "chain 1: ends on synchronizer first stage"),
    ("scan_double_driver.v", "net scan_out[0] has 2 drivers"),
    ("scan_falling_edge.v", "chain 0: 34 mismatches, 0 unknown bits"),
])
def test_scan_shift_fails_bad_chain(tmp_path, netlist, message):
    result = run("scan_shift.py", netlist, tmp_path)
    assert result.returncode == 1
    assert message in result.stdout
    assert "scan shift: PASS" not in result.stdout


def test_scan_shift_fails_unreadable_netlist(tmp_path):
    broken = tmp_path / "truncated.v"
    broken.write_text((NETLISTS / "scan_good.v").read_text()[:-40])
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts/scan_shift.py"), str(broken), "--work", str(tmp_path / "work")],
        cwd=ROOT, capture_output=True, text=True, timeout=120)
    print(result.stdout)
    assert result.returncode == 1
    assert "scan shift: FAIL" in result.stdout


def test_reset_xcheck_passes_reset_outputs(tmp_path):
    result = run("reset_xcheck.py", "reset_good.v", tmp_path)
    assert result.returncode == 0
    assert "reset xcheck: PASS" in result.stdout
    for name in ("pix_in_ready", "traj_ready", "pix_out_valid", "ring_out_valid"):
        assert any(line.startswith(name) and line.endswith("PASS") for line in result.stdout.splitlines())


def test_reset_xcheck_fails_output_without_reset(tmp_path):
    result = run("reset_xcheck.py", "reset_no_reset.v", tmp_path)
    assert result.returncode == 1
    assert "reset xcheck: FAIL pix_out_valid: unknown in 267 of 267 samples after rst_n release" in result.stdout

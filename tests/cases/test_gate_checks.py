# Gate-level check tests

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
NETLISTS = ROOT / "tests/cases/gate"

# Scan faults as edits of scan_good.v
SCAN_FAULTS = [
    pytest.param(
        [(".SI(a_qn)", ".SI(pix_in_valid)")],
        "trace: FAIL chain 0: broken after \\u_core.a_reg$_DFF_P_, which reaches no scan input and no scan_out",
        4, id="broken"),
    pytest.param(
        [(" wire e_qn;\n", " wire e_qn;\n wire f_qn;\n wire scan_tie;\n"),
         (" assign scan_out[1]",
          " TIELOx1_ASAP7_75t_L scan_tie_cell (.L(scan_tie));\n"
          " SDFHx1_ASAP7_75t_R \\u_core.f_reg$_DFF_P_  (.CLK(clk),\n"
          "    .D(c_qn),\n"
          "    .SE(scan_enable),\n"
          "    .SI(scan_tie),\n"
          "    .QN(f_qn));\n"
          " assign scan_out[1]")],
        "trace: FAIL \\u_core.f_reg$_DFF_P_ (SDFHx1_ASAP7_75t_R) is on no chain",
        1, id="unchained"),
    pytest.param(
        [("c_reg[0]$_DFF_P_  (.CLK(clk)", "c_reg[0]$_DFF_P_  (.CLK(ring_clk)")],
        "trace: FAIL chain 0: crosses clock domains (clk, ring_clk)",
        2, id="domains"),
    pytest.param(
        [("u_sync.stage1$", "u_sync.first$"),
         ("u_sync.sync_out$", "u_sync.stage1$")],
        "trace: FAIL chain 1: ends on synchronizer first stage \\u_ring.u_sync.stage1$_DFF_P_",
        1, id="sync-end"),
    pytest.param(
        [(" wire e_qn;\n", " wire e_qn;\n wire scan_out_tie;\n"),
         (" assign scan_out[1]",
          " TIELOx1_ASAP7_75t_L scan_out_tie_cell (.L(scan_out_tie));\n"
          " BUFx2_ASAP7_75t_L scan_out_tie_buffer (.A(scan_out_tie),\n"
          "    .Y(scan_out[0]));\n"
          " assign scan_out[1]")],
        "trace: FAIL chain 0: net scan_out[0] has 2 drivers (scan_out_buffer_0, scan_out_tie_buffer)",
        2, id="double-driver"),
    pytest.param(
        [("SDFHx1_ASAP7_75t_R \\u_core.b_reg", "SDFLx1_ASAP7_75t_R \\u_core.b_reg")],
        "scan shift: FAIL chain 0: 34 mismatches, 0 unknown bits on scan_out (first at bit 4)",
        1, id="falling-edge"),
]


def edited(netlist, edits, folder):
    text = (NETLISTS / netlist).read_text()
    for old, new in edits:
        assert text.count(old) == 1, f"{old!r} is not in {netlist} exactly once"
        text = text.replace(old, new)
    path = folder / netlist
    path.write_text(text)
    return path


def run(script, netlist, work):
    print(f"run: {script} on {netlist}")
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts" / script), str(netlist),
         "--work", str(work), "--timeout", "120"],
        cwd=ROOT, capture_output=True, text=True, timeout=300)
    print(result.stdout + result.stderr)
    return result


def test_scan_shift_passes_sound_chains(tmp_path):
    result = run("scan_shift.py", NETLISTS / "scan_good.v", tmp_path)
    assert result.returncode == 0
    assert "scan shift: PASS" in result.stdout
    assert "    0  clk            3           4  true               0        0  PASS" in result.stdout
    assert "    1  ring_clk       2           3  inverted           0        0  PASS" in result.stdout


@pytest.mark.parametrize("edits, message, problems", SCAN_FAULTS)
def test_scan_shift_fails_bad_chain(tmp_path, edits, message, problems):
    netlist = edited("scan_good.v", edits, tmp_path)
    result = run("scan_shift.py", netlist, tmp_path / "work")
    assert result.returncode == 1
    assert message in result.stdout.splitlines()
    assert f"scan shift: FAIL ({problems} problem" in result.stdout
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
    result = run("reset_xcheck.py", NETLISTS / "reset_good.v", tmp_path)
    assert result.returncode == 0
    assert "reset xcheck: PASS" in result.stdout
    for name in ("pix_in_ready", "traj_ready", "pix_out_valid", "ring_out_valid"):
        assert any(line.startswith(name) and line.endswith("PASS") for line in result.stdout.splitlines())


def test_reset_xcheck_fails_output_without_reset(tmp_path):
    # The valid flop holds its own output, so nothing clears it
    netlist = edited("reset_good.v", [(".D(valid_next)", ".D(pix_out_valid)")], tmp_path)
    result = run("reset_xcheck.py", netlist, tmp_path / "work")
    assert result.returncode == 1
    failures = [line for line in result.stdout.splitlines() if line.startswith("reset xcheck: FAIL")]
    assert failures == ["reset xcheck: FAIL pix_out_valid: unknown in 267 of 267 samples after rst_n release"]

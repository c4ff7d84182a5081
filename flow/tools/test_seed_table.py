"""The seed table's sign-off rule on made-up run directories."""

import hashlib
import subprocess
import sys
from pathlib import Path

TOOLS = Path(__file__).resolve().parent

CLOCK_LINES = {
    "$glbnet$core_clk": 90.0, "$glbnet$shell.link_clk": 120.0, "$glbnet$shell.dac_clk": 120.0,
    "$glbnet$shell.mgmt_clk": 125.0, "$glbnet$rgmii_rxc$TRELLIS_IO_IN": 125.0,
    "$glbnet$sup_clk$TRELLIS_IO_IN": 25.0,
}


def make_run(directory, core_mhz=95.0, hold=False, verdict="pass", stale=False, drop=None):
    directory.mkdir(parents=True)
    stamp = directory / "routed.sha"
    stamp.write_text("inputs\n")
    lines = []
    for clock, target in CLOCK_LINES.items():
        if clock == drop:
            continue
        achieved = core_mhz if clock == "$glbnet$core_clk" else target + 10
        status = "PASS" if achieved >= target else "FAIL"
        lines.append(f"Info: Max frequency for clock '{clock}': {achieved:.2f} MHz ({status} at {target:.2f} MHz)")
    if hold:
        lines.append("Warning: Hold/min time violation for path 'a' -> 'b': -0.1 ns")
    (directory / "pnr.log").write_text("\n".join(lines) + "\n")
    digest = hashlib.sha256(b"other\n" if stale else stamp.read_bytes()).hexdigest()[:16]
    (directory / "verdict").write_text(f"{verdict} {digest}\n")
    return directory


def table(*runs, committed=1):
    return subprocess.run([sys.executable, str(TOOLS / "seed_table.py"), "--image", "A", "--committed",
                           str(committed), *[f"{seed}={path}" for seed, path in runs]],
                          capture_output=True, text=True, cwd=TOOLS)


def test_committed_and_one_other_pass(tmp_path):
    result = table((1, make_run(tmp_path / "s1")), (2, make_run(tmp_path / "s2", core_mhz=80)),
                   (3, make_run(tmp_path / "s3")))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "other seeds passing: 3; PASS" in result.stdout
    assert "FAIL: misses core_clk" in result.stdout


def test_committed_seed_failing_fails(tmp_path):
    result = table((1, make_run(tmp_path / "s1", core_mhz=85, verdict="fail")), (2, make_run(tmp_path / "s2")))
    assert result.returncode == 1
    assert "committed seed 1 fails" in result.stdout


def test_committed_seed_alone_fails(tmp_path):
    result = table((1, make_run(tmp_path / "s1")), (2, make_run(tmp_path / "s2", core_mhz=85)))
    assert result.returncode == 1
    assert "other seeds passing: none; FAIL" in result.stdout


def test_hold_violation_fails_a_run(tmp_path):
    result = table((1, make_run(tmp_path / "s1", hold=True)), (2, make_run(tmp_path / "s2")))
    assert result.returncode == 1
    assert "1 hold violations" in result.stdout


def test_stale_missing_and_incomplete_runs_fail(tmp_path):
    result = table((1, make_run(tmp_path / "s1", stale=True)), (2, tmp_path / "absent"),
                   (3, make_run(tmp_path / "s3", drop="$glbnet$shell.mgmt_clk")))
    assert result.returncode == 1
    assert "verdict of other inputs" in result.stdout
    assert "no nextpnr log" in result.stdout
    assert "no figure for shell.mgmt_clk" in result.stdout


def test_committed_seed_not_run_fails(tmp_path):
    result = table((2, make_run(tmp_path / "s2")), (3, make_run(tmp_path / "s3")))
    assert result.returncode == 1

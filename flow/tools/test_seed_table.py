"""The seed table's sign-off rule on made-up run directories."""

import hashlib
import os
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


def test_run_stopped_at_the_time_limit_fails(tmp_path):
    stopped = make_run(tmp_path / "s2")
    digest = (stopped / "verdict").read_text().split()[1]
    (stopped / "verdict").write_text(f"fail {digest} stopped at the time limit of 75 min\n")
    result = table((1, make_run(tmp_path / "s1")), (2, stopped))
    assert result.returncode == 1
    assert "| 2 |" in result.stdout and "FAIL: stopped at the time limit of 75 min" in result.stdout
    assert "other seeds passing: none; FAIL" in result.stdout


def test_make_pnr_stops_a_run_at_the_time_limit(tmp_path):
    # A stand-in for nextpnr that starts its log and never ends, so only the limit ends the run
    bin_dir = tmp_path / "bin"
    bin_dir.mkdir()
    stand_in = bin_dir / "nextpnr-ecp5"
    stand_in.write_text('#!/bin/sh\n[ "$1" = -V ] && { echo "nextpnr-ecp5 stand-in"; exit 0; }\n'
                        'while [ $# -gt 0 ]; do [ "$1" = -l ] && echo "Info: placing" > "$2"; shift; done\n'
                        'exec sleep 600\n')
    stand_in.chmod(0o755)
    build = tmp_path / "build"
    (build / "A").mkdir(parents=True)
    (build / "A" / "image.json").write_text("{}\n")
    run_dir = build / "A" / "seed7"
    env = {key: value for key, value in os.environ.items() if not key.startswith(("MAKE", "MFLAGS"))}
    env["PATH"] = f"{bin_dir}:{env['PATH']}"
    result = subprocess.run(["make", "-C", str(TOOLS.parents[1]), f"BUILD={build}", "VARIANT=A", "SEED=7",
                             "PNR_TIME_LIMIT=0.02", f"{run_dir}/routed.config"],
                            capture_output=True, text=True, env=env, timeout=300)
    assert result.returncode != 0, result.stdout + result.stderr
    verdict = (run_dir / "verdict").read_text()
    assert verdict.startswith("fail ") and verdict.rstrip().endswith("stopped at the time limit of 0.02 min")
    assert "stopped at the time limit of 0.02 min" in (run_dir / "excerpt.md").read_text()
    result = table((7, run_dir), committed=7)
    assert result.returncode == 1
    assert "FAIL: stopped at the time limit of 0.02 min" in result.stdout

"""The committed flow settings must keep every timing and pin check on."""

import re
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
WAIVERS = ["--timing-allow-fail", "--lpf-allow-unconstrained", "--ignore-rel-clk", "--ignore-loops",
           "--no-tmdriv", "--force"]


def dry_run(*targets):
    result = subprocess.run(["make", "-n", "-B", "-C", ROOT, *targets], capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    return result.stdout


def nextpnr_commands(text):
    joined = text.replace("\\\n", " ")
    return [line for line in joined.splitlines() if re.search(r"(^|\s)nextpnr-ecp5 --", line)]


def test_device_is_fixed():
    settings = (ROOT / "flow/settings.mk").read_text()
    assert re.search(r"^PNR_DEVICE := --85k --package CABGA554 --speed 7$", settings, re.M)


def test_no_waivers_in_settings_or_makefile():
    for path in ("flow/settings.mk", "Makefile"):
        text = (ROOT / path).read_text()
        for waiver in WAIVERS:
            assert waiver not in text, f"{waiver} in {path}"


def test_image_runs_use_the_lpf_and_no_waiver():
    commands = nextpnr_commands(dry_run("pack", "pnr", "VARIANT=B", "SEED=3"))
    assert commands
    for command in commands:
        assert "--lpf flow/constraints/dbf.lpf" in command
        assert "--85k --package CABGA554 --speed 7" in command
        for waiver in WAIVERS + [" -f "]:
            assert waiver not in command + " "
    assert any("--seed 3" in command and "--pre-place flow/lock_shell.py" in command
               for command in commands)


def test_lpf_has_no_timing_exceptions():
    text = (ROOT / "flow/constraints/dbf.lpf").read_text()
    for keyword in ("BLOCK", "MULTICYCLE", "MAXDELAY", "FALSE_PATH"):
        assert not re.search(rf"^\s*{keyword}\b", text, re.M | re.I), keyword

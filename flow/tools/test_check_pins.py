"""Broken copies of the LPF must each be rejected by check_pins."""

import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CHECKER = ROOT / "flow/tools/check_pins.py"
LPF = ROOT / "flow/constraints/dbf.lpf"
PORTS = Path(os.environ.get("PORTS_JSON", ROOT / "build/flow/ports.json"))


def run_checker(lpf, ports=PORTS):
    return subprocess.run([sys.executable, CHECKER, "--lpf", lpf, "--ports", ports],
                          capture_output=True, text=True)


def site_line(port):
    return f'LOCATE COMP "{port}" SITE "'


def move(text, port, site):
    pattern = re.escape(site_line(port)) + r'[^"]+"'
    result, count = re.subn(pattern, site_line(port) + site + '"', text)
    assert count == 1, port
    return result


def drop(text, fragment):
    lines = [line for line in text.splitlines() if fragment not in line]
    assert len(lines) < len(text.splitlines()), fragment
    return "\n".join(lines) + "\n"


def replace(text, old, new):
    assert old in text, old
    return text.replace(old, new, 1)


BREAKAGES = {
    "lvds_output_on_b_pin": (lambda t: move(t, "dac_data_p[3]", "N25"), "not the true pin"),
    "lvds_input_unterminated": (
        lambda t: replace(t, 'IOBUF PORT "link_data_p[0]" IO_TYPE=LVDS DIFFRESISTOR=100',
                          'IOBUF PORT "link_data_p[0]" IO_TYPE=LVDS'),
        "without DIFFRESISTOR"),
    "port_without_pin": (lambda t: drop(t, 'LOCATE COMP "rgmii_txd[2]"'), "rgmii_txd[2]: no LOCATE"),
    "port_without_standard": (lambda t: drop(t, 'IOBUF PORT "phy_reset_n"'), "phy_reset_n: no IO_TYPE"),
    "lvcmos33_in_25v_bank": (lambda t: move(t, "phy_mdc", "P2"), "bank 6 is at 2.5 V"),
    "lvds_in_top_bank": (lambda t: move(t, "dac_fclk_p", "B8"), "allowed only in banks 2, 3 and 6"),
    "pin_not_in_package": (lambda t: move(t, "spi_sclk", "Z99"), "not a pin of CABGA554"),
    "complement_taken": (lambda t: move(t, "dac_data_p[12]", "L23"), "complement L23 is taken"),
    "site_used_twice": (lambda t: move(t, "spi_mosi", "B4"), "site B4 used by"),
    "reference_off_pll_pin": (lambda t: move(t, "dac_ref_clk", "A23"), "needs URC_GPLL1T_IN"),
    "link_clock_off_pclk": (lambda t: move(t, "link_clk_p", "P2"), "needs PCLKT6_1"),
    "clock_without_frequency": (lambda t: drop(t, 'FREQUENCY PORT "sup_clk"'), "sup_clk: no FREQUENCY"),
    "stale_port": (lambda t: t + 'LOCATE COMP "old_pin" SITE "B10";\n', "old_pin: constrained but not a port"),
    "unknown_statement": (lambda t: t + "BLOCK ASYNCPATHS;\n", "unsupported LPF statement"),
}


def test_committed_lpf_passes():
    result = run_checker(LPF)
    assert result.returncode == 0, result.stderr


@pytest.mark.parametrize("name", sorted(BREAKAGES))
def test_broken_lpf_fails(name, tmp_path):
    change, message = BREAKAGES[name]
    broken = tmp_path / f"{name}.lpf"
    broken.write_text(change(LPF.read_text()))
    result = run_checker(broken)
    assert result.returncode != 0
    assert message in result.stderr, result.stderr


def test_missing_inputs_fail(tmp_path):
    assert run_checker(tmp_path / "absent.lpf").returncode != 0
    assert run_checker(LPF, tmp_path / "absent.json").returncode != 0

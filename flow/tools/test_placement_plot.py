"""The floorplan picture must draw from the committed shell placement and refuse a broken one."""

import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
PLOTTER = ROOT / "flow/tools/placement_plot.py"
PLACEMENT = ROOT / "flow/floorplan/shell_placement.json"


def run_plotter(placement, output, *options):
    return subprocess.run([sys.executable, PLOTTER, placement, output, *options], capture_output=True, text=True)


def test_committed_placement_over_both_floorplans(tmp_path):
    picture = tmp_path / "floorplan.png"
    result = run_plotter(PLACEMENT, picture, "--floorplan", "A", "--floorplan", "B")
    assert result.returncode == 0, result.stderr
    assert "image A, 140 multiplier sites" in result.stdout
    assert "image B, 104 multiplier sites" in result.stdout
    assert picture.read_bytes()[:8] == b"\x89PNG\r\n\x1a\n"


def broken_copy(tmp_path, site):
    content = json.loads(PLACEMENT.read_text())
    name = next(iter(content["cells"]))
    content["cells"][name] = site
    broken = tmp_path / "broken.json"
    broken.write_text(json.dumps(content))
    return broken


def test_unknown_site_kind_fails(tmp_path):
    result = run_plotter(broken_copy(tmp_path, "X10/Y10/NOSUCHSITE0"), tmp_path / "out.png", "--floorplan", "A")
    assert result.returncode == 1
    assert "site kind NOSUCHSITE0 unknown" in result.stderr
    assert not (tmp_path / "out.png").exists()


def test_cell_without_site_fails(tmp_path):
    result = run_plotter(broken_copy(tmp_path, None), tmp_path / "out.png", "--floorplan", "B")
    assert result.returncode == 1
    assert "1 cells without a placement" in result.stderr


def test_other_json_fails(tmp_path):
    other = tmp_path / "other.json"
    other.write_text('{"device": "LFE5U-85F"}')
    result = run_plotter(other, tmp_path / "out.png")
    assert result.returncode == 1
    assert "neither a nextpnr netlist nor a shell placement" in result.stderr

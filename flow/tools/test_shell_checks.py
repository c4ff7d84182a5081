"""The shell placement, floorplan and routed-delay checks on small made-up netlists."""

import copy
import json
import subprocess
import sys
from pathlib import Path

TOOLS = Path(__file__).resolve().parent
sys.path.insert(0, str(TOOLS))

from floorplan import Floorplan, FloorplanError  # noqa: E402

# A link flip-flop, a management LUT, a capture block RAM, one core flip-flop and one core
# multiplier, each on a site of its own region
CELLS = {
    "shell.link_rx.word_TRELLIS_FF_Q": ("TRELLIS_FF", "X10/Y50/SLICEA.FF0", ["shell.link_rx.word"]),
    "shell.mgmt.fabric.rx.ok_LUT4_Z": ("TRELLIS_COMB", "X60/Y4/SLICEB.K1", ["shell.mgmt.fabric.rx.ok"]),
    "shell.capture.memory.ram": ("DP16KD", "X40/Y82/EBR16", ["shell.capture.word"]),
    "core.u_timer.frame_TRELLIS_FF_Q": ("TRELLIS_FF", "X60/Y40/SLICEC.FF1", ["core.u_timer.frame"]),
    "core.g_beam[0].u_mult": ("MULT18X18D", "X22/Y34/MULT18_0", ["core.g_beam[0].product"]),
}


def netlist(path, cells):
    names = sorted({net for _, _, nets in cells.values() for net in nets})
    netnames = {name: {"bits": [index + 2]} for index, name in enumerate(names)}
    top_cells = {}
    for name, (cell_type, bel, nets) in cells.items():
        top_cells[name] = {"type": cell_type, "attributes": {"NEXTPNR_BEL": bel},
                           "connections": {f"P{index}": netnames[net]["bits"] for index, net in enumerate(nets)}}
    path.write_text(json.dumps({"modules": {"dbf_top": {"cells": top_cells, "netnames": netnames}}}))
    return path


def run(tool, *args):
    return subprocess.run([sys.executable, str(TOOLS / tool), *map(str, args)], capture_output=True, text=True)


def moved(cell, bel):
    cells = copy.deepcopy(CELLS)
    cell_type, _, nets = cells[cell]
    cells[cell] = (cell_type, bel, nets)
    return cells


def test_regions_file_is_valid():
    floorplan = Floorplan()
    assert [region.name for region in floorplan.regions] == ["link", "dac", "management", "capture"]
    assert sum(len(region.ebr_sites) for region in floorplan.regions) == 74
    assert floorplan.region_at(22, 34, "MULT18X18D") is None


def test_region_crossing_a_dsp_row_is_refused(tmp_path):
    data = json.loads((TOOLS.parent / "floorplan/shell_regions.json").read_text())
    data["regions"][0]["logic"].append([2, 56, 23, 60])
    bad = tmp_path / "regions.json"
    bad.write_text(json.dumps(data))
    try:
        Floorplan(bad)
    except FloorplanError as error:
        assert "DSP row 58" in str(error)
    else:
        raise AssertionError("a region across DSP row 58 was accepted")


def test_floorplan_passes_on_cells_in_their_regions(tmp_path):
    result = run("check_floorplan.py", netlist(tmp_path / "good.json", CELLS))
    assert result.returncode == 0, result.stderr


def test_floorplan_fails_on_a_core_cell_in_a_pocket(tmp_path):
    cells = moved("core.u_timer.frame_TRELLIS_FF_Q", "X12/Y52/SLICEA.FF1")
    result = run("check_floorplan.py", netlist(tmp_path / "core_in_link.json", cells))
    assert result.returncode == 1
    assert "core cell core.u_timer.frame_TRELLIS_FF_Q" in result.stderr


def test_floorplan_fails_on_a_shell_cell_in_another_region(tmp_path):
    cells = moved("shell.capture.memory.ram", "X105/Y22/EBR44")
    result = run("check_floorplan.py", netlist(tmp_path / "capture_in_mgmt.json", cells))
    assert result.returncode == 1
    assert "is in management" in result.stderr


def test_floorplan_fails_on_an_unplaced_netlist(tmp_path):
    cells = moved("core.g_beam[0].u_mult", "")
    result = run("check_floorplan.py", netlist(tmp_path / "unplaced.json", cells))
    assert result.returncode == 1
    assert "not placed" in result.stderr


def test_shell_match_fails_on_one_moved_cell(tmp_path):
    first = netlist(tmp_path / "a.json", CELLS)
    same = netlist(tmp_path / "b.json", moved("core.u_timer.frame_TRELLIS_FF_Q", "X70/Y40/SLICEA.FF0"))
    assert run("shell_place.py", "compare", first, same).returncode == 0
    other = netlist(tmp_path / "c.json", moved("shell.link_rx.word_TRELLIS_FF_Q", "X10/Y50/SLICEA.FF1"))
    result = run("shell_place.py", "compare", first, other)
    assert result.returncode == 1
    assert "1 moved" in result.stderr


DELAYS = {
    "phase30": {"sampler": "shell.sample_grid.sampled_TRELLIS_FF_Q", "data_route": 2152,
                "clock": {"source_to_dcca": 150, "dcca_to_load": 0, "branch_to_load": 136}},
    "eclk_stop": {"launch": "shell.dac_tx.eclk_stop_TRELLIS_FF_Q", "route": 899,
                  "launch_clock": {"source_to_dcca": 150, "dcca_to_load": 0, "branch_to_load": 136},
                  "edge_clock": {"pll_to_bridge": 150, "bridge_to_sync": 50}},
    "rgmii_rx": [{"pad": f"{name}$tr_io", "register": f"{name}$tr_io$IOL", "data": [150, 150], "delay_taps": 35,
                  "clock": {"route": 1065, "pips": [891, 1065]},
                  "transfer": [{"port": port, "flip_flop": f"{name}_{port}_TRELLIS_FF_Q",
                                "route": {"route": 840, "pips": [674, 840]},
                                "clock": {"source_to_dcca": 250, "dcca_to_load": 0, "branch_to_load": 136}}
                               for port in ("RXDATA0", "RXDATA1")]}
                 for name in ["rgmii_rx_ctl"] + [f"rgmii_rxd[{bit}]" for bit in range(4)]],
    "marker": {sampler: {"cell": f"shell.link_rx.mark_sync.{sampler}.sample_TRELLIS_FF_Q", "net": "n",
                         "route": route,
                         "clock": {"source_to_dcca": 150, "dcca_to_load": 0, "branch_to_load": 136}}
               for sampler, route in [("rise_sampler", 1150), ("fall_sampler", 980),
                                      ("late_rise_sampler", 1230), ("late_fall_sampler", 1020)]},
}
REPORT = {"critical_paths": [{"path": [
    {"type": "clk-to-q", "delay": 0.46, "from": {"cell": "core.x_TRELLIS_FF_Q"}, "to": {"cell": "core.x_TRELLIS_FF_Q"}},
    {"type": "routing", "delay": 1.0, "from": {"cell": "core.x_TRELLIS_FF_Q"}, "to": {"cell": "core.y"}}]}]}


def route_check(tmp_path, delays, *options):
    (tmp_path / "delays.json").write_text(json.dumps(delays))
    (tmp_path / "report.json").write_text(json.dumps(REPORT))
    return run("check_route_delays.py", tmp_path / "delays.json", "--report", tmp_path / "report.json", *options)


def test_route_delays_pass_inside_their_windows(tmp_path):
    result = route_check(tmp_path, DELAYS)
    assert result.returncode == 0, result.stdout + result.stderr


def test_route_delays_fail_on_a_narrowed_window(tmp_path):
    result = route_check(tmp_path, DELAYS, "--margin", "0.5")
    assert result.returncode == 1
    assert "FAIL" in result.stdout


def test_stop_release_on_the_sample_phase_2_edge_races_the_edge_clock(tmp_path):
    result = route_check(tmp_path, DELAYS, "--launch-vco", "2")
    assert result.returncode == 1
    assert [line for line in result.stdout.splitlines() if line.startswith("STOP") and "FAIL" in line]


def test_rgmii_without_input_delay_fails_hold(tmp_path):
    delays = copy.deepcopy(DELAYS)
    for entry in delays["rgmii_rx"]:
        entry["delay_taps"] = 0
    result = route_check(tmp_path, delays)
    assert result.returncode == 1
    assert sum("rgmii" in line and "FAIL" in line for line in result.stdout.splitlines()) == 5


def test_rgmii_clock_route_at_its_slowest_pips_fails_hold(tmp_path):
    delays = copy.deepcopy(DELAYS)
    delays["rgmii_rx"][2]["clock"]["pips"] = [891, 1800]
    result = route_check(tmp_path, delays)
    assert result.returncode == 1
    assert [line for line in result.stdout.splitlines() if line.startswith("rgmii_rxd[1] clock") and "FAIL" in line]


def test_rgmii_long_route_to_the_falling_stage_fails(tmp_path):
    delays = copy.deepcopy(DELAYS)
    delays["rgmii_rx"][4]["transfer"][1]["route"]["pips"] = [3000, 3600]
    result = route_check(tmp_path, delays)
    assert result.returncode == 1
    failed = [line for line in result.stdout.splitlines() if "FAIL" in line]
    assert len(failed) == 1 and failed[0].startswith("rgmii_rxd[3] RXDATA1 to falling rx_clk")


def test_rgmii_without_its_falling_stage_fails(tmp_path):
    delays = copy.deepcopy(DELAYS)
    del delays["rgmii_rx"][0]["transfer"]
    result = route_check(tmp_path, delays)
    assert result.returncode == 1
    assert "transfer" in result.stderr


def test_route_delays_fail_on_a_missing_path(tmp_path):
    delays = copy.deepcopy(DELAYS)
    del delays["eclk_stop"]
    result = route_check(tmp_path, delays)
    assert result.returncode == 1
    assert "eclk_stop" in result.stderr


def test_route_delays_fail_on_a_long_marker_copy(tmp_path):
    delays = copy.deepcopy(DELAYS)
    delays["marker"]["late_rise_sampler"]["route"] = 2700
    result = route_check(tmp_path, delays)
    assert result.returncode == 1
    assert [line for line in result.stdout.splitlines() if line.startswith("marker") and "FAIL" in line]

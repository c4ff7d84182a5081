"""The core floorplan must fit the multipliers of both variants and stay out of the shell."""

import pytest

import core


@pytest.mark.parametrize("variant, multipliers", [("A", 140), ("B", 104)])
def test_every_multiplier_has_its_own_site(variant, multipliers):
    plan = core.Floorplan(variant)
    plan.check()
    sites = [site for unit in plan.sites.values() for site in unit]
    assert len(sites) == len(set(sites)) == multipliers


@pytest.mark.parametrize("variant", ["A", "B"])
def test_units_sit_on_their_own_dsp_sites(variant):
    plan = core.Floorplan(variant)
    for unit in plan.sites:
        area = plan.areas[plan.unit_area[unit]]
        for x, y in plan.dsp_sites(unit):
            # A site belongs to the area whose columns it lies in, on the row of its band
            # (antenna sites lie on row 34 just below the weighting band)
            row = 33 if unit.startswith("antenna") else y + 1
            assert core.inside(area, x, row) or core.inside(area, x, y - 1), (unit, x, y)


@pytest.mark.parametrize("variant", ["A", "B"])
def test_weighting_units_share_one_row(variant):
    plan = core.Floorplan(variant)
    rows = {row for a in range(core.ANTENNAS) for row, _ in plan.sites[f"weight{a}"]}
    assert rows == {10}


@pytest.mark.parametrize("variant", ["A", "B"])
def test_areas_avoid_the_shell_and_its_pockets(variant):
    plan = core.Floorplan(variant)
    for area in plan.areas:
        for x, y in plan.slice_tiles(area) + plan.ebr_sites(area):
            assert not core.in_shell(x, y) and not core.in_pocket(x, y), (area, x, y)
        assert plan.slice_tiles(area)


def test_weighting_units_have_their_block_rams():
    for variant in ("A", "B"):
        plan = core.Floorplan(variant)
        for a in range(core.ANTENNAS):
            assert len(plan.ebr_sites(f"weight{a}")) >= 2


def test_overlapping_beams_fail(monkeypatch):
    rows = {"A": {58: [(0, 6), (1, 6), (2, 34)], 34: [(3, 0), (4, 16), (5, 33)]}}
    monkeypatch.setattr(core, "BEAM_ROWS", rows)
    monkeypatch.setattr(core.Floorplan, "_take", lambda self, row, start, count, used:
                        [(row, start + k) for k in range(count)])
    with pytest.raises(core.Failure, match="share DSP site"):
        core.Floorplan("A").check()


def test_unit_cut_off_by_the_shell_fails(monkeypatch):
    shell = dict(core.SHELL, management=core.SHELL["management"] + [(2, 8, 16, 33)])
    monkeypatch.setattr(core, "SHELL", shell)
    with pytest.raises(core.Failure, match="weight0 has no fabric of its area next to its DSP site"):
        core.Floorplan("A").check()


@pytest.mark.parametrize("name, unit", [
    ("core.g_beam[3].u_interp.tap_TRELLIS_FF_Q_7", "beam3"),
    ("core.g_beam[0].u_ctrl.relative_LUT4_Z", "beam0"),
    ("core.g_antenna[5].u_weight.sum_re_TRELLIS_FF_Q", "weight5"),
    ("core.g_antenna[5].u_antenna.product_MULT18X18D_P", "antenna5"),
    ("core.operand_source_TRELLIS_FF_Q_12", "bus"),
    ("core.operand_copy_TRELLIS_FF_Q_12", None),
    ("core.u_bank.earliest_TRELLIS_FF_Q", "control"),
    ("shell.link_rx.deframer.slot_TRELLIS_FF_Q", None),
])
def test_cell_names_map_to_units(name, unit):
    assert core.unit_of_name(name) == unit


def test_variant_from_beam_count():
    names = [f"core.g_beam[{b}].u_interp.x" for b in range(4)]
    assert core.variant_of(names) == "B"
    with pytest.raises(core.Failure):
        core.variant_of(names[:3])

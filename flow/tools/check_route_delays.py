#!/usr/bin/env python3
"""Judge the routed start-up paths, the RGMII receive window and the marker copy against their bounds."""

import argparse
import json
import sys

VCO_NS = 1000 / 720
DAC_ECLK_NS = 3 * VCO_NS

# phase30 route less the core_clk insertion at its sampling register
PHASE30_WINDOW_NS = (-2.31, 8.13)

# STOP of the DAC ECLKSYNCB is released on the core_clk edge at VCO cycle 18 of 24
STOP_LAUNCH_VCO = 18

# Assumed figures, none of them in nextpnr or the timing database
PRIMARY_NETWORK_NS = (0.5, 1.5)
EDGE_CLOCK_CELLS_NS = (0.0, 0.5)
STOP_SETUP_NS = 0.2
STOP_HOLD_NS = 0.2
DELAY_TAP_NS = 0.025

# Route of the marker toggle's copy less that of the toggle, at the samplers of one edge. The chain
# in use then keeps at least 1.28 ns of its quarter core period (2.78 ns).
MARK_SKEW_NS = (-1.5, 1.5)

# RGMII receive budget before the clock route less the data route and input delay
RGMII_SETUP_NS = 0.547
RGMII_HOLD_NS = 0.685

# Input registers to the falling edge of rx_clk, whose primary network delay is PRIMARY_NETWORK_NS
RGMII_HALF_PERIOD_NS = 4.0
IDDR_CLOCK_TO_OUT_NS = 0.318
FLIP_FLOP_SETUP_NS = 0.0
FLIP_FLOP_HOLD_NS = 0.269


class Failure(Exception):
    pass


def clock_ns(clock):
    """Modelled part of a clock path through a DCCA, and its range with the unmodelled spine."""
    modelled = (clock["source_to_dcca"] + clock["dcca_to_load"] + clock["branch_to_load"]) / 1000
    return modelled, (modelled + PRIMARY_NETWORK_NS[0], modelled + PRIMARY_NETWORK_NS[1])


def clock_to_out_ns(report_path):
    """Flip-flop clock to out as nextpnr reports it on its critical paths."""
    report = json.load(open(report_path))
    figures = {segment["delay"] for path in report["critical_paths"] for segment in path["path"]
               if segment["type"] == "clk-to-q" and "TRELLIS_FF" in segment["from"]["cell"]}
    if not figures:
        raise Failure(f"{report_path}: no flip-flop clock to out on any critical path")
    return max(figures)


def phase30(delays):
    entry = delays["phase30"]
    route = entry["data_route"] / 1000
    _, (early, late) = clock_ns(entry["clock"])
    low, high = route - late, route - early
    return [("phase30 route less core_clk insertion", low, high, PHASE30_WINDOW_NS)]


def eclk_stop(delays, clock_to_out, launch_vco):
    entry = delays["eclk_stop"]
    _, (early, late) = clock_ns(entry["launch_clock"])
    edge = (entry["edge_clock"]["pll_to_bridge"] + entry["edge_clock"]["bridge_to_sync"]) / 1000
    launch = (launch_vco % 3) * VCO_NS
    path = clock_to_out + entry["route"] / 1000
    low = launch + early + path - (edge + EDGE_CLOCK_CELLS_NS[1])
    high = launch + late + path - (edge + EDGE_CLOCK_CELLS_NS[0])

    # Any one edge clock period will do, as long as the whole range falls into it
    period = int(low // DAC_ECLK_NS)
    window = (period * DAC_ECLK_NS + STOP_HOLD_NS, (period + 1) * DAC_ECLK_NS - STOP_SETUP_NS)
    return [("STOP release after a dac_eclk edge at the PLL", low, high, window)]


def span_ns(pair):
    low, high = pair
    if low > high:
        raise Failure(f"route range {pair} runs backwards")
    return low / 1000, high / 1000


def rgmii(delays):
    rows = []
    for entry in delays["rgmii_rx"]:
        pin = entry["pad"].split("$")[0]
        clock_low, clock_high = span_ns(entry["clock"]["pips"])
        data_low, data_high = span_ns(entry["data"])
        taps = entry["delay_taps"] * DELAY_TAP_NS
        rows.append((f"{pin} clock less data", clock_low - data_high - taps,
                     clock_high - data_low - taps, (-RGMII_SETUP_NS, RGMII_HOLD_NS)))
    if len(rows) != 5:
        raise Failure(f"expected 5 RGMII receive pins, found {len(rows)}")
    return rows


def rgmii_transfer(delays):
    """Input register output against the falling rx_clk edge half a period later, both from the pad."""
    rows = []
    for entry in delays["rgmii_rx"]:
        pin = entry["pad"].split("$")[0]
        clock_low, clock_high = span_ns(entry["clock"]["pips"])
        if len(entry["transfer"]) != 2:
            raise Failure(f"{pin}: expected 2 register outputs, found {len(entry['transfer'])}")
        for transfer in entry["transfer"]:
            route_low, route_high = span_ns(transfer["route"]["pips"])
            arrival = (clock_low + IDDR_CLOCK_TO_OUT_NS + route_low, clock_high + IDDR_CLOCK_TO_OUT_NS + route_high)
            _, (edge_low, edge_high) = clock_ns(transfer["clock"])
            window = (-RGMII_HALF_PERIOD_NS + FLIP_FLOP_HOLD_NS, RGMII_HALF_PERIOD_NS - FLIP_FLOP_SETUP_NS)
            rows.append((f"{pin} {transfer['port']} to falling rx_clk", arrival[0] - edge_high,
                         arrival[1] - edge_low, window))
    return rows


def marker(delays):
    entry = delays["marker"]
    rows = []
    for edge in ("rise", "fall"):
        skew = (entry[f"late_{edge}_sampler"]["route"] - entry[f"{edge}_sampler"]["route"]) / 1000
        rows.append((f"marker copy less toggle, {edge} samplers", skew, skew, MARK_SKEW_NS))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("delays", help="route_delays.json written by flow/tools/route_delays.py")
    parser.add_argument("--report", required=True, help="nextpnr --report file of the same run")
    parser.add_argument("--launch-vco", type=int, default=STOP_LAUNCH_VCO,
                        help="VCO cycle of the core_clk edge that releases STOP")
    parser.add_argument("--margin", type=float, default=0.0,
                        help="margin in ns that every figure must keep inside its window")
    args = parser.parse_args()

    try:
        delays = json.load(open(args.delays))
        rows = (phase30(delays) + eclk_stop(delays, clock_to_out_ns(args.report), args.launch_vco)
                + rgmii(delays) + rgmii_transfer(delays) + marker(delays))
    except (Failure, OSError, KeyError, TypeError, ValueError) as error:
        print(f"check_route_delays: {error}", file=sys.stderr)
        return 1

    failed = 0
    print(f"{'path':48} {'low':>7} {'high':>7} {'window':>17} {'margin':>7}")
    for name, low, high, (window_low, window_high) in rows:
        margin = min(low - window_low, window_high - high)
        verdict = "ok" if margin >= args.margin else "FAIL"
        failed += verdict == "FAIL"
        print(f"{name:48} {low:7.3f} {high:7.3f} {window_low:8.3f} {window_high:8.3f} {margin:7.3f} {verdict}")
    if failed:
        print(f"check_route_delays: {failed} of {len(rows)} paths outside their window "
              f"less {args.margin} ns", file=sys.stderr)
        return 1
    print(f"check_route_delays: {len(rows)} paths inside their window with {args.margin} ns to spare")
    return 0


if __name__ == "__main__":
    sys.exit(main())

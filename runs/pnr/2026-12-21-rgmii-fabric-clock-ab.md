# RGMII receive clock over general routing

Until commit 0ced083 the five IDDRX1F cells of the RGMII receive pins were clocked from
`rgmii_rxc` through the primary clock network. nextpnr gives no delay for the network's
spine and branches, and the timing database has none either, so the receive budget rested on
an assumed 0.5 to 1.5 ns for it. That one assumed row took most of the 1.23 ns window and
left 122 ps on the setup side and 110 ps on the hold side. This record covers the change to a
fabric-routed capture clock and the runs made with it.

## Test on a small top level

Before changing the design we placed and routed a small top level of our own (not kept in
the repository) with the real RGMII receive pins and their LPF lines: `rgmii_rxc` on D13, the
data on C13, C14, B13, B14 and A14, five DELAYG and IDDRX1F cells clocked straight from the
pad net, and a DCCA on the same net clocking ten falling-edge and ten rising-edge
flip-flops. The register outputs went to unconstrained pins, so this run alone used
`--lpf-allow-unconstrained`.

```
yosys -p "read_verilog top.v; synth_ecp5 -top exp_top -json top.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --threads 1 --json top.json --lpf top.lpf \
    --lpf-allow-unconstrained --post-route probe.py --report report.json
```

With a DCCA on the pad net, nextpnr 0.11.1 still promoted the pad net itself to a second
global (`promoting clock net rgmii_rxc$TRELLIS_IO_IN to global network`). With the
`noglobal` attribute on the net it promoted only the DCCA output, and it routed the IOLOGIC
clock pins from general routing without complaint. The pad leaves through the general
routing of its own tile (X71/Y1) and runs along row 1 to the input cells at X74 to X78.

| Route | Pips, database minimum to maximum |
|---|---:|
| pad to the IDDRX1F of `rgmii_rx_ctl` (C13) | 1077 to 1295 ps |
| pad to the IDDRX1F of `rgmii_rxd[0]` (C14) | 878 to 1027 ps |
| pad to the IDDRX1F of `rgmii_rxd[1]` (B13) | 875 to 1022 ps |
| pad to the IDDRX1F of `rgmii_rxd[2]` (B14) | 891 to 1065 ps |
| pad to the IDDRX1F of `rgmii_rxd[3]` (A14) | 867 to 1008 ps |
| pad to the DCCA (TDCC1) | 250 ps |
| data pad through the DELAYG into the IDDRX1F | 150 ps |
| IDDRX1F outputs to the falling-edge flip-flops | 624 to 842 ps |

From these figures we set the input delay to 35 taps, which centres the window for the
test's clock routes. The PLL in zero-delay mode was not tried, because the fabric clock
worked and needs no pin or PLL change.

## Runs of both images, commit 091932e

```
make shell-placement PNR_THREADS=1          shell_place: 15696 shell cells written
make pnr VARIANT=A SEED=2 PNR_THREADS=1
make pnr VARIANT=B SEED=2 PNR_THREADS=1
make route-check VARIANT=A SEED=2
make route-check VARIANT=B SEED=2
make floorplan-check VARIANT=A SEED=2
make floorplan-check VARIANT=B SEED=2
make shell-match SEED=2
```

Both runs had one thread each, side by side, on a shared machine. The lock and the core
floorplan applied as intended in both (`lock_shell: 63192 cells kept to their regions, 15690
shell cells bound, 6 already placed` in B). The pad net of `rgmii_rxc` was not promoted, and
nextpnr made `shell.mgmt.rx_clk` a global from the explicit DCCA:

```
Info:     promoting clock net shell.mgmt.rx_clk to global network
Info: Max delay posedge rgmii_rxc$TRELLIS_IO_IN       -> negedge shell.mgmt.rx_clk            : 2.52 ns
```

Image B routed in 37 minutes and missed `core_clk` by 0.07 ns. Image A was still in the
router's rip-up at the 75-minute limit and was stopped (`fail ... stopped at the time limit
of 75 min`), so it has no routed image, and `route-check`, `floorplan-check` and
`shell-match` fail on A for want of `route_delays.json` and `routed.json`.

| Clock (MHz) | B, seed 2 at 903d1e5 | B, seed 2 at 091932e |
|---|---:|---:|
| `core_clk` (90) | 92.8 (+0.33) | 89.5 (−0.07), fail |
| `link_clk` (120) | 151.5 | 148.4 (+1.59) |
| `mgmt_clk` (125) | 145.0 (+1.10) | 125.4 (+0.02) |
| `dac_clk` (120) | 295.7 | 280.3 (+4.76) |
| `rgmii_rx_clk` (125) | 205.2 | 208.7 (+3.21) |
| `rgmii_rxc`, at the IDDRX1F only (125) | | 1428.6 (+7.30) |
| `sup_clk` (25) | 160.6 | 159.1 (+33.72) |
| Hold | none | none |
| Wall time | 25 min | 37 min |

Image A at 903d1e5 met every clock on seed 2 in 36 minutes. At 091932e its estimate after
placement was 63.7 MHz for `core_clk` and 104.0 MHz for `mgmt_clk`, and routing did not end.

The worst `core_clk` path of B is the one named in the earlier closure records, now longer:
`core_rst_TRELLIS_FF_Q` at (68,7) in the management region through a 5.07 ns route to
`shell.link_rx.mark_sync.link_in_reset_LUT4_D` at (15,52) and on to
`shell.link_rx.beam[0].fifo.read_pointer_TRELLIS_FF_Q_8` (11.18 ns, five levels, against
10.76 to 10.81 ns at 903d1e5). The worst `mgmt_clk` path is
`shell.mgmt.fabric.engine.address_TRELLIS_FF_Q_30` to `engine.next_to_aux_TRELLIS_FF_Q`
(7.98 ns, 19 levels), whose first route is 1.61 ns from (95,5) to (77,5).

Route checks of B:

```
make route-check VARIANT=B SEED=2     check_route_delays: 19 paths inside their window with 0.0 ns to spare
  rgmii_rx_ctl clock less data        -0.253 to -0.090 ns, window -0.547 to 0.685, 0.294 ns to spare
  rgmii_rxd[0..3] clock less data     -0.158 to 0.033 ns, 0.389 to 0.410 ns to spare
  RXDATA0/1 to falling rx_clk         -0.172 to 1.454 ns, window -3.731 to 4.000, 2.546 ns to spare
make floorplan-check VARIANT=B SEED=2 check_floorplan: every core cell outside the shell regions, every shell cell in its own
```

| RGMII receive margin | Before, 903d1e5 | B, 091932e |
|---|---:|---:|
| Setup side | 122 ps | 294 ps |
| Hold side | 110 ps | 652 ps |
| Assumed rows in Δ | primary network 0.5 to 1.5 ns, tap delay | tap delay |

## Cause and what is open

The receive window now rests only on routed and database figures and the assumed tap
delay, and it keeps more than 0.25 ns on each side in B. The timing loss is elsewhere. The
shell netlist changed, so the shell placement was made again from scratch, and yosys
gave about 3,250 shell cells other names, so the new placement shares only 217 cells' sites with the
old one. The paths that fail or shrink (`core_rst` into the link region, the management
engine) are shell paths far from the RGMII pins, which the fresh placement laid out
differently. We did not sweep seeds or settings. A placement that keeps the old sites for
the cells that did not change would need the lock to match cells across a renaming, which
the flow cannot do yet.

Not checked: image A on any seed, the shell match, seeds other than 2, and the management
unit and top-level testbenches on the routed netlist. `make lint`, `make unit` and
`make tb-short` (40 cases passed, 0 failed) ran on the RTL of this commit.

# Fixes before release 1.0 and their closure runs

The fixes of this record are the ones listed in the Design review, rows 20 to 30. Six of
them changed the shell netlist (the DAC crossing's start sample, the PHY reset counter, the
capture's registered write-side reset and its frame confirmation, the marker samplers with
their second falling-edge stage, and the management engine's registered answer), so the
shell was placed again. Every run used Yosys 0.69 and nextpnr-ecp5 0.11.1, the static
placer and router1 with `--tmg-ripup`, one thread per run, the shell locked and the core
multipliers bound, in a tree exported from the commit named, with the 75-minute limit of
`PNR_TIME_LIMIT`.

## Shell placement, commit 25df85a

```
make shell-placement PNR_THREADS=1          (at 05d1a64, 20 min)
shell_place: 15698 shell cells written to flow/floorplan/shell_placement.json
check_floorplan: every core cell outside the shell regions, every shell cell in its own
```

The shell netlist of 05d1a64 is the one of every later commit in this record, because the
later changes are in the core, the model, the testbench and the documents.

## Eight runs at commit 25df85a

```
make pnr-seeds          (83 min)
```

| Image, seed | core_clk (90) | link_clk (120) | mgmt_clk (125) | dac_clk (120) | rgmii_rxc (125) | sup_clk (25) | Hold | Result | Wall time |
|---|---:|---:|---:|---:|---:|---:|---|---|---:|
| B, 1 | 92.7 (+0.32) | 148.3 | 139.5 (+0.83) | 284.5 | 209.6 | 156.6 | none | pass | 27 min |
| B, 2 | 94.8 (+0.56) | 156.2 | 142.7 (+0.99) | 284.5 | 209.6 | 165.6 | none | pass | 24 min |
| B, 3 | 90.2 (+0.02) | 157.7 | 140.8 (+0.90) | 297.6 | 209.6 | 161.2 | none | pass | 61 min |
| B, 4 | 94.6 (+0.54) | 150.7 | 139.8 (+0.85) | 301.4 | 209.6 | 161.2 | none | pass | 56 min |
| A, 1 | stopped at the time limit, 15,981 arcs left, first routing pass not complete | | | | | | | fail | 75 min |
| A, 2 | stopped at the time limit, 3,738 arcs left, WNS -0.83 ns after the first pass | | | | | | | fail | 75 min |
| A, 3 | stopped at the time limit, 1,135 arcs left, WNS -0.54 ns after the first pass | | | | | | | fail | 75 min |
| A, 4 | stopped at the time limit, 3,343 arcs left, WNS -0.63 ns after the first pass | | | | | | | fail | 75 min |

```
Image B: committed seed 1 passes, other seeds passing: 2, 3, 4; PASS
Image A: committed seed 1 fails, other seeds passing: none; FAIL
```

Image B meets every clock, hold included, on all four seeds, with 0.32 ns of `core_clk`
slack on the committed seed (0.10 ns at 82fe673) and 0.83 to 0.99 ns on `mgmt_clk` (0.09 to
0.15 ns). The worst `core_clk` paths of B are the core reset into the read pointer of the
link FIFO of beam 0 (10.55 to 10.79 ns, five levels, on seeds 1, 2 and 4) and the link FIFO
read data of beam 3 into its interpolator (11.09 ns on seed 3, the path of the unregistered
FIFO head named in the record "Margin for the trim release"). The path from `core_rst`
through the capture's write-side reset gate, which limited every run at 82fe673, is gone.
The worst `mgmt_clk` path is the engine's address into the shell bus select (7.01 to
7.17 ns).

The crossing from `core_clk` into `mgmt_clk` is now 4.74 ns at most in every B run, against
8.52 ns at 82fe673, so the capture status word is inside its 8 ns bound (Design review,
row 29).

No run of image A ended inside the limit. The router spent 30 to 170 s on some blocks of
1,000 arcs that take 2 to 6 s elsewhere, in the first pass as well as in the rip-up, as the
runs at 7dc9a72 in the record "Margin for the trim release" did with the shell placement
made there. That record also shows image B of the new core routing without slow blocks on
the shell placement of 71b66c1, so the slow routing comes with the new shell placement. Its
cause is not known. A run stopped at the limit reports no paths, so only the worst negative
slack that the rip-up printed after the first pass is known for A.

One new path of this release reaches across the core: the restart decision of every beam
compared the bank controller's frame message register in the frame start cycle and fed the
result straight into the interpolator's start. Commit 903d1e5 decides the restart from the
messages that each beam controller keeps, which costs one cycle of the allowance for a
late message (cycle 35 after slot 0 against the 34 measured for D = 102, Design review,
row 22). Whether that path limited image A is not shown by a routed path.

## Diagnostic runs of image A without the rip-up, commit 25df85a

To see the paths of image A we ran seeds 2 and 3 again with `PNR_OPTIONS="--placer
static"`, without `--tmg-ripup` (a diagnostic setting, not the release flow; the placements
are those of the runs above, because the static placer is deterministic per seed).

| Image, seed | core_clk (90) | link_clk (120) | mgmt_clk (125) | Hold | Wall time |
|---|---:|---:|---:|---|---:|
| A, 2 | 83.7 (-0.83) | 154.3 | 139.8 (+0.85) | none | 43 min |
| A, 3 | 85.8 (-0.54) | 151.0 | 139.7 (+0.84) | none | 37 min |

```
A 2  11.94 ns  shell.link_rx.beam[5].fifo.read_data -> core.g_beam[5].u_interp.waiting, 6 levels
A 3  11.65 ns  shell.link_rx.beam[5].fifo.read_data -> core.g_beam[5].u_interp.waiting, 5 levels
```

Both miss `core_clk` on the head of the link FIFO of beam 5, the beam farthest from the link
receiver, into its interpolator's wait decision. It is the path of the unregistered FIFO
head that the record "Margin for the trim release" leaves open, longer now than at 82fe673
(11.23 ns in B), and it is not the restart path that 903d1e5 changes. Registering the head
keeps the output cycle-exact only if the FIFO's read side gives its head one cycle earlier
(the commit pointer's conversion register in `dbf_async_fifo.sv`), which changes the shell
and its placement. 

## Eight runs at commit 903d1e5

Commit 903d1e5 removes the restart compare above and changes nothing else that place and
route sees. The shell placement is the same.

```
make pnr-seeds
```

| Image, seed | core_clk (90) | link_clk (120) | mgmt_clk (125) | dac_clk (120) | rgmii_rxc (125) | sup_clk (25) | Hold | Result | Wall time |
|---|---:|---:|---:|---:|---:|---:|---|---|---:|
| A, 1 | 92.6 (+0.32) | 151.1 | 134.9 (+0.59) | 298.2 | 209.6 | 160.9 | none | pass | 68 min |
| A, 2 | 92.5 (+0.30) | 147.6 | 136.6 (+0.68) | 285.0 | 209.6 | 161.3 | none | pass | 36 min |
| A, 3 | 92.9 (+0.35) | 148.7 | 140.6 (+0.89) | 288.0 | 206.1 | 156.6 | none | pass | 38 min |
| A, 4 | stopped at the time limit, 14,722 arcs left in the rip-up | | | | | | | fail | 75 min |
| B, 1 | 92.0 (+0.25) | 150.3 | 142.9 (+1.00) | 281.5 | 209.6 | 156.6 | none | pass | 28 min |
| B, 2 | 92.8 (+0.33) | 151.5 | 145.0 (+1.10) | 295.7 | 205.2 | 160.6 | none | pass | 25 min |
| B, 3 | 91.7 (+0.21) | 150.6 | 142.4 (+0.98) | 284.5 | 201.7 | 157.4 | none | pass | 72 min |
| B, 4 | 94.1 (+0.48) | 156.9 | 139.5 (+0.83) | 284.5 | 207.2 | 156.6 | none | pass | 29 min |

```
Image A: committed seed 1 passes, other seeds passing: 2, 3; PASS
Image B: committed seed 1 passes, other seeds passing: 2, 3, 4; PASS
make pnr-seeds: 82 min
```

Image A now routes on seeds 1, 2 and 3 and meets every clock with 0.30 to 0.35 ns of
`core_clk` slack, 0.32 ns on the committed seed 1. Seeds 1 of A and 3 of B needed 68 and
72 minutes, close to the limit, with the slow blocks of the router described above. The static placer is deterministic per seed, but the
netlist changed, so these are other placements than at 25df85a, and the FIFO head of beam
5 is not the worst path of either. The worst `core_clk` path of every passing run of both
images is now either the core reset into the read pointer of the link FIFO of beam 0
(10.76 to 10.81 ns, five levels, the core reset synchronizer's output crossing from the
management region to the link region) or, in B seeds 1 and 3, the FIFO head of beam 3
(10.87 and 10.90 ns).
The worst `mgmt_clk` paths are in the engine and the receive parser (7.00 to 7.42 ns).

Checks on these runs:

```
make shell-match SEED=<1|2|3>          shell_place: 15698 shell cells on the same sites in both images
make floorplan-check, make route-check on every passing run (A 1, 2, 3 and B 1, 2, 3, 4)
    check_floorplan: every core cell outside the shell regions, every shell cell in its own
    check_route_delays: 9 paths inside their window
  phase30 route less core_clk insertion   -0.836 to 0.332 ns, window -2.310 to 8.130
  STOP release after a dac_eclk edge      1.514 to 3.014 ns, window 0.200 to 3.967, 0.953 ns to spare
  rgmii_rxd[n], rgmii_rx_ctl              -0.425 to 0.575 ns, window -0.547 to 0.685, 0.110 ns to spare
  marker copy less toggle                 -0.195 (rise) and 0.166 ns (fall), window -1.5 to 1.5
make bit VARIANT=A                                   1,291,867 bytes (seed 1; 1,291,760 from seed 2)
make bit VARIANT=B                                   1,133,386 bytes (seed 1; 1,133,601 from seed 2)
```

The crossing from `core_clk` into `mgmt_clk` is 4.74 ns and from `sup_clk` into `mgmt_clk`
1.33 ns in every passing run of both images. The placement pictures
`2026-12-21-fixes-a.png` and `2026-12-21-fixes-b.png` are drawn from seed 2 of each image at
this commit, the committed seed.

## Committed seed

Both seeds 1 and 2 meet every clock in both images. Seed 2 is committed (`PNR_SEED` in
`flow/settings.mk`): it keeps at least 0.30 ns of `core_clk` slack in both images (A 0.30,
B 0.33 ns), where seed 1 keeps 0.25 ns in B, and it routed A in 36 minutes where seed 1
took 68 of the 75 allowed. The bitstreams above are those of seed 1; from seed 2 they are
1,291,760 bytes (A) and 1,133,601 bytes (B).

## Not checked

The four-state run, the netlist smoke test, the coverage and the full-length runs were not
repeated on this RTL. The other rows of the crossing table in the Timing budget were not
read again from these runs.

# Shell placements on the joined management region

After the region change and the management timing changes (record "Joined management pieces
and the management paths") we made the shell placement of ec9ee44 with seeds 1, 2 and 3,
side by side in three clones, and routed A and B on seed 1 on each. The shell netlist of
ec9ee44 is that of every later commit of this day, so a placement made there stays valid.

```
make shell-placement PNR_SEED=<1|2|3>                             (about 12 min each)
shell_place: 17053 shell cells written to flow/floorplan/shell_placement.json
make -k -j2 pnr-A-1 pnr-B-1 PNR_THREADS=1
```

| Shell placement | Run | Wall time | core_clk | link_clk | mgmt_clk | Verdict |
|---|---|---:|---:|---:|---:|---|
| seed 1 | A 1 | 16.3 min | +0.56 ns | +0.63 ns | +1.03 ns | pass |
| seed 1 | B 1 | 12.9 min | +0.74 ns | +0.82 ns | +1.02 ns | pass |
| seed 2 | A 1, B 1 | stopped at 12 min | | | | first pass congested |
| seed 3 | A 1 | 14.3 min | +1.62 ns | +1.44 ns | +0.36 ns | pass |
| seed 3 | B 1 | 9.9 min | +1.28 ns | +1.43 ns | +0.15 ns | pass |

Every other clock met with margin, and nextpnr reported no hold violation in the four
passing runs. On the seed 2 placement both runs were still in their first routing pass
after 12 minutes with 142,000 to 150,000 arcs left and 30 to 45 s per 1,000 arcs, the
pattern that ran into the time limit on every seed 2 placement of this day, so we stopped
them.

The shell is locked in every image run, so its `mgmt_clk` margin comes mostly with the
shell placement, while the core margin changes with each seed. We committed the placement
of seed 1, which leaves `mgmt_clk` 1.0 ns in both images, and made seed 1 the committed
seed (`PNR_SEED`). The out-of-context runs keep seed 2 (`OOC_SEED`), so their records stay
comparable.

Not checked on these runs: the routed checks, the shell match and the bitstreams, which
the release runs of the committed placement give.

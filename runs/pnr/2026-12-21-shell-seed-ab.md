# Shell placement of seed 1 on the RTL of 05e8dd1

After the release run of 05e8dd1 (record "Release run of 05e8dd1") stopped every place and
route run at the limit, we asked whether the congestion of its first routing passes comes
with the shell placement. That placement, and the one of the RGMII change alone, were both
made with seed 2, while the placement of 25df85a, which routed at 903d1e5, was made with
seed 1. We made the shell placement again with seed 1 on the same RTL, in a clone of
077b1d2 (whose RTL and flow are those of 05e8dd1), and routed A and B on seeds 1 and 2,
four runs side by side, one thread each, the machine otherwise running CI once.

```
make shell-placement PNR_SEED=1 PNR_THREADS=1          (19 min)
shell_place: 16115 shell cells written to flow/floorplan/shell_placement.json
make pnr VARIANT=<A|B> SEED=<1|2> PNR_THREADS=1        (four runs, started 17:33 UTC)
```

The runs were still routing when this record was written, 57 minutes after they started,
so none has a verdict. The table gives what the router had reported by then.

| Run | Arcs ripped up in the first 40,000 | Same run at 05e8dd1 | State after 57 min | Worst slack after the first pass |
|---|---:|---:|---|---:|
| A 1 | 13,280 | 15,647 | timing-driven rip-up, 2,267 arcs left | -0.28 ns, 2 arcs failing |
| A 2 | 15,814 | 13,795 | first pass, 90,911 arcs left | |
| B 1 | 16,620 | 14,896 | first pass, 128,044 arcs left | |
| B 2 | 9,977 | 19,071 | timing-driven rip-up, 2,213 arcs left | -0.28 ns, 2 arcs failing |

```
A 1   Info:     2 arcs ripped up due to negative slack WNS=-0.28ns TNS=-0.57ns.
B 2   Info:     2 arcs ripped up due to negative slack WNS=-0.28ns TNS=-0.57ns.
```

The new shell placement halves the early rip-ups of B seed 2 and ends its first pass in
about 23 minutes with one failing path of -0.28 ns, against -0.49 ns and over an hour at
05e8dd1, and A seed 1 ends its first pass the same way. A seed 2 and B seed 1 are as
congested as before. So the congestion depends on the core placement of each seed as much
as on the shell placement, and a new shell placement alone does not explain or remove it.
The same slack in A 1 and B 2 suggests one shell path, which the stopped runs do not name.
Each rip-up round after the first pass again reroutes thousands of arcs at 80 to 180 s per
1,000.

The shell placement of this experiment is not committed, because no run on it has ended.

## Not checked

No verdict, clock figure, routed check, shell match or bitstream exists for these runs.

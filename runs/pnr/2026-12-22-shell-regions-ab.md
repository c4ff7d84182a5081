# Joined management pieces and the management paths

The management region had two pieces, the strip of rows 2 to 7 and the block of columns
104 to 124, rows 13 to 21, with core logic between them. Paths of the management logic
that crossed from one piece to the other went around or through the core's cells. We
joined the pieces with the logic rows 8 to 9 and 11 to 12 at columns 113 to 124 (row 10 is
a DSP row), and put the capture's write reset LUT (`shell.capture.write_rst_LUT4_Z`) into
the dac region, where the flip-flop it feeds sits. The region change is 693a0e8.

All runs below are on the RTL of 29b393c with that region change, made in clones of it,
one thread per run, with the unit work of the same day running beside them on the
15-core machine.

```
make shell-placement PNR_SEED=<1|2>                               (8 min each)
shell_place: 16115 shell cells written to flow/floorplan/shell_placement.json
make -k -j4 pnr-A-2 pnr-B-2 pnr-A-1 pnr-B-1 PNR_THREADS=1
```

## Results

| Shell placement | Run | Wall time | core_clk slack | mgmt_clk slack | Verdict |
|---|---|---:|---:|---:|---|
| seed 2 | A 1, A 2, B 1, B 2 | 110 min | | | stopped at the time limit |
| seed 1 | A 1 | 48.3 min | +0.95 ns | -0.60 ns | fail |
| seed 1 | B 1 | 15.6 min | +1.07 ns | -0.75 ns | fail |

Every other clock met in both seed 1 runs, and nextpnr reported no hold violation.

On the seed 2 placement the first routing pass of every run stopped gaining after about
95,000 arcs. The count of arcs left stayed near 94,000 (B 1) and 120,000 (B 2) while each
block of 1,000 arcs took 50 to 100 s, and the runs reached the timing-driven rip-up only
after 70 to 100 minutes. The seed 1 placement of the same netlist routed both images with
the core met, so the congestion comes with the placement, as the record "Shell placement
of seed 1 on the RTL of 05e8dd1" found for the older netlist.

Both seed 1 runs missed `mgmt_clk` on one path, the management engine's state through the
answer decode into the address enable:

```
Source shell.mgmt.fabric.engine.state_TRELLIS_FF_Q.Q
Net shell.shell_bus.done_LUT4_D_Z[0] (76,5) -> (98,5)
Net shell.mgmt.fabric.engine.done_LUT4_C_1_Z[3] (93,5) -> (104,14)
Net shell.mgmt.fabric.engine.done_LUT4_C_Z_LUT4_D_1_Z_LUT4_Z_1_D_LUT4_C_D[3] (104,14) -> (97,5)
Sink shell.mgmt.fabric.engine.address_TRELLIS_FF_Q_3.CE
1.50 ns logic, 7.25 ns routing                                   (B 1)
```

Five LUT levels decoded the registered answer, its status and `last_word` behind the
answer register, spread over both pieces. The engine now sorts every answer into error,
last word and more words as it registers it (39d7991), so the enables take one registered
flag each. The same work moved the receive parser's field decode a byte early (the path
from the byte position to the field register had been the worst `mgmt_clk` path out of
context). Out of context at 166 MHz, seed 1 (`make -C tb/unit/mgmt ooc`):

| Management logic | mgmt_clk | Worst path |
|---|---:|---|
| 29b393c | 179.50 MHz | |
| with the bridge mend and the engine change | 159.57 MHz | parser position to field |
| with the parser change as well | 175.78 MHz | parser frame length compare to `arp_accept` |

## Diagnostics that did not help

- An anchor that held the MDIO master's 280 cells to columns 48 to 66 of the strip, next to
  the MDIO pins, was tried for the shell placement of seed 2, once with a second anchor for
  the receive parser (columns 66 to 112) and once alone. The static placer's strict
  legalisation did not end in over 10 minutes either time, while the whole placement without
  anchors took 8 minutes, and both runs were stopped.
- On the seed 2 placement, B 1 and B 2 were routed with `--router router2 --tmg-ripup`.
  Router2 removed the overuse to 2 to 5 wires within 100 iterations, but the timing-driven
  rip-up then kept 80 to 115 arcs failing, and after 400 to 880 iterations neither run had
  ended. Both were stopped.

Not checked: the routed checks, the shell match and the bitstream, because no run passed.

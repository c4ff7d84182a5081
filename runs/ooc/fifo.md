# Link receiver out of context after the two-sample rule of the FIFO pointers

The link FIFOs now take a pointer that jumps (a block commit into `core_clk`, a restart of the
read side into `link_clk`) only from two equal synchronizer samples in a row. Each FIFO gained
a register of the last read pointer sample on the write side, the restart hold and the compare
of two commit samples on the read side. The first version of the change put the hold into the
RAM read enable behind the `read_pointer + 1` adder, and `core_clk` fell to 121.0 MHz. The
FIFO now keeps the pointer after `read_pointer` and its gray code in registers of their own,
loaded together with `read_pointer`, so the worst `core_clk` path starts at a register compare
and no longer passes an adder.

## Command

Yosys 0.69 and nextpnr-ecp5 0.11.1. Before is 29b393c, after is 3cdc07a, the intermediate
run is c158762. The flow of `make ooc` with a pre-pack script that sets the two clocks to a
third above their 120 MHz and 90 MHz:

```
yosys -q -p "read_slang --top dbf_link_rx -v $(yosys-config --datdir)/ecp5/cells_bb.v \
    -f flow/files.f; synth_ecp5 -top dbf_link_rx -nowidelut; write_json unit.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --seed N --threads 2 \
    --pre-pack clocks.py --json unit.json --report report.json -l pnr.log -q
python3 flow/tools/pnr_report.py --log pnr.log --report report.json
```

`clocks.py` holds `ctx.addClock("link_clk", 160)` and `ctx.addClock("core_clk", 120)`.
`make ooc UNIT=dbf_link_rx FREQ=160` (seed 2, both clocks held to 160 MHz) places and routes
the same way on both commits and reports the same frequencies as seed 2 below. It fails at
160 MHz on `core_clk` before and after, as it did before this change.

## Results

Frequencies after routing, in MHz.

| Seed | link_clk before | core_clk before | link_clk after | core_clk after |
|---|---:|---:|---:|---:|
| 1 | 175.7 | 126.0 | 159.5 | 148.8 |
| 2 | 162.9 | 130.2 | 158.0 | 144.5 |
| 3 | 153.1 | 126.8 | 169.3 | 140.5 |
| 4 | 149.6 | 128.8 | 168.0 | 141.5 |

The intermediate netlist (c158762, seed 1) gave 144.2 MHz on `link_clk` and 121.0 MHz on
`core_clk`. The receiver grew from 3,330 to 3,574 LUT4 and from 2,516 to 2,711 flip-flops.

The worst `core_clk` path before was `read_pointer` through the adder and the gray compare
into the RAM read enable, 7.68 to 7.94 ns with 8 to 13 logic levels. After, it is
`read_gray` through the compare into the RAM enable (6.92 to 7.12 ns, 5 levels) or the RAM
output into the staged register (6.72 and 7.07 ns, no logic):

```
| 7.94 | posedge core_clk | posedge core_clk | 8 | `beam[0].fifo.read_pointer_TRELLIS_FF_Q` | `beam[0].fifo.memory.0.0` |   before, seed 1
| 6.72 | posedge core_clk | posedge core_clk | 0 | `beam[5].fifo.memory.0.0` | `beam[5].fifo.staged_data_TRELLIS_FF_Q_27` |   after, seed 1
| 6.92 | posedge core_clk | posedge core_clk | 5 | `beam[3].fifo.read_gray_TRELLIS_FF_Q_5` | `beam[3].fifo.memory.0.0` |   after, seed 2
```

Every worst `link_clk` path, before and after, starts in the deframer. On seeds 1, 3 and 4
before and seed 2 after it is the beam range compare into `payload_first`. On seed 2 before
and seeds 1, 3 and 4 after it is the block verdict (`in_sync` or `verdict_slot` through
`block_good`) into the write pointer enable of a beam FIFO, which takes the commit and the
discard and did not change. Both paths spread by placement. Seeds 3 and 4 missed 160 MHz
before by 0.28 and 0.43 ns, and seeds 1 and 2 miss it after by 0.02 and 0.08 ns:

```
ERROR: Max frequency for clock 'link_clk': 159.54 MHz (FAIL at 160.00 MHz)   after, seed 1
ERROR: Max frequency for clock 'link_clk': 157.98 MHz (FAIL at 160.00 MHz)   after, seed 2
ERROR: Max frequency for clock 'link_clk': 153.09 MHz (FAIL at 160.00 MHz)   before, seed 3
```

## Not checked

The `link_clk` shortfall of seeds 1 and 2 after the change lies on deframer paths that this
change does not touch, and nothing was done about it. The receiver has not been placed in a
full image at 3cdc07a, and the new flip-flops have no place in the shell placement of the
earlier layouts. Paths between `link_clk` and `core_clk` are not timed by nextpnr. Their
largest routed delays here are 1.05 to 1.80 ns per clock pair, inside the 2.43 ns skew of the FIFO
testbench's synchronizer model.

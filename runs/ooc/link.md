# Link receiver out of context at 160 MHz

The receiver behind the lane deserializers (`dbf_link_rx`: lane alignment, training,
deskew, deframer, mark crossing, six beam FIFOs and the message FIFO) was placed and routed
on its own, with `link_clk` at 160 MHz and `core_clk` at 120 MHz, a third above their
120 MHz and 90 MHz. The IDDRX2F and DELAYF cells stay in the shell, because nextpnr only
packs I/O logic next to a constrained pin.

It now closes on seeds 1 and 2. The first run reached 74 MHz on `link_clk`, and sixteen
rounds of fixes on the worst path got it to 161 MHz. The core side passed 120 MHz from the
second run on.

## Command

Yosys 0.69 and nextpnr-ecp5 0.11.1, from commit d1ca85b.

```
yosys -p "read_slang -v $(yosys-config --datdir)/ecp5/cells_bb.v rtl/dbf_pkg.sv \
    rtl/common/*.sv rtl/shell/dbf_lane_align.sv rtl/shell/dbf_lane_deskew.sv \
    rtl/shell/dbf_link_train.sv rtl/shell/dbf_deframer.sv rtl/shell/dbf_mark_sync.sv \
    rtl/shell/dbf_link_rx.sv --top dbf_link_rx; \
    synth_ecp5 -top dbf_link_rx -nowidelut; write_json link.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --seed 1 --threads 2 \
    --pre-pack clocks.py --json link.json --report report.json -l pnr.log
```

Here `clocks.py` holds the two lines `ctx.addClock("link_clk", 160)` and
`ctx.addClock("core_clk", 120)`. The Makefile target `make ooc UNIT=dbf_link_rx FREQ=160`
runs the same flow with one frequency for every clock, so it holds `core_clk` to 160 MHz
as well.

## Result

| Resource | Used |
|---|---|
| LUT4 | 2,653 |
| TRELLIS_FF | 2,036 |
| DP16KD | 6 |

| Seed | link_clk (MHz) | core_clk (MHz) |
|---|---|---|
| 1 | 161.34 | 167.90 |
| 2 | 174.40 | 157.63 |

From the seed 1 log:

```
Info: Max frequency for clock 'core_clk': 167.90 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock 'link_clk': 161.34 MHz (PASS at 160.00 MHz)
```

The worst `link_clk` path of seed 1, with 0.05 ns to spare, is the range compare that finds
the beam of the next payload slot, ending on the block-start flag (6.20 ns).

## Fixes

Each row is one run with the fix listed before it. Frequencies are after routing. The first
three runs held both clocks to 160 MHz.

| Run | Fix before the run | link_clk (MHz) | core_clk (MHz) | Worst link_clk path |
|---|---|---|---|---|
| 1 | none | 73.6 | 116.7 | slot decode into the CRC load mux and XOR tree |
| 2 | CRC load without a mux, registered slot decodes, FIFO pointers converted from gray a cycle after synchronization | 82.7 | 137.0 | maximum of the eight lane arrival times in the deskew |
| 3 | deskew reference taken from the last arrival | 109.7 | 149.3 | prefix sums of the six beam counts |
| 4 | counts summed in pairs over two slots | 107.4 | 135.1 | lane sync pulse into the deskew window |
| 5 | deskew pulses registered | 110.5 | 142.1 | sync pair through the next slot number into the CRC enable |
| 6 | slot flags from the current slot, first sync word compared a slot early | 119.9 | 152.9 | best-run compare of the delay sweep |
| 7 | verdict slot and next payload beam registered | 126.7 | 145.7 | deskew word fanout into the CRC XOR tree |
| 8 | sweep score split over two cycles, CRC one slot behind the word, verdict in slot 1 | 136.8 | 153.6 | sync pair into the block flag clears |
| 9 | hunt entry moves only the slot counter | 137.0 | 148.3 | CRC XOR tree, six LUT levels |
| 10 | CRC data term registered | 138.2 | 155.0 | same tree on the data side |
| 11 | CRC written as masked parities | 150.1 | 160.0 | block-start flag of the payload |
| 12 | block-start flag registered | 150.1 | 148.1 | next payload index adder |
| 13 | registered next index | 154.7 | 159.6 | 32-bit sync compare into the hunt |
| 14 | slot and sync compares registered at the deframer input | 159.4 | 152.9 | message slot decode into the message FIFO |
| 15 | message slots and types decoded a slot ahead | 161.9 | 161.5 | `in_sync` into the beam FIFO write enable |
| 16 | payload gate registered | 158.7 | 146.0 | best-run compare of the delay sweep (seed 2: lane sync match) |
| 17 | sweep compare and lane sync matches registered | 161.3 | 167.9 | next payload beam compare |

The largest single gain came from run 11. The CRC loop written bit by bit leaves Yosys and
ABC with long XOR chains, while one masked parity per output bit gives balanced trees of
three LUT levels. The CRC pipelining moved the block verdict from slot 39 to slot 1 of the
next block. A receiver that loses lock in that verdict now re-enters sync on the pair it
sees in the same cycle, so relock is not delayed by a block. The deframer testbench covers
that case at block 22.

## Changes for the full device

The first place and route of both images at 6efb76a showed two receiver paths that an
out-of-context run cannot see, because they only grow long when the core fills the die. The
link reset left its synchronizer next to the supervisor and reached the receiver in 3.6 to
4.4 ns of routing, and the beam FIFO block RAMs sat next to their reader in the core, so the
beam data crossed the die on the write side. On the read side the block RAM output went
straight into the interpolator's logic and was the worst `core_clk` path of image B (13.07 ns,
5.05 ns of it clock-to-output).

We gave the receiver and its lanes a second reset synchronizer of their own, registered the
FIFO memory writes once more and put the FIFO output through a fabric register. The same
command at commit b426a51 gives:

| Netlist (seed 1) | link_clk (MHz) | core_clk (MHz) |
|---|---|---|
| 6efb76a | 163.85 | 163.67 |
| FIFO writes registered | 168.01 | 163.37 |
| FIFO output registered (b426a51) | 165.23 | 141.74 |

The worst `link_clk` path of all three is still the beam range compare into the block-start
flag (5.95 to 6.10 ns). The receiver now uses 3,003 LUT4 and 2,440 flip-flops. The lower
`core_clk` figure is the block RAM's own 5.05 ns clock-to-output with 2 ns of routing into the
new output register, which passes 120 MHz and no longer reaches the core.

## Not checked

Run 15 also passed `make ooc UNIT=dbf_link_rx FREQ=160`, with both clocks at 160 MHz, and
failed on seed 2 by 0.01 ns, which led to runs 16 and 17. Seeds 3 and 4 were not run. Paths between
`link_clk` and `core_clk` are not timed by nextpnr. They are the gray pointers of the FIFOs,
the marker toggle with its fields and the status levels, each of which passes through a
two-flop synchronizer. The I/O timing of the IDDRX2F capture is set by the DELAYF training
and is not part of this run.

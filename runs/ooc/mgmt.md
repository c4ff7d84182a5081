# Management port out of context

The management port was placed and routed on its own at 166 MHz, a third above its 125 MHz
clock. The run covers `dbf_mgmt_logic`, which is `dbf_mgmt` without the RGMII DDR cells,
because nextpnr only accepts IDDRX1F and ODDRX1F next to real pads. The block RAMs are the
DP16KD cells with the output register (`DBF_EBR_CELLS` defined). Every clock of the block
got the same 166 MHz constraint, which is stricter than needed for `core_clk` and `link_clk`.

Command `make -C tb/unit/mgmt ooc SEED=<n>`, at commit ab17f4b, with Yosys 0.69 and
nextpnr-ecp5 0.11.1 (`--85k --package CABGA554 --speed 7 --out-of-context --freq 166`).

## Results

| Seed | mgmt_clk | rx_clk | core_clk | link_clk |
|---|---|---|---|---|
| 1 | 175.47 MHz | 235.74 MHz | 258.53 MHz | 566.89 MHz |
| 2 | 177.71 MHz | | | |
| 3 | 168.63 MHz | | | |
| 4 | 180.38 MHz | 283.13 MHz | 298.42 MHz | 575.71 MHz |

All four seeds pass at 166 MHz. Seed 1 used 2494 TRELLIS_COMB, 2434 TRELLIS_FF, 3 TRELLIS_RAMW
and 4 DP16KD.

```
Info: Max frequency for clock   'rx_clk': 235.74 MHz (PASS at 166.00 MHz)
Info: Max frequency for clock 'link_clk': 566.89 MHz (PASS at 166.00 MHz)
Info: Max frequency for clock 'mgmt_clk': 175.47 MHz (PASS at 166.00 MHz)
Info: Max frequency for clock 'core_clk': 258.53 MHz (PASS at 166.00 MHz)
Info: Max delay posedge core_clk -> posedge mgmt_clk: 1.28 ns
Info: Max delay posedge mgmt_clk -> posedge core_clk: 1.34 ns
Info: Max delay posedge rx_clk   -> posedge mgmt_clk: 1.12 ns
```

## What failed and how it was fixed

The first netlist reached 95.65 MHz. Its worst path ran from the reply RAM output through
the transmit byte select and the CRC update into the CRC register. After the RAM output had
its own register, the limit became the block RAM itself. An inferred DP16KD has no output
register, and its clock-to-output delay of 5.05 ns leaves under 1 ns for routing at 166 MHz.
Yosys also added a read-during-write bypass, which `no_rw_check` removed because neither RAM
ever reads the word being written. Placing the DP16KD cells by hand with `REGMODE_B = OUTREG`
brings the clock-to-output delay to 0.81 ns.

The remaining paths were control logic with four to six LUT levels and long routes. We added
a register stage for the shell register decode and for the receive verdict, split the reply
checksum into one adder per cycle, decoded the receive header fields one byte ahead, held
the receive counters at their start values while hunting for the delimiter, and moved the
transmit CRC one cycle behind the byte select. That met 166 MHz on all four seeds, but a
later change to the core bridge moved the placement and seed 1 fell to 162.81 MHz. We then
registered the engine word decode, the parser length sums, the shell counter read and the
FCS residue check, which gave the figures above.

| Netlist (seed 1) | mgmt_clk | Worst path |
|---|---|---|
| First | 95.65 MHz | reply RAM through byte select into the CRC |
| RAM output registered in the fabric | 141.88 MHz | DP16KD clock to output |
| DP16KD cells with output register | 152.86 MHz | receive verdict into the slot registers |
| Decode stages in registers and parser | 162.13 MHz | start delimiter compare into the field decode |
| Counters held while hunting, transmit CRC one cycle later | 168.21 MHz | receive field decode |
| Word decode, length sums, counter read and FCS check registered | 175.47 MHz | shell event counter update |

With inferred RAMs (`DBF_EBR_CELLS` not defined) the same RTL reaches 152.04 MHz on seed 1,
and the DP16KD clock-to-output delay leaves less than 1 ns of routing for the RAM output at
166 MHz. Both variants have more than 1 ns of slack at 125 MHz.

## Full device

In the first routed images at 6efb76a the management port met 125 MHz (148.2 MHz in A and
156.9 MHz in B), and its worst path in both was the shell event counter update, where the
Gray decode, the subtraction and the 32-bit add ran in one cycle. Commit cc25abe registers
the increment before the add. The full flow infers the block RAMs, because it does not
declare DP16KD to read_slang, so in the images the RAM paths have the 5.05 ns
clock-to-output described above and pass 125 MHz only while the RAM sits close to its reader.

Out of context at cc25abe, seed 1:

| RAM form | mgmt_clk | Worst path |
|---|---|---|
| DP16KD cells with output register (`make -C tb/unit/mgmt ooc`) | 160.72 MHz | receive position into the field decode |
| Inferred, as in the full flow | 147.21 MHz | slot RAM clock-to-output into its output register |

Both now miss 166 MHz on seed 1, against 175.47 MHz at ab17f4b, and neither worst path is
the counter. We have not looked into the receive parser path yet.

## Busy answer with core_clk stopped

The bridge now answers a core access busy on the management side when `core_clk` stops in
a core reset (record "Core register access during a reference outage"). That adds the
`core_down` flag and its two synchronizer flip-flops, a six-bit wait counter, the pending
and abandoned flags and a zero select on the answer. `make -C tb/unit/mgmt ooc SEED=<n>`
at 29b393c (before) and at 818b329 (after), with the same tools as above:

| Seed | mgmt_clk before | mgmt_clk after | core_clk before | core_clk after |
|---|---|---|---|---|
| 1 | 179.50 MHz | 170.68 MHz | 233.48 MHz | 247.95 MHz |
| 2 | 179.50 MHz | 179.76 MHz | 301.11 MHz | 315.66 MHz |
| 3 | 184.98 MHz | 173.76 MHz | 253.94 MHz | 256.48 MHz |
| 4 | 181.23 MHz | 169.55 MHz | 271.89 MHz | 258.67 MHz |

Every seed passes 166 MHz before and after. The unit went from 2576 to 2635 TRELLIS_COMB
and from 2545 to 2556 TRELLIS_FF. The worst `mgmt_clk` path after the change lies outside
the bridge on every seed (receive position, engine status, engine index and engine reply
into the transmit length), so the lower figures of seeds 1, 3 and 4 come from a changed
placement. Seed 1 after:

```
Info: Max frequency for clock   'rx_clk': 269.98 MHz (PASS at 166.00 MHz)
Info: Max frequency for clock 'link_clk': 610.87 MHz (PASS at 166.00 MHz)
Info: Max frequency for clock 'core_clk': 247.95 MHz (PASS at 166.00 MHz)
Info: Max frequency for clock 'mgmt_clk': 170.68 MHz (PASS at 166.00 MHz)
```

The bridge alone (`make ooc UNIT=dbf_mgmt_bridge FREQ=166`, seed 2, inferred cells) went
from 453.3 to 288.8 MHz in `mgmt_clk` and from 324.8 to 369.1 MHz in `core_clk`, with 43
to 101 LUT4 and 187 to 198 flip-flops. Its worst `mgmt_clk` path is now the pending flag
into the read data select (3.46 ns, three levels). The `core_clk` to `mgmt_clk` pair
maximum went from 1.30 to 1.62 ns, because the held read data now passes the zero select
of the busy answer on its way into `rdata`.

## Not checked

Hold times were not reported. The DDR cells and the RGMII pin timing are outside this run.
The crossing paths (`hold_*` to `core_reg_*` and `answer_*` to `rdata`) are only shown
unconstrained above. In the chip they need a maximum delay of one destination clock period.

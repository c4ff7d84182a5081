# Margin for the trim release

At commit 82fe673 both images met every clock on the committed seed with 0.10 ns of
`core_clk` slack and 0.09 to 0.15 ns of `mgmt_clk` slack. The trim release adds logic to the
same core, so we took out the paths that the runs at 9fb5663, 0c27884 and 82fe673 named, and
gave every place-and-route run a time limit. This record covers those changes, the runs
made with them and what is still open.

## Paths and fixes

The worst paths of the earlier runs, with the fix of each:

| Path | Runs | Delay | Fix |
|---|---|---:|---|
| slot copy of a beam, look-ahead (`slot == 79`, `frame + 1`), frame difference, compare into `relative` | 9fb5663 A 3, 4, B 1, 2 | 11.11 to 11.80 ns | look-ahead registers from the timer (41830e4) |
| timer's own frame register, the same compare in the bank control, `core.u_bank.relative` | 9fb5663 A 1, 4 | 11.11 to 11.19 ns | same |
| sample phase copy of beam 5, interpolator block advance | 9fb5663 A 2 | 11.33 ns | one compare per case (a8093da) |
| `engine.to_aux`, answer multiplexer, `regs.bus_status`, `engine.reply_status` | 0c27884, 82fe673 A 3, B 1, 3 | 7.84 to 8.24 ns | answer register (a2594b6) |
| link FIFO read data of beam 3, interpolator of beam 3 | 9fb5663 B 4, 82fe673 B 4 | 11.23, 11.24 ns | not changed, see below |
| `core_rst`, the shared LUT `shell.capture.write_rst_LUT4_Z`, `shell.dac_tx.eclk_stop` (LSR) | every passing run at 82fe673 | 11.01 ns | not changed, see below |
| `rx.position`, receive parser, `rx.field` | 82fe673 A 1, 2, B 2, 4 | 7.69 to 7.87 ns | not changed |

The look-ahead at 0c27884 was loaded from the timer's next value, which put its adder and
the `slot == 79` compare behind the marker decision. The timer now forms slot and frame of
the next sample in each branch of its next-value choice (marker taken, sample step, frame
number fix, hold) from its own registers, and loads them into one register pair per beam
controller and one for the bank control. A fix adds 0 or 1 to the frame number, so the
number is registered with its sums. The frame difference of every switch compare now
starts from a register. We ran the new timer beside the old one on random markers, locks,
resets and frame messages (2 million cycles on each of four seeds): slot, frame, their
copies and the status outputs agreed in every cycle, and every look-ahead register held the
look-ahead of slot and frame.

In the interpolator, `apply` comes from the sample phase copy and selected both operands
of the block-advance adder and the bound of its compare. Each of the three cases now has
its own compare, and `apply` picks the result.

The management engine registers the answer (done and status) of the device it addressed.
To keep the cycle of every access, the engine decodes the next word and reads its slot word
while the current access waits, and goes from the answer straight to LATCH. Its
`reply_valid` rises in the cycle that takes the last answer. The pins of the management
unit testbench (RGMII transmit, core bus requests and data, soft resets) are identical in a
waveform compare with the previous engine, and the shell placement was made again for the
new shell (7dc9a72, 15,483 shell cells).

Out of context, one thread, seed 1 (`make ooc`):

| Unit | Target MHz | Before | After |
|---|---:|---:|---:|
| `dbf_frame_timer` (6 copies; after with 7 look-ahead pairs) | 120 | 130.5 | 122.8 |
| `dbf_beam_ctrl` | 120 | 125.2 | 137.7 |
| `dbf_bank_ctrl` | 120 | 124.6 | 124.8 |
| `dbf_interp` (A) | 120 | 143.7 | 151.2 |
| `dbf_mgmt_engine` | 167 | 218.4 | 193.9 (203.5 with the registered next-word address below) |

The timer's worst path alone is now the marker decision (`position`, `agrees`,
`take_mark`) into a look-ahead register, 8.15 ns.

## Time limit

`PNR_TIME_LIMIT` (75 minutes) in `flow/settings.mk` is enforced by `timeout` in the pnr rule.
A run still going at the limit is stopped, its verdict reads
`fail <stamp> stopped at the time limit of 75 min`, and the seed table reports it as a
failed run. The same with real nextpnr on a half-minute limit:

```
$ make pnr VARIANT=B SEED=5 PNR_TIME_LIMIT=0.5 PNR_THREADS=1
Run stopped at the time limit of 0.5 min, after 30 s.
$ python3 flow/tools/seed_table.py --image B --committed 5 5=build/flow/B/seed5
| 5 | - | - | - | - | - | - | - | FAIL: stopped at the time limit of 0.5 min |
```

## Runs with the new shell placement, commit 7dc9a72

Commit 7dc9a72 carries all the changes above and the shell placement made for them. The
four runs below started together on a machine that also ran other simulations and, later,
other place-and-route runs.

```
make pnr VARIANT=<A|B> SEED=<1|2> PNR_THREADS=1
```

| Image, seed | Placement | Routing at the limit | Result |
|---|---:|---|---|
| A, 1 | SA 476 s | routed, 930 arcs left in the rip-up for timing | stopped at 75 min |
| A, 2 | SA 466 s | 147,540 arcs left | stopped at 75 min |
| B, 1 | SA 368 s | 123 arcs left | stopped at 75 min |
| B, 2 | SA 228 s | 12,785 arcs left | stopped at 75 min |

Every run failed at the time limit. The router spent 20 to 180 s on some blocks of 1,000
arcs that take 2 to 6 s elsewhere (25 to 29 such blocks per run, against 1 to 4 in the B runs
at 82fe673), in the first pass as well as in the rip-up for timing. A run of the same
commit without `--tmg-ripup` (a diagnostic run in its own build folder, not a release
setting) showed the same slow blocks, so the router was not held up by the timing rip-up.

To tell the core changes from the shell, we built a tree with the new core files and the
shell of 8f07026 (old management engine, shell placement of 71b66c1) and ran image B seed 1
with the committed flow. It routed in 621 s with no slow block, as fast as at 82fe673. The
slow routing therefore comes with the new shell or its new placement, not with the core.

The diagnostic run of image A seed 1 without the rip-up finished in 49 minutes:

| Run | core_clk (90) | link_clk (120) | mgmt_clk (125) | dac_clk (120) | rgmii_rxc (125) | sup_clk (25) | Hold | Wall time |
|---|---:|---:|---:|---:|---:|---:|---|---:|
| A, 1, 7dc9a72, no rip-up | 91.2 (+0.14) | 161.8 | 119.6 (-0.36) | 297.7 | 239.1 | 195.7 | none | 49 min |
| B, 1, new core with the shell of 8f07026 | 90.8 (+0.10) | 156.0 | 125.6 (+0.04) | 287.0 | 243.8 | 191.2 | none | 22 min |
| B, 3, new core with the shell of 8f07026 | 90.4 (+0.05) | 154.2 | 126.2 (+0.07) | 278.0 | 250.8 | 191.4 | none | 22 min |

```
A 1, no rip-up  10.97 ns  core.u_timer.position -> take_mark -> core.u_timer.frame_ahead, 12 levels, 8.20 ns route
                 8.36 ns  shell.mgmt.fabric.engine.address -> 32-bit carry -> next_in_range, 26 levels
B 1, old shell  11.01 ns  core_rst -> shell.capture.write_rst_LUT4_Z -> shell.dac_tx.eclk_stop (LSR), 1 level
                 7.96 ns  shell.mgmt.fabric.rx.position -> rx.field, 7 levels
B 3, old shell  11.06 ns  the same reset path
                 7.93 ns  shell.mgmt.fabric.engine.to_aux -> reply_status (the old engine), 6 levels
```

Seed 2 of image B with the old shell was still in the rip-up for timing when this record
was written.

Without the rip-up and on the shell placement of 71b66c1, A seed 1 had missed `core_clk` by
0.08 ns at 9fb5663. Now it meets it by 0.14 ns, and its worst `core_clk` path is the marker
decision of the timer into a far look-ahead register. The frame compares, the bank
control's compare and the block advance are the worst path of neither finished run. With
the old shell, `core_clk` stays at 0.05 to 0.10 ns because of the reset path into the DAC
crossing, which is inside the locked shell.

The `mgmt_clk` miss of the A run was our own: the engine incremented the 32-bit address and
decoded it in one cycle. A further engine change registers the incremented address first
and drops the read data register (the devices hold their read data); out of context it
reaches 203.5 MHz. It changes the shell netlist again and was made after the shell of this
release had been placed, so it is not in this tree. The release runs (record "Fixes before
release 1.0 and their closure runs") met `mgmt_clk` in every finished run without it.

## Open

- `core_rst` reaches `shell.dac_tx.eclk_stop` through the OR of the core and DAC resets,
  which synthesis shares with the capture's `write_rst` and which the lock keeps in the
  capture region (11.01 ns, 10 ns of it routing, in every passing run at 82fe673 and in the
  run with the old shell above). As long as it stays, `core_clk` keeps 0.10 ns on the
  committed shell placement, whatever the core does. A register for the DAC crossing's
  core-side reset, or the capture's registered write-side reset, would remove it. Both are
  in the shell and outside this work.
- The timer's marker decision into the look-ahead registers (10.97 ns in A seed 1 without
  the rip-up): `take_mark` selects the next value of 14 register pairs, some of them next
  to beams across the die.
- The link FIFO head of the beams far from the link receiver (11.23 and 11.24 ns in B seed 4
  at 9fb5663 and 82fe673) is not registered. A register in the core between the FIFO and
  the interpolator delays by one cycle both the interpolator's view of a word that reaches
  an empty FIFO and its view of the word after a pop, which the early drop at phase 2 and
  the decision at phase 1 read one cycle apart. It would keep the pins cycle-exact only with
  one cycle taken out of the FIFO's read side (the commit pointer's conversion register in
  `dbf_async_fifo.sv`) or with the FIFO's next head brought out through the shell ports.
- `rx.position` into the receive parser's `rx.field` (7.69 to 7.96 ns), in the management
  receive parser.
- The slow routing with the new shell placement, whose cause we have not found. The runs
  stopped at the limit give no timing.

## Not checked

The further engine change was placed once as a shell placement of its own and locked by
image B, but no run routed it, and it is not in this tree. No run of
image A finished with the committed flow, no seed other than 1 finished for either image
with the new shell, and no shell match or routed check was run on these images.

# Units out of context after the port fault mends were merged

Each mend was timed out of context on its own branch (records "Out-of-context timing of
the link receiver after the deframer, frame timer and training mends", "Link receiver out
of context after the two-sample rule of the FIFO pointers", "Out-of-context timing of the
interpolator and the beam controller after the restart mends" and the management records).
The link receiver carries two of them, so the units they touch were timed again on main at
47a5cf0, with `make ooc` (seed 2) and `make -C tb/unit/mgmt ooc` (seed 1). The targets are
those of the out-of-context runs: 120 MHz for `core_clk` units, which is a third above the
90 MHz of the images, 160 MHz for `link_clk` and 166 MHz for `mgmt_clk`.

| Unit | Clock | Target | Achieved | Worst path |
|---|---|---:|---:|---|
| `dbf_link_rx` | `link_clk` | 160 MHz | 176.4 MHz | deframer `next_index` to `payload_first`, 5.67 ns |
| `dbf_link_rx` | `core_clk` | 120 MHz | 143.2 MHz | beam 5 FIFO `commit_gray_converted` to its RAM, 6.98 ns |
| `dbf_interp` | `core_clk` | 120 MHz | 147.0 MHz | coefficient RAM to `coef_word`, 6.80 ns, no logic |
| `dbf_beam_ctrl` | `core_clk` | 120 MHz | 148.0 MHz | |
| `dbf_frame_timer` | `core_clk` | 120 MHz | 133.1 MHz | |
| management logic | `mgmt_clk` | 166 MHz | 183.7 MHz | |

`make ooc` runs both clocks of the link receiver at the one frequency it is given, so its
`core_clk` line reads FAIL at 160 MHz. Against the 120 MHz of `core_clk` it passes.
Crossings in that run stay below 1.35 ns.

# Out-of-context timing of the interpolator and the beam controller after the restart mends

The interpolator's block tracker now steps up to two blocks and can start a frame in block 1, a flush
drops a word in every cycle and a restart flush is followed by a purge. The beam controller keeps the
resume hold through a restart and empties the FIFO of a frame a waiting beam cannot start. Both units
were run out of context at 120 MHz, a third above the 90 MHz core clock, on main (29b393c) and after
the mends, with `make ooc UNIT=dbf_interp FREQ=120` and `make ooc UNIT=dbf_beam_ctrl FREQ=120` (flow
synthesis options, seed 2, default parameters, so 18 taps for the interpolator), and once more by hand
with `--seed 1` on the same netlists.

| Unit | Version | LUT4 | FF | Fmax seed 2 | Fmax seed 1 | Worst path, seed 2 |
|---|---|---:|---:|---:|---:|---|
| `dbf_interp` | main | 1971 | 1968 | 153.6 MHz | 151.2 MHz | `base` to `coef_read_addr`, 6.51 ns, 13 levels |
| `dbf_interp` | after | 2091 | 2014 | 147.0 MHz | 154.2 MHz | coefficient EBR to `coef_word`, 6.80 ns, 0 levels |
| `dbf_beam_ctrl` | main | 575 | 328 | 130.9 MHz | 133.1 MHz | `shadow_l` to `dividend`, 7.64 ns, 16 levels |
| `dbf_beam_ctrl` | after | 603 | 358 | 148.0 MHz | 147.3 MHz | `switch_frame` to `relative`, 6.76 ns, 21 levels |

nextpnr reported no hold violation in any of the eight runs.

The first version of the two-block step put a subtract behind the add of M on the path from
`next_time` back to itself, which became the worst path on seed 1 (6.63 ns, 150.8 MHz). The tracker
now keeps M - 10 L and M - 20 L as constants of the settings and loads the next position from one add.
With that, the worst path of the interpolator on both seeds is the coefficient block RAM into its
fabric output register, with no logic between them:

```
| 6.80 | posedge core_clk | posedge core_clk | 0 | `g_bank[1].g_word[0].memory.0.0` | `coef_word[1]_TRELLIS_FF_Q_99` |
| 6.49 | posedge core_clk | posedge core_clk | 0 | `g_bank[1].g_word[1].memory.0.0` | `coef_word[1]_TRELLIS_FF_Q_65` |
```

That path is the EBR's clock-to-output of about 5 ns and one route, and it moves between 6.5 and
6.8 ns with the placement alone (main shows it at 6.61 ns on seed 1). It sets the interpolator near
150 MHz on main and after the change, so the unit cannot reach 160 MHz without another register on
the RAM output, which would add a cycle to the operand path and is outside these mends.

The beam controller was already below 160 MHz on main, held back by the retune divider, whose divisor
was `shadow_l` shifted by the step count in the same cycle as its compare and subtract. The divisor is
now a register halved at each step, and `offset_wraps` and the frame start slot of the active offset
are registered, since the offset changes at least three cycles before they are read at sample phase 2.
The remaining worst path is the 16-bit frame gap of a pending switch into `relative`, which these
changes did not touch. Registering the gap would move it by one cycle against the slot it is added to,
so it was left as it is.

Not checked: neither unit has been placed in a full image at this commit, and seeds 3 and 4 were not
run.

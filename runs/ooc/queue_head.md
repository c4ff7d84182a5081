# Out-of-context timing of the bank controller and the beam controller after the queue head change

The bank controller now keeps the oldest queue entry in a head register fed from the distributed
RAM, takes a weight write or retune from it in one cycle and counts the entries in a level
register. The beam controller's divider takes two quotient bits a cycle. Both units were run out
of context at 120 MHz, a third above the 90 MHz core clock, on main (8110593) and after the
change, with `make ooc UNIT=dbf_bank_ctrl FREQ=120` and `make ooc UNIT=dbf_beam_ctrl FREQ=120`
(flow synthesis options, seed 2, one thread, default parameters, so six beams and 18 taps).

| Unit | Version | LUT4 | FF | Fmax after routing | Worst path |
|---|---|---:|---:|---:|---|
| `dbf_bank_ctrl` | main | 1049 | 325 | 139.0 MHz | `write_pointer` to the queue RAM, 7.19 ns |
| `dbf_bank_ctrl` | after | 1069 | 343 | 154.0 MHz | `switch_frame` to `relative`, 6.49 ns, 15 levels |
| `dbf_beam_ctrl` | main | 603 | 358 | 148.0 MHz | `switch_frame` to `relative`, 6.76 ns, 21 levels |
| `dbf_beam_ctrl` | after | 691 | 381 | 156.1 MHz | `switch_frame` to `relative`, 6.41 ns, 21 levels |

nextpnr reported no hold violation in any of the four runs.

A first version issued writes and retunes straight from the RAM output. Its worst path ran from
the read pointer through the RAM, the type decode and the take condition into `retune_write`,
8.41 ns (118.9 MHz), and failed. A second version with the head register compared the RAM level
plus the head register against the depth on every push, and the queue-full path into the RAM's
write enable took 8.13 ns (123.1 MHz). The level register removed that path, and neither unit's
worst path now passes the queue or the divider. The three parallel compares of the divider add
88 LUT4 to the beam controller.

Not checked: neither unit has been placed in a full image with this change, and only seed 2 was
run.

# Out-of-context timing of the antenna stage and the bank controller after the gain, mute and retune mends

The antenna stage now registers the gain once per sample and counts its mute hold, and the bank controller holds the queue head while a retune write is out. Both units were run out of context at 120 MHz, a third above the 90 MHz core clock, before and after the change, with `make ooc UNIT=dbf_antenna FREQ=120` and `make ooc UNIT=dbf_bank_ctrl FREQ=120` (flow synthesis options, seed 2, default parameters, so six beams for the bank controller).

| Unit | Version | LUT4 | FF | Fmax after routing | Worst path |
|---|---|---:|---:|---:|---|
| `dbf_antenna` | before | 294 | 169 | 181.9 MHz | `round_re` to `clip_re`, 5.50 ns |
| `dbf_antenna` | after | 282 | 191 | 196.5 MHz | `round_re` to `clip_re`, 5.09 ns |
| `dbf_bank_ctrl` | before | 1048 | 325 | 149.0 MHz | `write_pointer` to the queue RAM, 6.71 ns |
| `dbf_bank_ctrl` | after | 1049 | 325 | 139.0 MHz | `write_pointer` to the queue RAM, 7.19 ns |

The gain register adds 18 flip-flops in front of the multiplier and the mute count 4, and neither lies on the worst path. The bank controller's worst path is the queue write in both runs and does not pass the head's take condition that changed, so its 10 MHz loss is placement spread. Both units keep more than a third of margin over 90 MHz. Neither unit has been placed in a full image at this commit.

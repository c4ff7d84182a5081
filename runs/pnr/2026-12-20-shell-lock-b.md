# Shell lock on image B

The shell must sit on the same sites in both images. The flow does this with a pre-place
script (`flow/lock_shell.py`) that binds every shell cell to the site it has in a shell
placement taken from a placement of image A. To test the script alone, we took the shell
placement of the first routed image B (commit 0e7357c, seed 1) and placed the same
image again with the lock, seed 2, without routing:

```
SHELL_PLACEMENT=shell_b.json nextpnr-ecp5 --85k --package CABGA554 --speed 7 --placer static \
  --threads 1 --seed 2 --json image.json --lpf flow/constraints/dbf.lpf \
  --pre-place flow/lock_shell.py --no-route --write placed.json
python3 flow/tools/shell_place.py compare routed.json placed.json
```

The first three versions of the script made nextpnr stop in the first annealer iteration
with `Assertion failure: slot == nullptr (/.in/nextpnr/ecp5/arch.h:585)`, which means a
site was bound twice. Three shell flip-flops are packed into one slice with a LUT that is
not in the shell, and the packer makes such a pair a cluster that the placer moves as
one. Two flip-flops in the supervisor take `out_aligned` and `out_gate_open` from a LUT
in the core, and `shell.dac_tx.divider_rst` takes its constant input from the packer's
ground LUT. Binding the flip-flop alone leaves its cluster root free, and the annealer
then moves the root and binds the flip-flop a second time.

| Lock | Result |
|---|---|
| `bindBel` on every shell cell | assertion in the first annealer iteration |
| `BEL` attribute on every shell cell | same assertion |
| `bindBel` on logic, RAM and multiplier cells only | same assertion |
| as above for every cell, except flip-flops packed with a non-shell LUT | placed in 9 minutes, 10,955 of 10,958 shell cells on their sites |

The last version is the one committed. The three free flip-flops follow their LUT and
moved, so `make shell-match` will still fail on them until the boundary is changed in
the RTL. The core must register `out_aligned` and `out_gate_open` before they leave it,
and the `divider_rst` register in the DAC interface, which loads a constant 0 under an
enable, must load a value that depends on its state (for example
`divider_rst <= start_state == HOLD`) so that the packer does not pair it with its ground
LUT.

Not checked yet: a lock taken from image A and applied to image B, routing and timing with
the lock, and whether the lock costs core timing.

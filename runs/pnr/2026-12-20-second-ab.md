# Second place and route of both images, and the first run with the shell lock

Both images were placed and routed again at commit 6efb76a, three hours after the first
runs, with the shell placed freely: seed 1, static placer, router1, one thread each, side
by side, Yosys 0.69 and nextpnr-ecp5 0.11.1.

```
make synth VARIANT=A; make synth VARIANT=B
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --placer static --threads 1 --seed 1 \
  --json build/flow/<V>/image.json --lpf flow/constraints/dbf.lpf --report report.json -l pnr.log
python3 flow/tools/pnr_report.py --log pnr.log --report report.json
```

Every shell clock now meets its target in both images, and nextpnr printed no hold
violation. `core_clk` still fails, by less than at the first run. Image A took 58 minutes
(SA placement 7 minutes, router 44 minutes) and B 43 minutes.

| Clock | Target MHz | A first (0e7357c) | A (6efb76a) | B first (0e7357c) | B (6efb76a) |
|---|---:|---:|---:|---:|---:|
| core_clk | 90 | 41.5 | 58.7 | 41.9 | 76.5 |
| shell.link_clk | 120 | 71.8 | 123.5 | 77.3 | 138.8 |
| shell.mgmt_clk | 125 | 80.5 | 148.2 | 87.4 | 156.9 |
| shell.dac_clk | 120 | 250.9 | 226.6 | 211.9 | 255.8 |
| rgmii_rxc | 125 | | 234.2 | 204.1 | 280.4 |
| sup_clk | 25 | | 174.7 | 134.2 | 175.7 |

| Resource | A | B | Available |
|---|---:|---:|---:|
| LUT4 (TRELLIS_COMB) | 35,267 | 28,526 | 83,640 |
| TRELLIS_FF | 35,982 | 28,414 | 83,640 |
| DP16KD | 66 | 60 | 208 |
| MULT18X18D | 140 | 104 | 156 |

The worst `core_clk` path differs between the images. In A it is core control logic:

```
17.04 ns  43 levels  core.g_beam[0].u_ctrl.shadow_offset -> core.u_bank.earliest
```

This is the minimum of the beams' earliest switch offsets and the commit's in-time compare,
all in one cycle, although the offsets change only with the settings. It must be registered
or spread over two cycles. In B the worst path started in the shell, at a beam FIFO block RAM
(5.05 ns clock to output) and ran through the interpolator's take logic into `fifo_pop`
(13.07 ns, 8 levels). The FIFO outputs were registered in the fabric afterwards (commit
b426a51), and image B routed with that change reached 81.6 MHz on `core_clk` and 158.8 MHz on
`link_clk` (record "Shell clocks of image B after the receiver fixes").

The routed crossings between clocks are all below 4.1 ns against a shortest destination
period of 8 ns; the list with their synchronizers is in the Timing budget document.

## Shell lock at commit 1f95266

The flow's own `make pnr` was run for both images at commit 1f95266, with the shell
placement taken from a placement of image A and locked by `flow/lock_shell.py`. The lock
bound 11,832 shell cells in image B and left 2 to follow a core LUT. B then placed
(`core_clk` 58.8 MHz at placement) but the router stopped on one arc:

```
lock_shell: 11832 shell cells bound, 2 left to follow a core LUT, 6 already placed
Warning: Failed to find a route for arc 1 of net shell.mgmt.fabric.rx.ip_target_ok_TRELLIS_FF_Q_DI.
ERROR: Routing design failed.
```

The net feeds the data input of a locked shell flip-flop, so its driver must reach a fixed
site from wherever the other image's packing put it. The flip-flops with a constant data
input that the packer pairs with a constant LUT move from one netlist to the next, so
clearing them one by one in the RTL does not hold; the fix belongs in the flow, with a
shell-owned constant LUT in front of those inputs before the shell netlist is written. The
identical shell placement of both images is therefore not shown yet.

Not run: seeds 2 to 4, image A with the shell and core fixes after 6efb76a, and the
placement pictures of these runs (the pictures of the first runs stand).

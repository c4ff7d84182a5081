# Short cases, unit testbenches and the interface check on the RTL of 903d1e5

These runs back the covering column of the Design review. They ran on the tree of commit
771cb4d, whose RTL, testbench, cases and model are those of 903d1e5 (only documents, the
seed in `flow/settings.mk` and the new interface check differ), with Verilator 5.046,
Icarus 13.0 and Yosys 0.69.

```
make tb-short
make model-test
make unit UNIT_JOBS=2
make pins
make doc-check
```

## Results

```
0 known failures listed in tests/cases/known_failures.txt
40 passed, 0 failed
469 passed in 27.41s
all 17 cases pass in both simulators
pass  core reset at every cycle of a switch, Verilator
pass  icarus: tb_capture: 29185 checks, 0 errors, cancel and arm sweep 17 OK and 15 busy
pass  icarus: tb_mdio_spi: 313 checks, PHY reads 8 and 4, writes 1 and 2, SPI transfers 23 and 20, 0 errors
pass  verilator: PASS  tb_phy_reset: 14 checks, 0 failed
check_pins: 50 ports placed, standards and banks consistent
check_interface: 22 ports, 995 probed addresses in A and 984 in B agree with the RTL and the model
```

| Step | Result |
|---|---|
| `make tb-short`, 40 cases, seed 1 | 40 passed, 0 failed |
| `make model-test` | 469 passed |
| `make unit`, nine unit scripts and the management Makefile | every step passed, exit 0 |
| `make pins` | pass |
| `make doc-check`, six documents and the interface check | pass |

## Interface check on a bad input

The interface check reads and writes about 990 addresses per image through the management
engine, the bridge and the core in Verilator, and compares the answers with the register
tables of the Beamformer interface. A copy of the document with `CAPTURE_FIRST` moved from
`0x00023` to `0x00024` fails with exit status 1:

```
check_interface: B CAPTURE_FIRST at 0x00024: the RTL answers bad address
check_interface: B 0x00023 answers read 0 and write 2 but is not in the document
check_interface: model dbf.capture.CAPTURE_FIRST is 0x00023, document says 0x00024
check_interface: FAIL, 5 problems
```

Each run of the check also plants five faults in the document (a port dropped, a port width,
a register moved, a reset value, a register dropped) and fails unless every one is caught.

## Not run

`make model` was not run, because rumur is not installed on this machine. The release
steps (`tb-long`, coverage, the netlist smoke test, the four-state run) were not repeated,
and no place and route was run.

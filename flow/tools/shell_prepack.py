# nextpnr pre-pack script: make the slice clusters of the shell the same in every image.
# The packer puts a flip-flop into the slice cluster of the LUT that drives it, and the shared
# constant LUTs and the LUTs of the other side move with each core. A shell flip-flop with a
# constant input gets its own constant LUT, and a flip-flop fed by a LUT across the boundary gets
# a buffer LUT on its own side, so that every cluster is wholly shell or wholly core.
# A LUT that feeds several shell flip-flops is paired with whichever the packer meets first,
# and that order follows the whole netlist, so it differs between images. All of them but the
# first by name get a buffer LUT, which leaves every shell LUT one flip-flop to pair with.

SLICE_DRIVERS = ("LUT4", "CCU2C", "TRELLIS_DPR16X4")
CONSTANTS = {"GND": 0x0000, "VCC": 0xFFFF}
BUFFER = 0xAAAA


def in_shell(name):
    return not name.startswith("core.")


def insert_lut(flip_flop, suffix, init, source):
    lut = ctx.createCell(f"{flip_flop.name}${suffix}", "LUT4")
    lut.setParam("INIT", format(init, "016b"))
    lut.addOutput("Z")
    net_name = f"{flip_flop.name}$di"
    ctx.createNet(net_name)
    ctx.disconnectPort(flip_flop.name, "DI")
    ctx.connectPort(net_name, flip_flop.name, "DI")
    ctx.connectPort(net_name, lut.name, "Z")
    if source is not None:
        lut.addInput("A")
        ctx.connectPort(source, lut.name, "A")


# Collect first, because the netlist changes below
flip_flops = []
for name, cell in ctx.cells:
    if cell.type == "TRELLIS_FF":
        flip_flops.append(cell)

constants = buffers = 0
for flip_flop in flip_flops:
    net = flip_flop.ports["DI"].net if "DI" in flip_flop.ports else None
    if net is None or net.driver.cell is None:
        continue
    driver = net.driver.cell
    if driver.type in CONSTANTS:
        if in_shell(flip_flop.name):
            insert_lut(flip_flop, "di_constant", CONSTANTS[driver.type], None)
            constants += 1
    elif driver.type in SLICE_DRIVERS and in_shell(driver.name) != in_shell(flip_flop.name):
        insert_lut(flip_flop, "di_buffer", BUFFER, net.name)
        buffers += 1

shared = {}
for flip_flop in flip_flops:
    net = flip_flop.ports["DI"].net if "DI" in flip_flop.ports else None
    if net is None or net.driver.cell is None or not in_shell(flip_flop.name):
        continue
    if net.driver.cell.type in SLICE_DRIVERS and in_shell(net.driver.cell.name):
        shared.setdefault(net.name, []).append(flip_flop)

unpaired = 0
for net_name, sinks in sorted(shared.items()):
    for flip_flop in sorted(sinks, key=lambda cell: cell.name)[1:]:
        insert_lut(flip_flop, "di_buffer", BUFFER, net_name)
        unpaired += 1

print(f"shell_prepack: {constants} constant LUTs for shell flip-flops, {buffers} buffer LUTs at the boundary, "
      f"{unpaired} for flip-flops that share a LUT")

# nextpnr post-route script: routed delays of the start-up paths, the RGMII receive clock and data,
# and the marker toggle into its samplers.
# Each figure is nextpnr's own routed delay of one arc (getNetinfoRouteDelay), in ps, the same
# figure its timing analysis uses. Cell delays are not available here.
# nextpnr binds the spine and branch wires of the primary clock network without pips, so the
# routed delay of a global clock arc comes out as 0. For those arcs we add up the bound pips from
# the load back to the branch wire instead (branch_to_load), and the spine stays unmeasured.
import json
import os

CORE_PLL = "shell.clocks.core_pll"
DAC_BRIDGE = "shell.clocks.dac_bridge"
DAC_ECLK_SYNC = "shell.clocks.dac_eclk_sync"
SAMPLE_PREFIX = "shell.sample_grid."
RGMII_CLOCK_PAD = "rgmii_rxc$tr_io"
MARK_PREFIX = "shell.link_rx.mark_sync."
MARK_SAMPLERS = ["rise_sampler", "fall_sampler", "late_rise_sampler", "late_fall_sampler"]
RGMII_DATA_PADS = ["rgmii_rx_ctl$tr_io"] + [f"rgmii_rxd[{bit}]$tr_io" for bit in range(4)]


def cell(name):
    if name not in ctx.cells:
        raise RuntimeError(f"route_delays: no cell {name}")
    return ctx.cells[name]


def net_of(cell_name, port):
    ports = cell(cell_name).ports
    if port not in ports or ports[port].net is None:
        raise RuntimeError(f"route_delays: {cell_name}.{port} is not connected")
    return ports[port].net


def arcs(net):
    found = []
    for user in net.users:
        found.append((user.cell.name, user.port, user.cell.type, ctx.getNetinfoRouteDelay(net, user)))
    return found


def arc(net, cell_name, port):
    for user_cell, user_port, _, delay in arcs(net):
        if user_cell == cell_name and user_port == port:
            return delay
    raise RuntimeError(f"route_delays: {net.name} does not reach {cell_name}.{port}")


def branch_delay(net, user):
    """Bound pips from a load pin back to the first wire that was bound without a pip."""
    wire = ctx.getBelPinWire(user.cell.bel, user.port)
    delay = 0
    while wire in net.wires:
        pip = net.wires[wire].pip
        if pip is None or str(pip) == "":
            return delay
        delay += ctx.getPipDelay(pip).maxDelay()
        wire = ctx.getPipSrcWire(pip)
    raise RuntimeError(f"route_delays: {net.name} to {user.cell.name}.{user.port} is not routed")


def clock_to(source_cell, source_port, load_cell):
    """Routed delay from a clock source pin through its DCCA to the clock pin of a load."""
    net = net_of(source_cell, source_port)
    buffers = [(name, delay) for name, port, cell_type, delay in arcs(net) if cell_type == "DCCA"]
    if len(buffers) != 1:
        raise RuntimeError(f"route_delays: {net.name} feeds {len(buffers)} DCCA cells, expected 1")
    buffer, to_buffer = buffers[0]
    global_net = net_of(buffer, "CLKO")
    for user in global_net.users:
        if user.cell.name == load_cell and user.port in ("CLK", "SCLK"):
            return {"source_to_dcca": to_buffer,
                    "dcca_to_load": ctx.getNetinfoRouteDelay(global_net, user),
                    "branch_to_load": branch_delay(global_net, user)}
    raise RuntimeError(f"route_delays: {global_net.name} does not clock {load_cell}")


# phase30 into its sampling flip-flop
phase30 = net_of(CORE_PLL, "CLKOS2")
samplers = [(name, port, delay) for name, port, cell_type, delay in arcs(phase30)
            if name.startswith(SAMPLE_PREFIX) and cell_type == "TRELLIS_FF"]
if len(samplers) != 1:
    raise RuntimeError(f"route_delays: phase30 reaches {len(samplers)} flip-flops of the sample grid, expected 1")
sampler, _, phase30_route = samplers[0]
results = {
    "phase30": {
        "sampler": sampler,
        "data_route": phase30_route,
        "clock": clock_to(CORE_PLL, "CLKOP", sampler),
    }
}

# DAC edge clock release into ECLKSYNCB STOP, and the edge clock up to the same ECLKSYNCB
stop = net_of(DAC_ECLK_SYNC, "STOP")
launch = stop.driver.cell
if launch is None or launch.type != "TRELLIS_FF":
    raise RuntimeError("route_delays: the DAC ECLKSYNCB STOP is not driven by a flip-flop")
results["eclk_stop"] = {
    "launch": launch.name,
    "launch_clock": clock_to(CORE_PLL, "CLKOP", launch.name),
    "route": arc(stop, DAC_ECLK_SYNC, "STOP"),
    "edge_clock": {
        "pll_to_bridge": arc(net_of(CORE_PLL, "CLKOS"), DAC_BRIDGE, "CLK0"),
        "bridge_to_sync": arc(net_of(DAC_BRIDGE, "ECSOUT"), DAC_ECLK_SYNC, "ECLKI"),
    },
}

# RGMII receive. The pad net of rgmii_rxc reaches the five input registers over fabric routing
# and also feeds the DCCA of rx_clk, whose flip-flops take the register outputs on their falling
# edge. Each fabric route is given as nextpnr's routed delay and as its pips summed at the minimum
# and maximum delays of their classes.
def pip_range(net, user):
    """Pips of a fabric route summed from the load pin back to the driver, as [min, max]."""
    wire = ctx.getBelPinWire(user.cell.bel, user.port)
    source = ctx.getBelPinWire(net.driver.cell.bel, net.driver.port)
    low = high = 0
    while wire in net.wires:
        pip = net.wires[wire].pip
        if pip is None or str(pip) == "":
            if wire != source:
                raise RuntimeError(f"route_delays: {net.name} to {user.cell.name}.{user.port} "
                                   f"starts at {wire}, not at its driver")
            return [low, high]
        low += ctx.getPipDelay(pip).minDelay()
        high += ctx.getPipDelay(pip).maxDelay()
        wire = ctx.getPipSrcWire(pip)
    raise RuntimeError(f"route_delays: {net.name} to {user.cell.name}.{user.port} is not routed")


def fabric_arc(net, cell_name, port):
    for user in net.users:
        if user.cell.name == cell_name and user.port == port:
            return {"route": ctx.getNetinfoRouteDelay(net, user), "pips": pip_range(net, user)}
    raise RuntimeError(f"route_delays: {net.name} does not reach {cell_name}.{port}")


rgmii_clock = net_of(RGMII_CLOCK_PAD, "O")
rgmii = []
for pad in RGMII_DATA_PADS:
    data = net_of(pad, "O")
    registers = []
    for user in data.users:
        if user.cell.type in ("IOLOGIC", "SIOLOGIC"):
            registers.append(user.cell.name)
    if len(registers) != 1:
        raise RuntimeError(f"route_delays: {pad} feeds {len(registers)} input registers, expected 1")
    register = registers[0]
    if net_of(register, "CLK").name != rgmii_clock.name:
        raise RuntimeError(f"route_delays: {register} is not clocked from the rgmii_rxc pad net")

    # Pad to the input delay, and the delay output back into the register (both inside the I/O tile)
    data_arcs = [fabric_arc(data, register, "PADDI")]
    delayed = net_of(register, "DI")
    if delayed.driver.cell is not None and delayed.driver.cell.name == register:
        data_arcs.append(fabric_arc(delayed, register, "DI"))
    taps = 0
    for param in cell(register).params:
        if param.first.endswith("DEL_VALUE"):
            taps = int(str(param.second), 2)

    transfer = []
    for port in ("RXDATA0", "RXDATA1"):
        output = net_of(register, port)
        loads = []
        for user in output.users:
            loads.append(user)
        if len(loads) != 1 or loads[0].cell.type != "TRELLIS_FF":
            raise RuntimeError(f"route_delays: {register}.{port} should feed one flip-flop, "
                               f"feeds {[user.cell.name for user in loads]}")
        flip_flop = loads[0].cell.name
        transfer.append({"port": port, "flip_flop": flip_flop,
                         "route": fabric_arc(output, flip_flop, loads[0].port),
                         "clock": clock_to(RGMII_CLOCK_PAD, "O", flip_flop)})

    rgmii.append({"pad": pad, "register": register, "delay_taps": taps,
                  "data": [sum(entry["pips"][0] for entry in data_arcs),
                           sum(entry["pips"][1] for entry in data_arcs)],
                  "clock": fabric_arc(rgmii_clock, register, "CLK"),
                  "transfer": transfer})
results["rgmii_rx"] = rgmii

# Marker toggle and its copy into their four sampling flip-flops
marker = {}
for sampler in MARK_SAMPLERS:
    name = f"{MARK_PREFIX}{sampler}.sample_TRELLIS_FF_Q"
    ports = cell(name).ports
    inputs = [port for port in ("DI", "M") if port in ports and ports[port].net is not None]
    if len(inputs) != 1:
        raise RuntimeError(f"route_delays: {name} has {len(inputs)} data inputs, expected 1")
    data = ports[inputs[0]].net
    marker[sampler] = {"cell": name, "net": str(data.name), "route": arc(data, name, inputs[0]),
                       "clock": clock_to(CORE_PLL, "CLKOP", name)}
results["marker"] = marker

output = os.environ.get("ROUTE_DELAYS", "route_delays.json")
with open(output, "w") as stream:
    json.dump(results, stream, indent=1)
print(f"route_delays: start-up paths, RGMII receive and marker samplers written to {output}")

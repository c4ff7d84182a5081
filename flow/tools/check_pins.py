#!/usr/bin/env python3
"""Check the LPF against the top-level ports and the device package."""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

DEFAULT_IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"

# Board supplies per bank. Banks 0 and 1 are assumed at 3.3 V, banks 4 and 8
# carry no user pins in this design.
BANK_VCCIO = {0: 3.3, 1: 3.3, 2: 2.5, 3: 2.5, 6: 2.5, 7: 2.5}
LVDS_BANKS = {2, 3, 6}

STANDARD_VCCIO = {
    "LVDS": 2.5,
    "LVCMOS33": 3.3,
    "LVCMOS25": 2.5,
    "LVCMOS18": 1.8,
}

# Clock inputs and the pin function each one needs
CLOCK_PINS = {
    "link_clk_p": r"PCLKT6_1",
    "dac_ref_clk": r"URC_GPLL1T_IN",
    "sup_clk": r"ULC_GPLL1T_IN",
    "rgmii_rxc": r"PCLKT1_[01]",
}
CLOCK_CAPABLE = r"PCLKT\d_\d|GR_PCLK\d_\d|[UL][LR]C_GPLL\dT_IN"


class Failure(Exception):
    pass


def parse_lpf(path):
    text = Path(path).read_text()
    text = re.sub(r"(#|//)[^\n]*", "", text)
    locate, iobuf, frequency = {}, {}, {}
    for number, statement in enumerate(s.strip() for s in text.split(";")):
        if not statement:
            continue
        words = statement.split()
        keyword = " ".join(words[:2]).upper()
        name_match = re.match(r'\S+\s+\S+\s+"([^"]+)"\s*(.*)$', statement, re.S)
        if keyword == "LOCATE COMP" and name_match:
            site = re.fullmatch(r'SITE\s+"([^"]+)"', name_match.group(2).strip())
            if not site:
                raise Failure(f"cannot parse LOCATE statement: {statement}")
            if name_match.group(1) in locate:
                raise Failure(f"{name_match.group(1)} is located twice")
            locate[name_match.group(1)] = site.group(1)
        elif keyword == "IOBUF PORT" and name_match:
            attributes = {}
            for item in name_match.group(2).split():
                key, equals, value = item.partition("=")
                if not equals:
                    raise Failure(f"cannot parse IOBUF attribute {item!r}")
                attributes[key.upper()] = value.strip('"')
            iobuf[name_match.group(1)] = attributes
        elif keyword in ("FREQUENCY PORT", "FREQUENCY NET") and name_match:
            value = re.fullmatch(r"([0-9.]+)\s*MHZ", name_match.group(2).strip(), re.I)
            if not value:
                raise Failure(f"cannot parse FREQUENCY statement: {statement}")
            frequency[(words[1].upper(), name_match.group(1))] = float(value.group(1))
        else:
            raise Failure(f"unsupported LPF statement: {statement}")
    return locate, iobuf, frequency


def read_ports(path, top):
    design = json.loads(Path(path).read_text())
    module = design.get("modules", {}).get(top)
    if module is None:
        raise Failure(f"module {top} not found in {path}")
    ports = {}
    for name, port in module["ports"].items():
        width = len(port["bits"])
        offset = port.get("offset", 0)
        if width == 1 and offset == 0 and not port.get("upto"):
            ports[name] = port["direction"]
        else:
            for index in range(width):
                ports[f"{name}[{offset + index}]"] = port["direction"]
    if not ports:
        raise Failure(f"module {top} has no ports")
    return ports


def read_package(iodb_path, package):
    iodb = json.loads(Path(iodb_path).read_text())
    if package not in iodb["packages"]:
        raise Failure(f"package {package} not in {iodb_path}")
    metadata = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    pins, by_location = {}, {}
    for pin, location in iodb["packages"][package].items():
        key = (location["row"], location["col"], location["pio"])
        info = metadata[key]
        pins[pin] = dict(location, bank=info["bank"], function=info.get("function", ""))
        by_location[key] = pin
    return pins, by_location


def check(lpf, ports_json, top, iodb, package):
    locate, iobuf, frequency = parse_lpf(lpf)
    ports = read_ports(ports_json, top)
    pins, by_location = read_package(iodb, package)
    errors = []

    # Every port placed, with a standard
    for port in ports:
        if port not in locate:
            errors.append(f"{port}: no LOCATE")
        if "IO_TYPE" not in iobuf.get(port, {}):
            errors.append(f"{port}: no IO_TYPE")
    for name in sorted(set(locate) | set(iobuf)):
        if name not in ports:
            errors.append(f"{name}: constrained but not a port of {top}")

    # Sites exist and are used once
    used = defaultdict(list)
    for port, site in locate.items():
        if site not in pins:
            errors.append(f"{port}: site {site} is not a pin of {package}")
            continue
        used[site].append(port)
    for site, names in used.items():
        if len(names) > 1:
            errors.append(f"site {site} used by {', '.join(names)}")

    # Standards, bank supplies and differential pairs
    bank_voltage = defaultdict(set)
    for port, site in locate.items():
        if site not in pins or port not in ports:
            continue
        pin = pins[site]
        bank = pin["bank"]
        attributes = iobuf.get(port, {})
        standard = attributes.get("IO_TYPE")
        if standard is None:
            continue
        if standard not in STANDARD_VCCIO:
            errors.append(f"{port}: unknown IO_TYPE {standard}")
            continue
        voltage = STANDARD_VCCIO[standard]
        bank_voltage[bank].add(voltage)
        if bank not in BANK_VCCIO:
            errors.append(f"{port}: bank {bank} has no supply for user pins")
        elif BANK_VCCIO[bank] != voltage:
            errors.append(f"{port}: {standard} needs {voltage} V but bank {bank} is at {BANK_VCCIO[bank]} V")
        if standard == "LVDS":
            if bank not in LVDS_BANKS:
                errors.append(f"{port}: LVDS in bank {bank}, allowed only in banks 2, 3 and 6")
            if pin["pio"] != "A":
                errors.append(f"{port}: LVDS on {site}, PIO {pin['pio']}, not the true pin of an A/B pair")
            complement = by_location.get((pin["row"], pin["col"], "B"))
            if pin["pio"] != "A":
                pass
            elif complement is None:
                errors.append(f"{port}: complement of {site} is not bonded")
            elif complement in used:
                errors.append(f"{port}: complement {complement} is taken by {', '.join(used[complement])}")
            direction = ports[port]
            termination = attributes.get("DIFFRESISTOR")
            if direction == "input" and termination != "100":
                errors.append(f"{port}: LVDS input without DIFFRESISTOR=100")
            if direction == "output" and termination is not None:
                errors.append(f"{port}: LVDS output with DIFFRESISTOR")
            if direction == "inout":
                errors.append(f"{port}: bidirectional LVDS is not supported")
        elif "DIFFRESISTOR" in attributes:
            errors.append(f"{port}: DIFFRESISTOR on single-ended {standard}")
    for bank, voltages in bank_voltage.items():
        if len(voltages) > 1:
            errors.append(f"bank {bank}: mixed supplies {sorted(voltages)}")
        if 2.5 in voltages and bank not in LVDS_BANKS:
            errors.append(f"bank {bank}: 2.5 V standard outside banks 2, 3 and 6")

    # Clock pins
    for port, pattern in CLOCK_PINS.items():
        if port not in ports:
            errors.append(f"{port}: clock port missing from {top}")
            continue
        site = locate.get(port)
        if site in pins and not re.fullmatch(pattern, pins[site]["function"]):
            errors.append(f"{port}: on {site} ({pins[site]['function'] or 'no function'}), needs {pattern}")
        if ("PORT", port) not in frequency:
            errors.append(f"{port}: no FREQUENCY constraint")
    for (kind, name), value in frequency.items():
        if kind != "PORT":
            continue
        if name not in ports:
            errors.append(f"FREQUENCY on {name}, which is not a port")
        elif locate.get(name) in pins and not re.fullmatch(CLOCK_CAPABLE, pins[locate[name]]["function"]):
            errors.append(f"{name}: clock on {locate[name]}, which is not a clock input pin")

    return errors, ports, locate, iobuf, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--ports", required=True, help="yosys JSON holding the top module")
    parser.add_argument("--top", default="dbf_top")
    parser.add_argument("--iodb", default=DEFAULT_IODB)
    parser.add_argument("--package", default="CABGA554")
    parser.add_argument("--table", help="write the pin table as CSV")
    args = parser.parse_args()

    try:
        errors, ports, locate, iobuf, pins = check(args.lpf, args.ports, args.top, args.iodb, args.package)
    except (Failure, OSError, KeyError, ValueError) as error:
        print(f"check_pins: {error}", file=sys.stderr)
        return 2

    if args.table:
        with open(args.table, "w") as table:
            table.write("port,direction,pin,bank,standard,function\n")
            for port in ports:
                site = locate.get(port, "")
                pin = pins.get(site, {})
                table.write(f"{port},{ports[port]},{site},{pin.get('bank', '')},"
                            f"{iobuf.get(port, {}).get('IO_TYPE', '')},{pin.get('function', '')}\n")

    for error in errors:
        print(f"check_pins: {error}", file=sys.stderr)
    if errors:
        print(f"check_pins: FAIL, {len(errors)} errors", file=sys.stderr)
        return 1
    print(f"check_pins: {len(ports)} ports placed, standards and banks consistent")
    return 0


if __name__ == "__main__":
    sys.exit(main())

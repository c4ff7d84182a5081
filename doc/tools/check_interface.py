#!/usr/bin/env python3
"""Check the port and register tables of the Beamformer interface against the RTL and the model."""

import argparse
import importlib
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

OK, BUSY, BADADDR, REFUSED = 0, 1, 2, 3
VARIANTS = {"A": (0, 6), "B": (1, 4)}
INDEX_LIMITS = {"a": 8, "s": 2}
SAMPLE_LIMITS = {"CAPTURE_DATA": 3072, "COEF": 4096}

# Addresses probed whether the document names them or not
SCAN = [range(0x00000, 0x00140), range(0x00FF0, 0x01000), range(0x01000, 0x01240),
        range(0x01FFE, 0x01FFF + 1)]
EXTRA = [0x0FFFF, 0x10000 + 0x2000 * 6, 0x10000 + 0x2000 * 7 + 0x1FFF, 0x1FFFF, 0x20C00, 0x20FFF,
         0x27FFF, 0x28000, 0x2F000, 0x2FFFF, 0x30000, 0x80000, 0xFFFFF, 0x100000, 0xFFFFFFFF]


class CheckError(Exception):
    pass


# Document tables

def list_tables(text):
    """Every list-table as (caption, header, rows), each row a list of cell texts."""
    tables = []
    lines = text.splitlines()
    index = 0
    while index < len(lines):
        match = re.match(r"^(\s*)\.\. list-table::\s*(.*)$", lines[index])
        index += 1
        if not match:
            continue
        indent = len(match.group(1))
        caption = match.group(2).strip()
        rows = []
        while index < len(lines):
            line = lines[index]
            if line.strip() and len(line) - len(line.lstrip()) <= indent:
                break
            stripped = line.strip()
            if stripped.startswith(":"):
                pass
            elif stripped.startswith("* - "):
                rows.append([stripped[4:]])
            elif stripped.startswith("- ") and rows:
                rows[-1].append(stripped[2:])
            elif stripped and rows:
                rows[-1][-1] += " " + stripped
            index += 1
        if not rows:
            raise CheckError("list-table '%s' has no rows" % caption)
        width = len(rows[0])
        for row in rows:
            if len(row) != width:
                raise CheckError("list-table '%s': row '%s' has %d cells, not %d"
                                 % (caption, row[0], len(row), width))
        tables.append((caption, rows[0], rows[1:]))
    return tables


def literal(cell):
    """Text of the first ``literal`` in a cell."""
    match = re.search(r"``([^`]+)``", cell)
    if not match:
        raise CheckError("no literal in table cell '%s'" % cell)
    return match.group(1)


def find_table(tables, caption):
    found = [table for table in tables if table[0] == caption]
    if len(found) != 1:
        raise CheckError("expected one table '%s', found %d" % (caption, len(found)))
    return found[0]


def column(header, name, caption):
    if name not in header:
        raise CheckError("table '%s' has no column '%s'" % (caption, name))
    return header.index(name)


# Ports and parameters

def rtl_interface(path):
    """Parameters and ports of the top module, from its ANSI header."""
    text = path.read_text()
    match = re.search(r"module\s+dbf_top\s*#\((.*?)\)\s*\((.*?)\);", text, re.S)
    if not match:
        raise CheckError("%s: no module header for dbf_top" % path)
    parameters = {}
    for line in match.group(1).splitlines():
        line = line.split("//")[0].strip().rstrip(",")
        if not line:
            continue
        found = re.fullmatch(r"parameter\s+int\s+(\w+)\s*=\s*(\d+)", line)
        if not found:
            raise CheckError("%s: parameter line not understood: '%s'" % (path, line))
        parameters[found.group(1)] = int(found.group(2))
    ports = {}
    for line in match.group(2).splitlines():
        line = line.split("//")[0].strip().rstrip(",")
        if not line:
            continue
        found = re.fullmatch(r"(input|output|inout)\s+(?:logic|wire)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", line)
        if not found:
            raise CheckError("%s: port line not understood: '%s'" % (path, line))
        direction, high, low, name = found.groups()
        width = int(high) - int(low) + 1 if high is not None else 1
        ports[name] = ({"input": "in", "output": "out", "inout": "inout"}[direction], width)
    return parameters, ports


def check_ports(tables, parameters, ports):
    problems = []
    caption, header, rows = find_table(tables, "Top-level ports")
    name_column = column(header, "Port", caption)
    direction_column = column(header, "Direction", caption)
    width_column = column(header, "Width", caption)
    for required in ("Clock", "Meaning"):
        column(header, required, caption)
    documented = {}
    for row in rows:
        name = literal(row[name_column])
        if name in documented:
            problems.append("port %s is listed twice" % name)
        try:
            documented[name] = (row[direction_column].strip(), int(row[width_column]))
        except ValueError:
            problems.append("port %s: width '%s' is not a number" % (name, row[width_column]))
        if any(not cell.strip() for cell in row):
            problems.append("port %s has an empty cell" % name)
    for name in sorted(set(ports) - set(documented)):
        problems.append("port %s of dbf_top is not in the document" % name)
    for name in sorted(set(documented) - set(ports)):
        problems.append("port %s of the document is not a port of dbf_top" % name)
    for name in sorted(set(ports) & set(documented)):
        if documented[name] != ports[name]:
            problems.append("port %s: document says %s %d, RTL says %s %d"
                            % ((name,) + documented[name] + ports[name]))

    caption, header, rows = find_table(tables, "Top-level parameters")
    name_column = column(header, "Parameter", caption)
    default_column = column(header, "Default", caption)
    documented = {}
    for row in rows:
        name = literal(row[name_column])
        try:
            documented[name] = int(row[default_column].replace(",", ""))
        except ValueError:
            problems.append("parameter %s: default '%s' is not a number" % (name, row[default_column]))
    if documented != parameters:
        problems.append("parameters: document says %s, RTL says %s" % (documented, parameters))
    return problems


# Registers

def expand(expression, variables):
    """Every address of an expression such as 0x01100 + 16a + 2b, with its variable values."""
    terms = [term.strip() for term in expression.split("+")]
    parsed = []
    for term in terms:
        # A hex factor takes an explicit product, because a and b are hex digits
        found = (re.fullmatch(r"(0x[0-9A-Fa-f]+)(?:\s*\*\s*([a-z]))?", term)
                 or re.fullmatch(r"(\d+)?([a-z])", term))
        if not found:
            raise CheckError("address term '%s' of '%s' not understood" % (term, expression))
        factor = int(found.group(1), 0) if found.group(1) else 1
        parsed.append((factor, found.group(2)))
    names = sorted({name for _, name in parsed if name})
    for name in names:
        if name not in variables:
            raise CheckError("address '%s' uses %s, which has no range" % (expression, name))
    combos = [{}]
    for name in names:
        combos = [dict(combo, **{name: value}) for combo in combos for value in range(variables[name])]
    return [(sum(factor * (combo[name] if name else 1) for factor, name in parsed), combo)
            for combo in combos]


def register_rows(tables, beams):
    """Registers of every register table: name, access, reset text and addresses."""
    registers = []
    for caption, header, rows in tables:
        if header[:4] != ["Address", "Name", "Access", "Reset"]:
            continue
        for row in rows:
            name = literal(row[1])
            base = name.split("[")[0]
            variables = dict(INDEX_LIMITS, b=beams)
            variables["n"] = SAMPLE_LIMITS.get(base, 0)
            addresses = expand(literal(row[0]), variables)
            registers.append({"table": caption, "name": name, "base": base, "access": row[2].strip(),
                              "reset": row[3].strip(), "addresses": addresses})
    if len(registers) < 40:
        raise CheckError("only %d registers found in the register tables" % len(registers))
    return registers


def probe_addresses(registers):
    """Scan ranges, and for each register every index combination at the ends of its sample range."""
    addresses = set()
    for block in SCAN:
        addresses.update(block)
    addresses.update(EXTRA)
    for register in registers:
        for address, combo in register["addresses"]:
            limit = SAMPLE_LIMITS.get(register["base"])
            if "n" not in combo or combo["n"] in (0, 1, limit - 1):
                addresses.add(address)
                if "n" in combo and combo["n"] == limit - 1:
                    addresses.add(address + 1)
    return sorted(addresses)


def build_probe(variant, build):
    """Start the Verilator build of the probe bench for one variant."""
    number = VARIANTS[variant][0]
    build.mkdir(parents=True, exist_ok=True)
    files = [str(ROOT / line.strip()) for line in (ROOT / "flow/files.f").read_text().splitlines()
             if line.strip()]
    command = ["verilator", "--binary", "--timing", "-O1", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "--top-module", "register_probe", "-GVARIANT=%d" % number,
               "-Mdir", str(build / ("probe_" + variant)), "-y", str(ROOT / "sim/ecp5"), "-j", "2"]
    command += files + [str(Path(__file__).with_name("register_probe.sv"))]
    log = open(build / ("probe_%s_build.log" % variant), "w")
    return subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT), log


def run_probe(variant, addresses, build):
    """Read and write answers of the RTL at each address."""
    binary = build / ("probe_" + variant) / "Vregister_probe"
    listing = build / ("addresses_%s.hex" % variant)
    result = build / ("answers_%s.txt" % variant)
    listing.write_text("".join("%08x\n" % address for address in addresses))
    if result.exists():
        result.unlink()
    run = subprocess.run([str(binary), "+addresses=%s" % listing, "+count=%d" % len(addresses),
                          "+result=%s" % result], capture_output=True, text=True, timeout=300)
    if run.returncode != 0 or "PASS" not in run.stdout or not result.exists():
        raise CheckError("probe run for variant %s failed:\n%s" % (variant, run.stdout[-3000:]))
    answers = {}
    for line in result.read_text().splitlines():
        fields = line.split()
        if len(fields) != 4:
            raise CheckError("probe answer line not understood: '%s'" % line)
        answers[int(fields[0], 16)] = (int(fields[1]), int(fields[2], 16), int(fields[3]))
    if sorted(answers) != addresses:
        raise CheckError("probe for variant %s answered %d of %d addresses" % (variant, len(answers), len(addresses)))
    return answers


def reset_value(text, variant):
    """Expected read value after reset, or None where the document gives none."""
    text = text.replace("``", "")
    if text in ("live", "none"):
        return None
    found = re.fullmatch(r"A (0x[0-9A-Fa-f]+), B (0x[0-9A-Fa-f]+)", text)
    if found:
        return int(found.group(1 if variant == "A" else 2), 0)
    found = re.fullmatch(r"(0x[0-9A-Fa-f]+|\d+)( at power-on only)?", text)
    if not found:
        raise CheckError("reset value '%s' not understood" % text)
    return int(found.group(1), 0)


ACCESS = {
    "RO": lambda read, value, write: read != BADADDR and write in (BADADDR, REFUSED),
    "RO, clear on write": lambda read, value, write: read == OK and write == OK,
    "RW": lambda read, value, write: read == OK and write != BADADDR,
    "WO": lambda read, value, write: write != BADADDR and (read == REFUSED or (read == OK and value == 0)),
    "WO, reads as 0": lambda read, value, write: write != BADADDR and read == OK and value == 0,
}


def check_registers(registers, answers, variant):
    problems = []
    documented = {}
    for register in registers:
        if register["access"] not in ACCESS:
            problems.append("%s: access '%s' not understood" % (register["name"], register["access"]))
            continue
        expected = reset_value(register["reset"], variant)
        for address, combo in register["addresses"]:
            if address in documented:
                problems.append("%s and %s both claim 0x%05X" % (documented[address], register["name"], address))
            documented[address] = register["name"]
            if address not in answers:
                continue
            read, value, write = answers[address]
            label = "%s %s at 0x%05X" % (variant, register["name"], address)
            if read == BADADDR and write == BADADDR:
                problems.append("%s: the RTL answers bad address" % label)
                continue
            if not ACCESS[register["access"]](read, value, write):
                problems.append("%s: documented %s, RTL answers read %d (0x%08X) and write %d"
                                % (label, register["access"], read, value, write))
            if expected is not None and read == OK and value != expected:
                problems.append("%s: reset value documented 0x%08X, read 0x%08X" % (label, expected, value))
    for address, (read, value, write) in sorted(answers.items()):
        if address not in documented and (read != BADADDR or write != BADADDR):
            problems.append("%s 0x%05X answers read %d and write %d but is not in the document"
                            % (variant, address, read, write))
    checked = sum(1 for address in documented if address in answers)
    if checked < 150:
        problems.append("%s: only %d documented addresses were probed" % (variant, checked))
    return problems


# Model address map

def check_model(registers):
    """Register constants and address functions of the model against the document."""
    sys.path.insert(0, str(ROOT / "model"))
    problems = []
    bases = {}
    for register in registers:
        if register["addresses"]:
            bases.setdefault(register["base"], min(address for address, _ in register["addresses"]))
    aliases = {"WEIGHT": "WEIGHT_I"}
    matched = 0
    for module_name in ("dbf.mgmt", "dbf.capture", "dbf.tdd"):
        module = importlib.import_module(module_name)
        for name, value in vars(module).items():
            target = aliases.get(name, name)
            if not isinstance(value, int) or target not in bases:
                continue
            matched += 1
            if value != bases[target]:
                problems.append("model %s.%s is 0x%05X, document says 0x%05X"
                                % (module_name, name, value, bases[target]))
    if matched < 20:
        problems.append("only %d model register constants match the document" % matched)
    mgmt = importlib.import_module("dbf.mgmt")
    capture = importlib.import_module("dbf.capture")
    for register in registers:
        for address, combo in register["addresses"]:
            if register["base"] == "COEF" and combo["n"] in (0, 4095):
                model = mgmt.coef_address(combo["b"], combo["s"], combo["n"])
            elif register["base"] == "CAPTURE_DATA" and combo["n"] in (0, 3071):
                model = capture.data_address(combo["a"], combo["n"])
            else:
                continue
            if model != address:
                problems.append("model address of %s %s is 0x%05X, document says 0x%05X"
                                % (register["name"], combo, model, address))
    return problems


# Planted faults, each of which must be caught

FAULTS = [
    ("a port missing", lambda text: re.sub(r"   \* - ``spi_miso``\n(     - .*\n)+", "", text, count=1)),
    ("a port width changed", lambda text: text.replace("* - ``link_data_p``\n     - in\n     - 8",
                                                       "* - ``link_data_p``\n     - in\n     - 6", 1)),
    ("a register moved", lambda text: text.replace("   * - ``0x00008``\n     - ``MARKER``",
                                                   "   * - ``0x00009``\n     - ``MARKER``", 1)),
    ("a reset value changed", lambda text: text.replace("     - ``0x00001800``", "     - ``0x00002000``", 1)),
    ("a register dropped", lambda text: re.sub(r"   \* - ``0x01045``\n(     - .*\n)+", "", text, count=1)),
]


def check_document(text, parameters, ports, answers):
    tables = list_tables(text)
    problems = check_ports(tables, parameters, ports)
    for variant in VARIANTS:
        registers = register_rows(tables, VARIANTS[variant][1])
        problems += check_registers(registers, answers[variant], variant)
    problems += check_model(register_rows(tables, VARIANTS["A"][1]))
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--document", type=Path, default=ROOT / "doc/interface.rst")
    parser.add_argument("--build", type=Path, default=ROOT / "build/interface")
    arguments = parser.parse_args()

    try:
        text = arguments.document.read_text()
        parameters, ports = rtl_interface(ROOT / "rtl/dbf_top.sv")
        tables = list_tables(text)
        builds = {variant: build_probe(variant, arguments.build) for variant in VARIANTS}
        for variant, (process, log) in builds.items():
            if process.wait() != 0:
                raise CheckError("probe build for variant %s failed, see %s" % (variant, log.name))
            log.close()
        answers = {}
        for variant in VARIANTS:
            registers = register_rows(tables, VARIANTS[variant][1])
            answers[variant] = run_probe(variant, probe_addresses(registers), arguments.build)
        problems = check_document(text, parameters, ports, answers)

        # The check must reject every planted fault, or it proves nothing
        for label, plant in FAULTS:
            faulty = plant(text)
            if faulty == text:
                problems.append("planted fault '%s' found nothing to change" % label)
                continue
            try:
                caught = check_document(faulty, parameters, ports, answers)
            except CheckError as error:
                caught = [str(error)]
            if not caught:
                problems.append("planted fault '%s' was not caught" % label)
            else:
                print("planted fault '%s' caught: %s" % (label, caught[0]))
    except (CheckError, OSError, subprocess.SubprocessError, ImportError) as error:
        print("check_interface: FAIL: %s" % error)
        return 1

    for problem in problems:
        print("check_interface: %s" % problem)
    if problems:
        print("check_interface: FAIL, %d problems" % len(problems))
        return 1
    print("check_interface: %d ports, %d probed addresses in A and %d in B agree with the RTL and the model"
          % (len(ports), len(answers["A"]), len(answers["B"])))
    return 0


if __name__ == "__main__":
    sys.exit(main())

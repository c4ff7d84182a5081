"""Fault operators for planted bugs, one fixed list per kind of file."""

import re


def _replace_first(pattern, replacement):
    regex = re.compile(pattern)

    def apply(line):
        return regex.sub(replacement, line, count=1) if regex.search(line) else None

    return apply


def _increment_literal(line):
    match = re.search(r"(\d+)'d(\d+)", line) or re.search(r"(?<![\w'.])(\d+)(?![\w'.])", line)
    if not match:
        return None
    if match.re.pattern.startswith("(\\d+)'d"):
        width, value = match.group(1), int(match.group(2))
        return line[:match.start()] + f"{width}'d{value + 1}" + line[match.end():]
    value = int(match.group(1))
    return line[:match.start()] + str(value + 1) + line[match.end():]


def _invert_if(line):
    match = re.search(r"\bif \((.*)\)", line)
    if not match or "begin" in match.group(1):
        return None
    return line[:match.start()] + f"if (!({match.group(1)}))" + line[match.end():]


RTL = {
    "plus_to_minus": _replace_first(r"(?<=\w|\)|\]) \+ (?=[\w(])", " - "),
    "minus_to_plus": _replace_first(r"(?<=\w|\)|\]) - (?=[\w(])", " + "),
    "less_to_less_equal": _replace_first(r" < (?!=)", " <= "),
    "equal_to_not_equal": _replace_first(r" == ", " != "),
    "and_to_or": _replace_first(r" && ", " || "),
    "bit_literal_flip": _replace_first(r"1'b0", "1'b1"),
    "increment_literal": _increment_literal,
    "invert_condition": _invert_if,
}

LPF = {
    "io_type_to_lvcmos": _replace_first(r"IO_TYPE=LVDS\b", "IO_TYPE=LVCMOS25"),
    "io_type_to_lvds": _replace_first(r"IO_TYPE=LVCMOS33\b", "IO_TYPE=LVDS"),
    "frequency_halved": lambda line: (
        re.sub(r"FREQUENCY (PORT|NET) (\"[^\"]+\") ([0-9.]+) MHz",
               lambda m: f"FREQUENCY {m.group(1)} {m.group(2)} {float(m.group(3)) / 2:g} MHz", line, count=1)
        if re.search(r"FREQUENCY (PORT|NET) \"[^\"]+\" [0-9.]+ MHz", line) else None),
    "drop_line": lambda line: ("" if line.strip().endswith(";") and not line.lstrip().startswith("#") else None),
}

SETTINGS = {
    "speed_grade_changed": _replace_first(r"--speed 7\b", "--speed 8"),
    "package_changed": _replace_first(r"CABGA554", "CABGA381"),
    "flag_dropped": lambda line: (
        re.sub(r" --[a-z-]+(?: [^ -]\S*)?", "", line, count=1) if re.search(r" --[a-z-]+", line) else None),
}

KINDS = {"rtl": RTL, "lpf": LPF, "settings": SETTINGS}

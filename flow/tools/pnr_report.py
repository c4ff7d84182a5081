#!/usr/bin/env python3
"""Short excerpt of a nextpnr-ecp5 run: utilisation, clocks, crossings and worst paths."""

import argparse
import json
import re
import sys
from pathlib import Path

RESOURCES = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "ALU54B",
             "TRELLIS_IO", "EHXPLLL", "DCCA"]
RESOURCE_LABELS = {"TRELLIS_COMB": "LUT4 (TRELLIS_COMB)", "TRELLIS_RAMW": "LUT RAM (TRELLIS_RAMW)",
                   "TRELLIS_IO": "IO (TRELLIS_IO)"}

UTILISATION_LINE = re.compile(r"Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+(\d+)%")
FMAX_LINE = re.compile(r"(?:Info|Warning|ERROR): Max frequency for clock\s+'([^']+)':\s+([0-9.]+) MHz "
                       r"\((PASS|FAIL) at ([0-9.]+) MHz\)")
CROSSING_LINE = re.compile(r"Info: Max delay (.+?)\s+->\s+(.+?)\s*:\s+([0-9.]+) ns")
HOLD_LINE = re.compile(r"Hold/min time violation.*")
TIME_LINE = re.compile(r"Info: (HeAP Placer Time|SA placement time|Router1 time|Router2 time)[: ]+([0-9.]+)s")
ERROR_LINE = re.compile(r"^ERROR: .*|^Warning: .*ignoring clock constraint.*", re.M)


class Failure(Exception):
    pass


def clock_name(name):
    name = name.replace("$glbnet$", "")
    return re.sub(r"\$TRELLIS_IO_IN$", "", name)


def last_block(lines, header):
    starts = [i for i, line in enumerate(lines) if line.startswith(header)]
    if not starts:
        return None
    block = []
    for line in lines[starts[-1] + 1:]:
        if not line.strip() or not line.startswith("Info:") or not line[5:].strip():
            break
        block.append(line)
    return block


def utilisation_from_log(lines):
    block = last_block(lines, "Info: Device utilisation:")
    if block is None:
        raise Failure("log has no device utilisation section")
    table = {}
    for line in block:
        match = UTILISATION_LINE.match(line.replace("\t", " "))
        if not match:
            raise Failure(f"cannot parse utilisation line: {line.strip()}")
        table[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    return table


def utilisation_section(table):
    out = ["| Resource | Used | Available | Use |", "|---|---:|---:|---:|"]
    for name in RESOURCES:
        if name not in table:
            raise Failure(f"utilisation has no {name}")
        used, available = table[name]
        out.append(f"| {RESOURCE_LABELS.get(name, name)} | {used} | {available} | {100.0 * used / available:.0f}% |")
    return out


def clock_section(lines, report):
    final = {}
    for line in lines:
        match = FMAX_LINE.search(line)
        if match:
            final[match.group(1)] = (float(match.group(2)), float(match.group(4)), match.group(3))
    if report is not None:
        for name, entry in report.get("fmax", {}).items():
            status = final.get(name, (None, None, None))[2]
            final[name] = (entry["achieved"], entry["constraint"], status)
    if not final:
        raise Failure("no clock frequencies in the log or report")
    holds = [match.group(0) for line in lines for match in [HOLD_LINE.search(line)] if match]
    out = ["| Clock | Target MHz | Achieved MHz | Setup slack ns | Result |", "|---|---:|---:|---:|---|"]
    for name in sorted(final, key=clock_name):
        achieved, constraint, status = final[name]
        slack = 1000.0 / constraint - 1000.0 / achieved
        status = status or ("PASS" if slack >= 0 else "FAIL")
        out.append(f"| {clock_name(name)} | {constraint:.1f} | {achieved:.1f} | {slack:+.2f} | {status} |")
    out.append("")
    if holds:
        out.append(f"Hold: {len(holds)} violations reported by nextpnr.")
        out.extend(f"    {line}" for line in holds[:10])
    else:
        out.append("Hold: nextpnr reported no hold or minimum-delay violation.")
    return out


def crossing_section(lines):
    rows = {}
    for line in lines:
        match = CROSSING_LINE.match(line)
        if match:
            rows[(match.group(1).strip(), match.group(2).strip())] = float(match.group(3))
    if not rows:
        return ["No paths between clock domains reported."]
    out = ["| From | To | Max delay ns |", "|---|---|---:|"]
    for (source, sink), delay in sorted(rows.items()):
        out.append(f"| {clock_name(source)} | {clock_name(sink)} | {delay:.2f} |")
    return out


def path_section(report, count):
    paths = report.get("critical_paths")
    if not paths:
        raise Failure("report has no critical paths")
    rows = []
    for path in paths:
        steps = path["path"]
        if not steps:
            raise Failure(f"empty critical path {path.get('from')} -> {path.get('to')}")
        delay = sum(step["delay"] for step in steps)
        logic = sum(1 for step in steps if step["type"] == "logic")
        start = steps[0]["from"]["cell"]
        end = steps[-1]["to"]["cell"]
        rows.append((delay, clock_name(path["from"]), clock_name(path["to"]), logic, start, end))
    rows.sort(reverse=True)
    out = ["| Delay ns | From clock | To clock | Logic levels | Start | End |", "|---:|---|---|---:|---|---|"]
    for delay, source, sink, logic, start, end in rows[:count]:
        out.append(f"| {delay:.2f} | {source} | {sink} | {logic} | `{start}` | `{end}` |")
    return out


def run_times(lines, wall):
    times = [f"{m.group(1)} {float(m.group(2)):.0f} s" for line in lines for m in [TIME_LINE.search(line)] if m]
    if wall:
        times.append(f"wall time {int(Path(wall).read_text().split()[0])} s")
    return ["Run time: " + ", ".join(times) + "." if times else "Run time: not in the log."]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True)
    parser.add_argument("--report", help="nextpnr --report JSON")
    parser.add_argument("--wall", help="file holding the wall time in seconds")
    parser.add_argument("--paths", type=int, default=8)
    parser.add_argument("--pack-only", action="store_true",
                        help="check a --pack-only log: utilisation only, fail above 100%%")
    args = parser.parse_args()

    try:
        text = Path(args.log).read_text()
        lines = text.splitlines()
        table = utilisation_from_log(lines)
        errors = ERROR_LINE.findall(text)
        if args.pack_only:
            print("\n".join(utilisation_section(table)))
            over = [name for name, (used, available) in table.items() if used > available]
            if over or errors:
                raise Failure("; ".join(errors + [f"{name} over capacity" for name in over]))
            return 0
        if not args.report:
            raise Failure("--report is needed unless --pack-only")
        report = json.loads(Path(args.report).read_text())
        table.update({name: (entry["used"], entry["available"])
                      for name, entry in report.get("utilization", {}).items()})
        out = ["### Utilisation", ""] + utilisation_section(table)
        out += ["", "### Clocks", ""] + clock_section(lines, report)
        out += ["", "### Clock domain crossings", ""] + crossing_section(lines)
        out += ["", "### Worst paths", ""] + path_section(report, args.paths)
        out += ["", "### Result", ""] + run_times(lines, args.wall)
        out += [f"    {line}" for line in errors] or ["nextpnr finished without errors."]
        print("\n".join(out))
    except (Failure, OSError, KeyError, ValueError, IndexError) as error:
        print(f"pnr_report: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Sweep the link phase over a core period and compare the pin latency of three power-ups at each phase."""

import argparse
import math
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
MODEL = ROOT / "tb" / "dbf_sample_flop_random.sv"
MODEL_CHECK = ROOT / "tb" / "sample_flop_tb.sv"
SAMPLE_FLOP = "rtl/common/dbf_sample_flop.sv"

CORE_PERIOD_NS = 1000.0 / 90.0
SAMPLE_NS = 1000.0 / 30.0

# Band of link phase in which power-ups may register a frame one core cycle apart, for the lane
# skews of a_smoke and a_mark_sweep, and its width (Beamformer specification, section Start-up phase)
STEP_AT_NS = (7.29, 7.56)
WINDOW_NS = 0.27

# Phases are equal when their latencies agree to the printed 0.1 ns, and one side of the
# step when latency plus link phase does
SAME_NS = 0.05
SIDE_NS = 0.2

LATENCY = re.compile(r"^check latency window +\S+ +\d+ frames measured, ([0-9.]+) to ([0-9.]+) ns", re.M)
RESULT = re.compile(r"^case \S+: (PASS|FAIL)", re.M)
FLOP = re.compile(r"^info sample flop (\S+): (\w+) edge, aperture ([0-9.-]+) ns, (\d+) changes of d at "
                  r"([0-9.-]+) to ([0-9.-]+) ns after an edge, (\d+) inside the window", re.M)


def run(command, log, cwd=ROOT):
    with open(log, "w") as handle:
        return subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT).returncode


def need(tool):
    if shutil.which(tool) is None:
        sys.exit(f"mark_sweep: {tool} not found")


def file_list(build, replace, tree):
    """RTL list of the flow with the sampling flop swapped for the model and any file replaced."""
    listed = (tree / "flow" / "files.f").read_text().split()
    if SAMPLE_FLOP not in listed and not replace:
        sys.exit(f"mark_sweep: {SAMPLE_FLOP} is not in flow/files.f, so the model has nothing to stand in for")
    files = []
    for name in listed:
        if name == SAMPLE_FLOP:
            continue
        swapped = [path for path in replace if Path(path).name == Path(name).name]
        files.append(str(Path(swapped[0]).resolve()) if swapped else str(tree / name))
    unused = [path for path in replace if Path(path).name not in {Path(name).name for name in listed}]
    if unused:
        sys.exit(f"mark_sweep: no RTL file of the same name as {', '.join(unused)}")
    files.append(str(MODEL))
    path = build / "files"
    path.write_text("".join(f + "\n" for f in files))
    return path


def check_model(build, simulator):
    """The model's own check, in the simulator of the sweep."""
    folder = build / "model"
    folder.mkdir(parents=True, exist_ok=True)
    log = folder / "check.log"
    if simulator == "verilator":
        status = run(["verilator", "--binary", "--timing", "-O1", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                      "--top-module", "sample_flop_tb", "-Mdir", str(folder / "obj"), str(MODEL_CHECK),
                      str(MODEL)], folder / "build.log")
        command = [str(folder / "obj" / "Vsample_flop_tb"), "+seed=1"]
    else:
        status = run(["iverilog", "-g2012", "-o", str(folder / "check.vvp"), "-s", "sample_flop_tb",
                      str(MODEL_CHECK), str(MODEL)], folder / "build.log")
        command = ["vvp", "-n", str(folder / "check.vvp"), "+seed=1"]
    if status != 0:
        sys.exit(f"mark_sweep: the model check does not build, see {folder / 'build.log'}")
    status = run(command, log)
    text = log.read_text()
    for line in text.splitlines():
        if line.startswith("check ") or line.startswith("info ") and "flop sample_flop_tb" not in line:
            print(f"model {line}")
    if status != 0 or not re.search(r"^\d+ passed, 0 failed", text, re.M):
        sys.exit("mark_sweep: the model check failed")


def build_testbench(build, simulator, variant, replace, tree, jobs):
    folder = build / f"{simulator}-{variant}"
    folder.mkdir(parents=True, exist_ok=True)
    files = file_list(folder, replace, tree)
    number = "1" if variant == "B" else "0"

    # The short PHY reset of the top-level cases (tb/run_tb.sh). An RTL tree from before the PHY
    # reset parameters gets none, so that the earlier design can still be swept.
    phy = {"PHY_RESET_CYCLES": 64, "PHY_WAIT_CYCLES": 512}
    has_phy = "PHY_RESET_CYCLES" in (tree / "rtl" / "dbf_top.sv").read_text()
    define = ["-DPHY_RESET_PARAMETERS"] if has_phy else []
    if simulator == "verilator":
        status = run(["verilator", "--binary", "--timing", "-O2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                      "-Wno-MULTIDRIVEN", "--top-module", "dbf_tb", f"-GVARIANT={number}", "-Mdir",
                      str(folder / "obj"), "-y", str(ROOT / "sim" / "ecp5"), "-f", str(files),
                      str(ROOT / "tb" / "dbf_tb.sv"), "-j", str(jobs)]
                     + [f"-G{name}={value}" for name, value in phy.items()] + define, folder / "build.log")
        binary = [str(folder / "obj" / "Vdbf_tb")]
    else:
        status = run(["iverilog", "-g2012", "-o", str(folder / "tb.vvp"), "-s", "dbf_tb",
                      "-P", f"dbf_tb.VARIANT={number}", "-y", str(ROOT / "sim" / "ecp5"), "-Y", ".v"]
                     + [arg for name, value in phy.items() for arg in ("-P", f"dbf_tb.{name}={value}")] + define
                     + ["-f", str(files), str(ROOT / "tb" / "dbf_tb.sv")], folder / "build.log")
        binary = ["vvp", "-n", str(folder / "tb.vvp")]
    if status != 0:
        sys.exit(f"mark_sweep: the testbench does not build, see {folder / 'build.log'}")
    return binary


def one_run(binary, case, phase, seed, logs, extra):
    if phase is None:
        log = logs / f"{case.name}-seed{seed}.log"
        run([*binary, f"+case={case}", f"+seed={seed}", *extra], log)
    else:
        log = logs / f"phase{phase:+07.3f}-seed{seed}.log"
        run([*binary, f"+case={case}", f"+seed={seed}", f"+link_phase_ns={phase:.3f}", *extra], log)
    text = log.read_text(errors="replace")
    result = RESULT.search(text)
    latency = LATENCY.search(text)
    flops = {m.group(1).split(".")[-1]: (m.group(2), float(m.group(5)), float(m.group(6)), int(m.group(7)))
             for m in FLOP.finditer(text)}
    return {
        "phase": phase, "seed": seed, "log": log,
        "passed": bool(result) and result.group(1) == "PASS",
        "latency": (float(latency.group(1)), float(latency.group(2))) if latency else None,
        "flops": flops,
    }


def same(first, second):
    return abs(first[0] - second[0]) < SAME_NS and abs(first[1] - second[1]) < SAME_NS


def judge(phases, runs, seeds, window, step_at):
    """Checks of the sweep, each a (name, ok, detail) line."""
    lines = []
    broken = [r for r in runs if not r["passed"] or r["latency"] is None]
    lines.append(("runs", not broken, f"{len(runs) - len(broken)} of {len(runs)} runs passed their case" +
                  "".join(f"; phase {r['phase']:.3f} seed {r['seed']} "
                          f"{'failed' if r['latency'] else 'gave no latency'} ({r['log'].name})"
                          for r in broken[:5])))
    # A failing run stops on $fatal, which skips the model's report
    passed = [r for r in runs if r["passed"]]
    modelled = sum(1 for r in passed if r["flops"])
    lines.append(("model in use", bool(passed) and modelled == len(passed),
                  f"{modelled} of {len(passed)} passing runs report their marker samplers through the model"))
    by_phase = {p: [r for r in runs if r["phase"] == p and r["latency"]] for p in phases}

    disagree = [p for p in phases if len(by_phase[p]) == len(seeds) and
                any(not same(r["latency"], by_phase[p][0]["latency"]) for r in by_phase[p])]
    agree = [p for p in phases if len(by_phase[p]) == len(seeds) and p not in disagree]

    # Latency plus link phase is constant on each side of the step
    level = {p: by_phase[p][0]["latency"][0] + p for p in agree}
    steps = [(a, b) for a, b in zip(agree, agree[1:]) if abs(level[b] - level[a]) > SIDE_NS]
    if steps:
        lines.append(("one step", len(steps) == 1 and
                      all(abs(abs(level[b] - level[a]) - SAMPLE_NS) < SIDE_NS for a, b in steps),
                      "; ".join(f"latency plus phase {level[a]:.1f} ns up to {a:.3f} ns, {level[b]:.1f} ns "
                                f"from {b:.3f} ns" for a, b in steps)))
    else:
        lines.append(("one step", False, "the latency has no step inside the sweep, so the sweep does not "
                      "cover the place where power-ups can disagree"))

    if disagree:
        low, high = min(disagree), max(disagree)
        text = (f"{len(disagree)} phases from {low:.3f} to {high:.3f} ns disagree, "
                f"span {high - low:.3f} ns against a window of {window:.3f} ns")
        lines.append(("disagreeing range", high - low <= window + 1e-6, text))
    else:
        lines.append(("disagreeing range", True, "every phase agrees on all power-ups"))

    # Where the range and the step lie, against the specified place
    if steps:
        before, after = steps[0]
        first = min(disagree) if disagree else after
        last = max(disagree) if disagree else before
        inside = (step_at[0] - 1e-6 <= first and last <= step_at[1] + 1e-6 and
                  not (after < step_at[0] - 1e-6 or before > step_at[1] + 1e-6))
        lines.append(("step position", inside,
                      f"step between {before:.3f} and {after:.3f} ns, disagreement "
                      f"{'from %.3f to %.3f ns' % (first, last) if disagree else 'none'}, "
                      f"specified {step_at[0]:.3f} to {step_at[1]:.3f} ns"))
    return lines, disagree, level


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", type=Path, default=ROOT / "tests" / "cases" / "a_mark_sweep")
    parser.add_argument("--step-at", type=float, nargs=2, default=STEP_AT_NS, metavar=("LOW", "HIGH"),
                        help="link phases in ns between which the specification places the step")
    parser.add_argument("--window", type=float, default=WINDOW_NS,
                        help="resolution window in ns that the specification gives")
    parser.add_argument("--first", type=float, help="first phase, default half a core period before the step")
    parser.add_argument("--span", type=float, default=CORE_PERIOD_NS)
    parser.add_argument("--step", type=float, default=0.1)
    parser.add_argument("--seeds", default="1,2,3")
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "tb" / "mark_sweep")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE",
                        help="use FILE in place of the RTL file of the same name")
    parser.add_argument("--rtl-tree", type=Path, default=ROOT,
                        help="folder with flow/files.f and rtl/ of another commit, such as one from git archive")
    parser.add_argument("--table", type=Path, help="write the phase table here")
    parser.add_argument("--drift", type=Path, default=ROOT / "tests" / "cases" / "a_mark_drift",
                        help="case run once per seed at its own phase with a new aperture on every edge")
    parser.add_argument("plusargs", nargs="*", help="more plusargs for every run")
    args = parser.parse_args()

    if args.step > 0.1 + 1e-9:
        sys.exit("mark_sweep: the phase step must be 100 ps or less")
    need("verilator" if args.simulator == "verilator" else "iverilog")
    case = args.case.resolve()
    text = (case / "case.txt").read_text() if (case / "case.txt").exists() else ""
    variant = re.search(r"^\s*variant\s*=\s*([AB])", text, re.M)
    if not variant:
        sys.exit(f"mark_sweep: {case}/case.txt not found or without a variant")
    seeds = [int(s) for s in args.seeds.split(",")]
    first = args.first if args.first is not None else (args.step_at[0] + args.step_at[1]) / 2 - args.span / 2
    count = int(math.ceil(args.span / args.step - 1e-9))
    phases = [round(first + k * args.step, 3) for k in range(count)]

    args.build.mkdir(parents=True, exist_ok=True)
    check_model(args.build, args.simulator)
    binary = build_testbench(args.build, args.simulator, variant.group(1), args.replace, args.rtl_tree.resolve(),
                             min(args.jobs, 2))
    logs = args.build / "log"
    shutil.rmtree(logs, ignore_errors=True)
    logs.mkdir()
    print(f"sweep {case.name}: {len(phases)} phases from {phases[0]:.3f} to {phases[-1]:.3f} ns in "
          f"{args.step:.3f} ns steps, seeds {args.seeds}, {args.simulator}, {args.jobs} jobs", flush=True)
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        runs = list(pool.map(lambda item: one_run(binary, case, item[0], item[1], logs, args.plusargs),
                             [(p, s) for p in phases for s in seeds]))

    lines, disagree, level = judge(phases, runs, seeds, args.window, args.step_at)

    # The drift case with every sample resolved afresh, so that markers in a window can alternate
    if args.drift:
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            drifts = list(pool.map(lambda seed: one_run(binary, args.drift.resolve(), None, seed, logs,
                                                        ["+sample_flop_each_edge", *args.plusargs]), seeds))
        crossed = ["seed %d: %s" % (r["seed"], ", ".join(f"{name} {flop[3]}" for name, flop in
                                                          sorted(r["flops"].items()) if flop[3]))
                   for r in drifts]
        lines.append(("drift case", all(r["passed"] for r in drifts),
                      f"{args.drift.name} passed on {sum(r['passed'] for r in drifts)} of {len(drifts)} seeds, "
                      f"changes inside the window: {'; '.join(crossed)}"))

    # Phase table, with where the toggle changed against the edge of each sampling flop
    table = ["| Link phase ns | " + " | ".join(f"Seed {s} ns" for s in seeds) +
             " | Agree | Toggle after the edge of each sampling flop ns |",
             "|---|" + "---|" * len(seeds) + "---|---|"]
    for p in phases:
        mine = [r for r in runs if r["phase"] == p]
        latencies = [f"{r['latency'][0]:.1f}" if r["latency"] else ("fail" if not r["passed"] else "none")
                     for r in mine]
        flops = mine[0]["flops"]
        toggle = ", ".join(f"{name} {low:.3f}" + (f" to {high:.3f}" if high - low > 0.001 else "")
                           for name, (_, low, high, _) in sorted(flops.items()))
        table.append(f"| {p:.3f} | " + " | ".join(latencies) +
                     f" | {'no' if p in disagree else 'yes'} | {toggle} |")
    if args.table:
        args.table.write_text("\n".join(table) + "\n")
    print("\n".join(table))

    if level:
        sides = sorted({round(v, 1) for v in level.values()})
        print(f"info latency plus link phase on the two sides: {', '.join(f'{v:.1f}' for v in sides)} ns")
    failed = 0
    for name, ok, detail in lines:
        failed += not ok
        print(f"check {name:<20} {'PASS' if ok else 'FAIL'}  {detail}")
    print(f"sweep {case.name}: {'PASS' if failed == 0 else 'FAIL'} ({len(lines) - failed} checks passed, "
          f"{failed} failed)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

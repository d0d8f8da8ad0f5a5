#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import result

parser = argparse.ArgumentParser()
parser.add_argument("--slice", default="build/voq_slice/final")
parser.add_argument("--top", default="build/voq_top/final")
parser.add_argument("--work", default="build/checks/flat")
parser.add_argument("--extra", default="", help="a Tcl file sourced after the constraints")
parser.add_argument("--insertion", type=float, default=595.0)
parser.add_argument("--skew", type=float, default=100.0)
parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "2")))
parser.add_argument("--timeout", type=int, default=3600)
parser.add_argument("--keys", default="flat_timing,insertion_skew")
parser.add_argument("--results", default="", help="folder for the result lines")
parser.add_argument("--alone", nargs=2, metavar=("MODULE", "NETLIST"),
                    help="a small netlist timed in shift alone, under the slice's shift constraints and without parasitics")
options = parser.parse_args()

keys = options.keys.split(",")


class CheckError(Exception):
    pass


def inputs(folder, design, corner):
    return {"netlist": os.path.join(folder, design + ".v"), "spef": os.path.join(folder, "%s.%s.spef" % (design, corner))}


# one sta session for each mode and corner, each with its own libraries
def session(mode, corner):
    prefix = os.path.join(options.work, "%s.%s" % (mode, corner))
    environment = dict(os.environ, MODE=mode, CORNER=corner, OUT=prefix, EXTRA=options.extra)
    if options.alone:
        module, netlist = options.alone
        if not os.path.isfile(netlist):
            raise CheckError("%s is missing" % netlist)
        environment.update(DESIGN="voq_slice", DESIGN_JSON="designs/voq_slice.json", TOP_MODULE=module,
                           SLICE_NETLIST="", TOP_NETLIST=netlist, SLICE_SPEF="", TOP_SPEF="")
    else:
        slice_files = inputs(options.slice, "voq_slice", corner)
        top_files = inputs(options.top, "voq_top", corner)
        for path in list(slice_files.values()) + list(top_files.values()):
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                raise CheckError("%s is missing or empty" % path)
        environment.update(DESIGN="voq_top", DESIGN_JSON="designs/voq_top.json", TOP_MODULE="voq_top",
                           SLICE_NETLIST=slice_files["netlist"], TOP_NETLIST=top_files["netlist"],
                           SLICE_SPEF=slice_files["spef"], TOP_SPEF=top_files["spef"])
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.tcl")
    command = ["sta", "-no_init", "-no_splash", "-threads", str(options.threads), "-exit", script]
    try:
        completed = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=options.timeout)
    except subprocess.TimeoutExpired:
        raise CheckError("sta in %s at %s ran past %d s" % (mode, corner, options.timeout))
    output = completed.stdout + completed.stderr
    with open(prefix + ".log", "w") as handle:
        handle.write(output)
    errors = [line for line in output.splitlines() if line.startswith("Error")]
    if completed.returncode != 0 or errors:
        raise CheckError("sta in %s at %s stopped: %s" % (mode, corner, errors[-1] if errors else "exit %d" % completed.returncode))
    figures = dict(re.findall(r"^FIGURE (\S+) (\S+)", output, re.M))
    for line in output.splitlines():
        if line.startswith(("FIGURE", "slices:", "insertion_late")):
            print("%s %s: %s" % (mode, corner, line))
    wanted = ["setup", "hold"] + (["sinks", "unreached", "insertion", "earliest"] if mode == "func" else ["untimed"])
    missing = [name for name in wanted if name not in figures]
    slices = "slices: 0" if options.alone else "slices: 8"
    if missing or slices not in output:
        raise CheckError("sta in %s at %s gave no %s" % (mode, corner, ", ".join(missing) or slices))
    try:
        return {name: float(figures[name]) for name in wanted}
    except ValueError:
        raise CheckError("sta in %s at %s gave an unreadable figure: %s" % (mode, corner, figures))


def record(key, figure, limit, passed):
    if key in keys:
        path = os.path.join(options.results, key + ".txt") if options.results else None
        result.record(key, figure, limit, passed, path)


def main():
    if shutil.which("sta") is None:
        raise CheckError("sta is not installed")
    if options.alone and keys != ["flat_timing"]:
        raise CheckError("a netlist alone gives flat_timing only")
    os.makedirs(options.work, exist_ok=True)
    sessions = {}
    for mode in ("func", "shift"):
        if mode == "shift" and "flat_timing" not in keys or mode == "func" and options.alone:
            continue
        for corner in ("slow", "fast"):
            sessions[(mode, corner)] = session(mode, corner)

    worst_setup = min(figures["setup"] for figures in sessions.values())
    worst_hold = min(figures["hold"] for figures in sessions.values())
    untimed = max(figures.get("untimed", 0) for figures in sessions.values())
    for (mode, corner), figures in sorted(sessions.items()):
        print("%s %s: setup WNS %.1f ps, hold WNS %.1f ps" % (mode, corner, figures["setup"], figures["hold"]))
    for corner in ("slow", "fast"):
        if ("shift", corner) in sessions:
            print("shift %s: %d scan inputs and scan outputs without a setup or a hold path (%s)" % (
                corner, sessions[("shift", corner)]["untimed"], os.path.join(options.work, "shift.%s.untimed.txt" % corner)))
    flat_passed = worst_setup >= 0 and worst_hold >= 0 and untimed == 0
    record("flat_timing", "%.1f/%d" % (min(worst_setup, worst_hold), untimed), "0/0", flat_passed)

    if options.alone:
        return flat_passed
    unreached = max(sessions[("func", corner)]["unreached"] for corner in ("slow", "fast"))
    insertion = max(sessions[("func", corner)]["insertion"] for corner in ("slow", "fast"))
    skew = max(sessions[("func", corner)]["insertion"] - sessions[("func", corner)]["earliest"] for corner in ("slow", "fast"))
    for corner in ("slow", "fast"):
        figures = sessions[("func", corner)]
        print("func %s: core_clk at %d sinks from %.1f to %.1f ps, %d sinks without an arrival" % (
            corner, figures["sinks"], figures["earliest"], figures["insertion"], figures["unreached"]))
    insertion_passed = insertion <= options.insertion and skew <= options.skew and unreached == 0
    record("insertion_skew", "%.1f/%.1f" % (insertion, skew), "%g/%g" % (options.insertion, options.skew), insertion_passed)
    return (flat_passed or "flat_timing" not in keys) and (insertion_passed or "insertion_skew" not in keys)


try:
    passed = main()
except Exception as error:
    print("flat timing could not run: %s" % error)
    for key in keys:
        record(key, "-", {"flat_timing": "0/0", "insertion_skew": "%g/%g" % (options.insertion, options.skew)}[key], False)
    sys.exit(1)
sys.exit(0 if passed else 1)

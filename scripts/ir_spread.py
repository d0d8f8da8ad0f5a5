#!/usr/bin/env python3
"""The top's static drop with each slice's current spread over its straps.

An own check that stands in for the sign-off drop check of the top, which
feeds each slice's whole current in at one column of nodes, at the centre
of the slice's M6 supply straps (signoff/pending, voq_top:ir). Here each
slice's power is drawn along every M6 strap of each supply net, in
segments of about half the top's M7 strap pitch, each segment carrying the
power of the slice's cells nearest to it: a cell's power goes to the strap
of the net whose band (halfway to the next strap of that net) holds it,
and is split over the segments by the overlap of its box, so that an SRAM
draws over its whole area. The power lists are those that the sign-off
command's power check writes at the top and at the slice (the typical
corner, 0.7 V). The solver is OpenROAD's, on the top's final database
(scripts/ir_spread.tcl). The figure is the worst drop of either net, at a
top cell or at a slice's strap, as a share of the supply; the limit is the
top's part of the drop budget (2% of 3%, the slice's own 1% judged by its
own sign-off run).
"""
import argparse
import bisect
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import result

parser = argparse.ArgumentParser()
parser.add_argument("--slice-odb", default="build/voq_slice/final.odb")
parser.add_argument("--slice-lef", default="build/voq_slice/abstract/voq_slice.lef")
parser.add_argument("--slice-run", default="build/signoff/voq_slice",
                    help="the slice's sign-off run: power/instances.tsv and report.json")
parser.add_argument("--top-odb", default="build/voq_top/final.odb")
parser.add_argument("--top-run", default="build/signoff/voq_top",
                    help="the top's sign-off run: power/instances.tsv")
parser.add_argument("--volts", type=float, default=0.7, help="the typical corner's supply")
parser.add_argument("--segment", type=float, default=5.4, help="strap segment length, um")
parser.add_argument("--scale", type=float, default=1.0, help="scales the slices' power (bad input)")
parser.add_argument("--limit", type=float, default=2.0)
parser.add_argument("--work", default="build/checks/ir_spread")
parser.add_argument("--timeout", type=int, default=3600)
parser.add_argument("--result")
options = parser.parse_args()
script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "ir_spread.tcl")


class CheckError(Exception):
    pass


def openroad(environment, log):
    try:
        completed = subprocess.run(["openroad", "-no_init", "-exit", script],
                                   env=dict(os.environ, **environment), capture_output=True,
                                   text=True, timeout=options.timeout)
    except subprocess.TimeoutExpired:
        raise CheckError("openroad ran past %d s" % options.timeout)
    with open(os.path.join(options.work, log), "w") as handle:
        handle.write(completed.stdout + completed.stderr)
    if completed.returncode != 0 or "SCRIPT FAILED" in completed.stdout:
        print((completed.stdout + completed.stderr)[-2000:])
        raise CheckError("openroad stopped (exit %d), log %s" % (completed.returncode, log))
    for line in completed.stdout.splitlines():
        if re.match(r"^\[ERROR|^Error", line):
            raise CheckError("openroad: %s" % line)
    return completed.stdout


def straps(path):
    """The M6 rectangles of the slice's VDD and VSS pins, by net."""
    found = {"VDD": [], "VSS": []}
    net = layer = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["PIN"]:
            net = words[1] if words[1] in found else None
        elif words[:1] == ["END"] and net and words[1:2] == [net]:
            net = None
        elif net and words[:1] == ["LAYER"]:
            layer = words[1]
        elif net and words[:1] == ["RECT"]:
            if layer != "M6":
                raise CheckError("%s: a %s pin shape on %s, where only M6 straps are read" % (path, net, layer))
            found[net].append(tuple(float(word) for word in words[1:5]))
    for net, rects in found.items():
        if len(rects) < 2:
            raise CheckError("%s: %d M6 straps of %s" % (path, len(rects), net))
        if any(rect[2] - rect[0] < rect[3] - rect[1] for rect in rects):
            raise CheckError("%s: a %s strap is not horizontal" % (path, net))
    return found


def powers(path):
    handle = open(path)
    header = handle.readline().rstrip("\n").split("\t")
    if header[0] != "instance" or header[-1] != "total_w":
        raise CheckError("%s does not start with instance ... total_w" % path)
    listed = {}
    for line in handle:
        fields = line.rstrip("\n").split("\t")
        listed[fields[0]] = float(fields[-1])
    return listed


def overlaps(low, high, edges):
    """Shares of [low, high] over the bins that edges (inner edges) part."""
    first = bisect.bisect_right(edges, low)
    last = bisect.bisect_right(edges, high)
    if first == last or high <= low:
        return [(first, 1.0)]
    shares = []
    for index in range(first, last + 1):
        start = low if index == first else edges[index - 1]
        end = high if index == last else edges[index]
        if end > start:
            shares.append((index, (end - start) / (high - low)))
    return shares


def main():
    os.makedirs(options.work, exist_ok=True)
    for path in (options.slice_odb, options.slice_lef, options.top_odb,
                 os.path.join(options.slice_run, "power", "instances.tsv"),
                 os.path.join(options.slice_run, "report.json"),
                 os.path.join(options.top_run, "power", "instances.tsv")):
        if not os.path.isfile(path):
            raise CheckError("%s is missing" % path)
    slice_power = powers(os.path.join(options.slice_run, "power", "instances.tsv"))
    figure = json.load(open(os.path.join(options.slice_run, "report.json")))["figures"]["power_mw"]
    total = sum(slice_power.values()) * 1e3
    if not 0.5 * figure < total <= figure * 1.001:
        raise CheckError("the slice's power list sums to %.3f mW, its run's figure is %.3f mW" % (total, figure))
    # the list's sum falls short of the run's figure (105.3 mW against
    # 119.3 mW in run BJ), and the top's drop check draws the figure: the
    # loads are scaled up to it
    scale = options.scale * figure / total
    print("ir_spread: the slice's power list sums to %.3f mW, its run's figure is %.3f mW; loads scaled by %.4f" % (
        total, figure, scale))

    boxes = {}
    for line in openroad({"IR_STEP": "slice", "IR_SLICE_ODB": options.slice_odb}, "slice.log").splitlines():
        if line.startswith("BOX "):
            name, *box = line.split()[1:]
            boxes[name.replace("\\", "")] = tuple(float(value) for value in box)
    missing = [name for name in slice_power if name not in boxes]
    if missing:
        raise CheckError("%d instances of the slice's power list are not in its database, %s first" % (len(missing), missing[0]))

    loads = []
    for net, rects in straps(options.slice_lef).items():
        rects.sort(key=lambda rect: rect[1] + rect[3])
        centres = [(rect[1] + rect[3]) / 2 for rect in rects]
        bands = [(low + high) / 2 for low, high in zip(centres, centres[1:])]
        x_low = min(rect[0] for rect in rects)
        x_high = max(rect[2] for rect in rects)
        count = max(1, round((x_high - x_low) / options.segment))
        width = (x_high - x_low) / count
        cuts = [x_low + width * index for index in range(1, count)]
        drawn = [[0.0] * count for _ in rects]
        for name, watts in slice_power.items():
            if watts == 0.0:
                continue
            xl, yl, xh, yh = boxes[name]
            for band, y_share in overlaps(yl, yh, bands):
                for segment, x_share in overlaps(xl, xh, cuts):
                    drawn[band][segment] += watts * y_share * x_share
        for rect, row in zip(rects, drawn):
            for segment, watts in enumerate(row):
                start = x_low + width * segment
                loads.append((net, max(rect[0], start), rect[1], min(rect[2], start + width), rect[3],
                              watts * scale))
        print("ir_spread: %s: %d straps of %d segments of %.3f um draw %.3f mW of each slice" % (
            net, len(rects), count, width, sum(map(sum, drawn)) * 1e3))
    loads_path = os.path.join(options.work, "loads.txt")
    with open(loads_path, "w") as handle:
        for net, xl, yl, xh, yh, watts in loads:
            handle.write("%s %.4f %.4f %.4f %.4f %.6e\n" % (net, xl, yl, xh, yh, watts))

    output = openroad({"IR_STEP": "top", "IR_TOP_ODB": options.top_odb, "IR_LOADS": loads_path,
                       "IR_TOP_POWER": os.path.join(options.top_run, "power", "instances.tsv"),
                       "IR_VOLTS": str(options.volts), "IR_OUT": options.work}, "top.log")
    for line in output.splitlines():
        if line.startswith("ir_spread:") or line.startswith("Percentage drop") or line.startswith("Worstcase"):
            print(line)
    drops = re.findall(r"^DROP (VDD|VSS) (cell|load) ([\d.eE+-]+) (.*)$", output, re.M)
    if sorted((net, kind) for net, kind, _, _ in drops) != [("VDD", "cell"), ("VDD", "load"), ("VSS", "cell"), ("VSS", "load")]:
        raise CheckError("openroad gave drops for %s, not for cells and loads of VDD and VSS" % drops)
    worst = None
    for net, kind, drop, where in drops:
        share = float(drop) / options.volts * 100
        print("%s: worst drop at a %s %.2f mV (%.3f%%) at %s" % (
            net, "top cell" if kind == "cell" else "slice strap", float(drop) * 1e3, share, where))
        if worst is None or share > worst:
            worst = share
    return "%.3f" % worst, worst <= options.limit


result.guarded("ir_spread", "%g" % options.limit, main, options.result)

import os
import re
import sys

import klayout.db as db

design = os.environ["DESIGN"]
top = os.environ.get("TOP", design)
build = f"build/{design}"
kit = os.path.abspath("build/kit")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7")

# The kit ships no layout of its fakeram and fakeregfile macros, so their
# cells stay empty in the GDS and are judged as black boxes.
allow_empty = re.compile(r"fake(ram|regfile).*")
sram_masters = ["fakeregfile_64x64", "fakeregfile_128x64", "fakeram7_256x34", "fakeram7_64x256"]

# LEF paths are absolute, because the reader would take them from the DEF's folder
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout/asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [f"{kit}/lef/tech.lef"] + [f"{kit}/lef/cells_{vt}.lef" for vt in ("L", "R", "SL")] + [
    f"{kit}/macros/{master}.lef" for master in sram_masters
]
if design == "voq_top":
    options.lefdef_config.lef_files.append(os.path.abspath("build/voq_slice/abstract/voq_slice.lef"))


# The router ends some wires with a step of a few nm and no extension, as in
# "( 50730 * ) ( 50733 * 0 )", and starts some the same way, as in
# "( 703377 193365 0 ) ( 703380 * ) ( 705105 * )". The DEF reader takes that
# extension for the whole path and cuts off the other end, which the
# database extends by half its width (15 M2 ends in run BE's slice, 5 in run
# AH's top, one of them at a start). A step that ends within the narrowest
# half width (9 nm on M1 to M3) of a segment on the same layer adds no metal
# there, since the database extends that segment by half its width, so it
# is left out of the DEF that the reader sees. A via at the point where
# that segment starts does not change its layer.
point = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+(-?\d+))?\s*\)")


def coordinates(points):
    x = y = None
    found = []
    for match in points:
        x = x if match.group(1) == "*" else int(match.group(1))
        y = y if match.group(2) == "*" else int(match.group(2))
        found.append((x, y))
    return found


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def trim_end_steps(path):
    points = list(point.finditer(path))
    if len(points) < 3 or points[-1].group(3) is None:
        return path, 0
    last, previous = points[-1], points[-2]
    if path[previous.end():last.start()].strip():
        return path, 0
    where = coordinates(points)
    step = distance(where[-2], where[-1])
    if step == 0 or distance(where[-3], where[-2]) == 0 or step + int(last.group(3)) > 9:
        return path, 0
    return path[:previous.end()] + path[last.end():], 1


def trim_start_steps(path):
    points = list(point.finditer(path))
    if len(points) < 3 or points[0].group(3) is None or points[1].group(3) is not None:
        return path, 0
    first, second, third = points[0], points[1], points[2]
    if path[first.end():second.start()].strip() or path[second.end():third.start()].strip():
        return path, 0
    where = coordinates(points)
    step = distance(where[0], where[1])
    if step == 0 or distance(where[1], where[2]) == 0 or step + int(first.group(3)) > 9:
        return path, 0
    x, y = where[1]
    return path[:first.start()] + f"( {x} {y} )" + path[second.end():], 1


# A path of its own as short as "( 132810 91917 ) ( 132813 * 0 )" comes out
# of the reader with no metal (2 M2 ends in run BE), so it is written as the
# rectangle that the database holds.
tech = open(f"{kit}/lef/tech.lef").read()
half_widths = {}
for layer, body in re.findall(r"\bLAYER (\S+)\s*\n(.*?)\bEND \1", tech, flags=re.S):
    width = re.search(r"^\s*WIDTH ([\d.]+) ;", body, flags=re.M)
    if re.search(r"TYPE ROUTING", body) and width:
        half_widths[layer] = round(float(width.group(1)) * 1000) // 2
short_path = re.compile(r"^(\s*)(\w+)\s*(\([^()]*\))\s*(\([^()]*\))(\s*)$")


def short_path_as_rect(path):
    found = short_path.match(path)
    if not found or found.group(2) not in half_widths:
        return path, 0
    half = half_widths[found.group(2)]
    first, second = point.match(found.group(3)), point.match(found.group(4))
    if not first or not second or "*" in first.group(1, 2):
        return path, 0
    x1, y1 = int(first.group(1)), int(first.group(2))
    x2 = x1 if second.group(1) == "*" else int(second.group(1))
    y2 = y1 if second.group(2) == "*" else int(second.group(2))
    begin = half if first.group(3) is None else int(first.group(3))
    end = half if second.group(3) is None else int(second.group(3))
    length = abs(x2 - x1) + abs(y2 - y1)
    if first.group(3) is None and second.group(3) is None:
        return path, 0
    if length == 0 or length >= half or (x1 != x2 and y1 != y2):
        return path, 0
    if x1 != x2:
        low, high = (x1 - begin, x2 + end) if x2 > x1 else (x2 - end, x1 + begin)
        box = (low - x1, -half, high - x1, half)
    else:
        low, high = (y1 - begin, y2 + end) if y2 > y1 else (y2 - end, y1 + begin)
        box = (-half, low - y1, half, high - y1)
    rect = f"{found.group(1)}{found.group(2)} ( {x1} {y1} ) RECT ( {box[0]} {box[1]} {box[2]} {box[3]} ){found.group(5)}"
    return rect, 1


text = open(f"{build}/final/{top}.def").read()
nets_start = text.index("\nNETS ")
nets_end = text.index("\nEND NETS", nets_start)
pieces = re.split(r"(\+ ROUTED|\bNEW\b|;)", text[nets_start:nets_end])
trimmed = 0
rects = 0
for index in range(0, len(pieces), 2):
    pieces[index], count = trim_end_steps(pieces[index])
    trimmed += count
    pieces[index], count = trim_start_steps(pieces[index])
    trimmed += count
    pieces[index], count = short_path_as_rect(pieces[index])
    rects += count
print(f"gds: {trimmed} wire ends of a few nm left out of the reader's DEF, {rects} short paths written as rectangles")
if not half_widths:
    sys.exit("gds: no routing layer width in the technology LEF")
reader_def = f"{build}/final/{top}.reader.def"
with open(reader_def, "w") as handle:
    handle.write(text[:nets_start] + "".join(pieces) + text[nets_end:])

layout = db.Layout()
layout.read(reader_def, options)
top_index = layout.cell(top).cell_index()

# Cell views from the DEF reader give way to the cells' own layout. A master
# that no LEF named comes out of the reader as an empty cell and is caught below.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
gds_files = [f"{kit}/gds/cells_{vt}.gds" for vt in ("L", "R", "SL")]
if design == "voq_top":
    gds_files.append("build/voq_slice/final/voq_slice.gds")
for path in gds_files:
    layout.read(path)

merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if allow_empty.match(cell.name):
            print(f"gds: {cell.name} has no layout in the kit and stays empty")
        else:
            print(f"gds: {cell.name} has no layout")
            errors += 1
if errors:
    sys.exit(f"gds: {errors} faults, no GDS written")

# written without timestamps, so that the same layout gives the same file
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
merged.write(f"{build}/final/{top}.gds", save)
print(f"gds: {build}/final/{top}.gds written")

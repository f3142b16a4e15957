# -----------------------------------------------------------------------------
# nested_markers.py : place the top's drc markers against nested black boxes
# -----------------------------------------------------------------------------
#
# usage: nested_markers.py GDS LEF MARKERS RULE...
#
# At the top, the sign-off deck draws the LEF pins of the top's own black boxes
# but not of those inside a hardened block's layout. The block's vias onto such
# a macro's M4 supply bars then stand alone. This check fails unless every
# marker of the named rules lies within a nested black box.

import sys

import klayout.db as db

REACH_UM = 0.06


def fail(message):
    print(f"FAIL {message}")
    print("NESTED FAIL")
    sys.exit(1)


if len(sys.argv) < 5:
    fail("usage: nested_markers.py GDS LEF MARKERS RULE...")
gds_path, lef_path, marker_path = sys.argv[1:4]
rules = set(sys.argv[4:])

# ------------------------------------------------------------------
# Black box outline
# ------------------------------------------------------------------
black_box = None
size = None
try:
    for line in open(lef_path):
        fields = line.replace(";", " ").split()
        if fields[:1] == ["MACRO"] and black_box is None:
            black_box = fields[1]
        elif fields[:1] == ["SIZE"] and size is None:
            size = (float(fields[1]), float(fields[3]))
except (OSError, IndexError, ValueError) as error:
    fail(f"cannot read the outline in {lef_path}: {error}")
if black_box is None or size is None:
    fail(f"{lef_path} gives no MACRO with a SIZE")

# ------------------------------------------------------------------
# Nested black boxes
# ------------------------------------------------------------------
layout = db.Layout()
try:
    layout.read(gds_path)
except RuntimeError as error:
    fail(f"cannot read {gds_path}: {error}")
top = layout.top_cell()
cell = layout.cell(black_box)
if cell is None:
    fail(f"{gds_path} holds no cell {black_box}")
if not cell.bbox().empty():
    fail(f"{black_box} has layout in {gds_path}, so it is no black box")

boxes = []
walk = top.begin_instances_rec()
while not walk.at_end():
    if walk.inst_cell().name == black_box:
        placement = walk.trans() * walk.inst_trans()
        box = db.Box(0, 0, round(size[0] / layout.dbu), round(size[1] / layout.dbu))
        boxes.append(box.transformed(placement).to_dtype(layout.dbu))
    walk.next()
if not boxes:
    fail(f"no instance of {black_box} below {top.name}")
print(f"{len(boxes)} instances of {black_box} below {top.name}")

# ------------------------------------------------------------------
# Markers
# ------------------------------------------------------------------
try:
    lines = open(marker_path).read().splitlines()
except OSError as error:
    fail(f"cannot read {marker_path}: {error}")

counts = {rule: [0, 0] for rule in sorted(rules)}
outside = []
for number, line in enumerate(lines, 1):
    fields = line.split()
    if len(fields) != 5:
        fail(f"{marker_path}:{number} unparsed: {line}")
    rule = fields[0]
    try:
        left, bottom, right, top_edge = map(float, fields[1:])
    except ValueError:
        fail(f"{marker_path}:{number} unparsed: {line}")
    if rule not in rules:
        continue
    marker = db.DBox(left, bottom, right, top_edge)
    near = any(marker.inside(box.enlarged(REACH_UM, REACH_UM)) for box in boxes)
    counts[rule][0 if near else 1] += 1
    if not near:
        outside.append(line)

print(f"{'rule':<12} {'on a box':>10} {'elsewhere':>10}")
for rule, (near, far) in counts.items():
    print(f"{rule:<12} {near:>10} {far:>10}")
for line in outside[:5]:
    print(f"  elsewhere: {line}")
if outside:
    fail(f"{len(outside)} markers lie away from every {black_box}")
if not sum(near for near, far in counts.values()):
    print(f"no marker of {' '.join(sorted(rules))} in {marker_path}")
print("NESTED PASS")

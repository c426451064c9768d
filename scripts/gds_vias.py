# Run by klayout -zz with -rd def_file=DEF -rd gds=GDS -rd tech=LYT. Fails
# when the GDS holds fewer cuts on a via layer than the DEF places there, as
# happens when KLayout streams without the technology LEF.
import re
import sys

import pya

with open(tech) as handle:
    layer_map = dict(re.findall(r"'(V\d) : (\d+/\d+)'", handle.read()))

# cuts of each via the DEF defines, then of every via that its nets place
arrays = {}
placed = {}
section = None
with open(def_file) as handle:
    for line in handle:
        words = line.split()
        if words and words[0] in ("VIAS", "NETS", "SPECIALNETS"):
            section = words[0]
        elif words and words[0] == "END":
            section = None
        elif section == "VIAS" and words and words[0] == "-":
            rule = re.search(r"LAYERS \S+ (V\d) .*ROWCOL (\d+) (\d+)", line)
            if rule:
                arrays[words[1]] = (rule.group(1), int(rule.group(2)) * int(rule.group(3)))
            else:
                rectangles = re.findall(r"RECT (V\d) ", line)
                arrays[words[1]] = (rectangles[0], len(rectangles))
        elif section in ("NETS", "SPECIALNETS"):
            for name in re.findall(r"(?:^\s*|\)\s+)(\w+)", line):
                if name in arrays:
                    layer, cuts = arrays[name]
                elif re.fullmatch(r"VIA\d\d", name):
                    layer, cuts = "V" + name[3], 1
                else:
                    continue
                placed[layer] = placed.get(layer, 0) + cuts

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
failures = 0

# only the routing's own cuts, not those inside the kit's cells
cells = [cell.cell_index() for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA")]
for cut in sorted(placed):
    layer, datatype = (int(number) for number in layer_map[cut].split("/"))
    index = layout.find_layer(layer, datatype)
    found = 0
    if index is not None:
        shapes = top.begin_shapes_rec(index)
        shapes.unselect_cells(cells)
        while not shapes.at_end():
            found += 1
            shapes.next()
    verdict = "pass" if found >= placed[cut] else "FAIL"
    if verdict == "FAIL":
        failures += 1
    print(f"{verdict:5} {cut}: {found} cuts in the GDS, {placed[cut]} placed in the DEF")
if not placed:
    print("FAIL  the DEF places no vias")
    failures += 1
sys.exit(1 if failures else 0)

# Cell abstracts with their inner contacts
#
# Run-time copy of the standard-cell LEF in which each cell's OBS also holds every mcon of its
# layout that the abstract leaves out. The scan flip-flops with a reset or set draw one more
# contact on that pin than their abstract shows, and the router's own via on the pin then
# overlapped it, which the kit's rule ct.1_b takes for one contact 0.30 um long.
import re
import sys

import klayout.db as db

source_lef, gds_file, output_lef = sys.argv[1:4]
layout = db.Layout()
layout.read(gds_file)
contact = layout.layer(67, 44)
text = open(source_lef).read()

# Contacts of the layout away from the supply rails, missing from the abstract
def missing_contacts(name, body):
    cell = layout.cell(name)
    if cell is None:
        return []
    known = set()
    for block in re.finditer(r"LAYER mcon ;\s*((?:\s*RECT[^;]*;)+)", body):
        for rect in re.finditer(r"RECT\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)", block.group(1)):
            known.add(tuple(round(float(value), 3) for value in rect.groups()))
    missing = []
    for found in cell.begin_shapes_rec(contact):
        box = found.shape().bbox().transformed(found.trans())
        rect = tuple(round(value * layout.dbu, 3) for value in (box.left, box.bottom, box.right, box.top))
        if 0.2 < rect[1] < 2.5 and rect not in known:
            missing.append(rect)
    return sorted(set(missing))

# Add them to each cell's obstructions
added = 0
def add_obstructions(match):
    global added
    name, body = match.group(1), match.group(2)
    missing = missing_contacts(name, body)
    if not missing:
        return match.group(0)
    lines = "    LAYER mcon ;\n" + "".join("      RECT %.3f %.3f %.3f %.3f ;\n" % rect for rect in missing)
    added += len(missing)
    print("%s: %d contacts added" % (name, len(missing)))
    if re.search(r"^  OBS\n", body, re.M):
        body = re.sub(r"(^  OBS\n(?:.*\n)*?)(^  END\n)", lambda part: part.group(1) + lines + part.group(2), body,
                      count=1, flags=re.M)
    else:
        body = body + "  OBS\n" + lines + "  END\n"
    return "MACRO %s\n%sEND %s" % (name, body, name)

result = re.sub(r"^MACRO (\S+)\n(.*?)^END \1", add_obstructions, text, flags=re.S | re.M)
if added == 0:
    sys.exit("no contact was missing from %s, so the copy would equal it" % source_lef)
open(output_lef, "w").write(result)
print("%d contacts added to %s" % (added, output_lef))

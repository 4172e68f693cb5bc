# klayout -zz -r merge_gds.py -rd design=IN.def -rd out=OUT.gds -rd tech=TECH.lyt
#   -rd lefs="A.lef B.lef" -rd cells="A.gds B.gds" -rd empty=REGEX
import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(design, options)

# CELL LAYOUTS
# A cell read from LEF holds only its pins and outline. Its drawn layout
# takes the place of that content.
filled = set()
for path in cells.split():
    library = pya.Layout()
    library.read(path)
    for source in library.each_cell():
        target = layout.cell(source.name)
        if target is None or source.name in filled:
            continue
        target.clear()
        target.copy_tree(source)
        filled.add(source.name)

# Every placed master must have a layout, except those that the kit ships
# as abstracts only.
with open(design) as stream:
    text = stream.read()
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
masters = set(re.findall(r"^\s*-\s+\S+\s+(\S+)", components, re.M))
missing = sorted(name for name in masters if name not in filled and not re.match(empty, name))
if missing:
    print("no layout for " + " ".join(missing))
    sys.exit(1)

# ABSTRACT-ONLY MACROS
# An abstract's pins are not its drawn metal. The fakeram LEFs put each M4
# supply strap 24 nm from the signal pins beside it, which reads as a spacing
# fault in the GDS, so these cells are streamed empty as black boxes.
abstracts = sorted(name for name in masters if name not in filled)
for name in abstracts:
    layout.cell(name).clear()

layout.write(out)
print("wrote %s, %d masters placed, %d cell layouts merged, %d left empty: %s"
      % (out, len(masters), len(filled), len(abstracts), " ".join(abstracts)))

# Block GDS merge

import fnmatch
import os
import re

import pya


# KLayout ignores sys.exit, so a failure must raise to end with a nonzero status
def fail(message):
    raise RuntimeError(f"gds: {message}")


platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
flavours = ("L", "R", "SL")
tech_lef = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
cell_lefs = [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in flavours]
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds") for flavour in flavours]
block_lefs = macro_lefs.split()
block_gds = macro_gds.split()
empty_allowed = allow_empty.split()

# Read the routed DEF with every LEF named by its full path
# The layer map's own LEF paths count from the DEF's folder, and a DEF read without them
# loses its vias with only a warning.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [tech_lef] + cell_lefs + block_lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.instance_property_name = "def_name"
print(f"gds: reading {def_file}", flush=True)
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    fail(f"{def_file} has no cell {design}")

# Place each hardened block and SRAM as its DEF component says
# The reader put the tiles mirrored in FS at their placement point without moving them up by
# their height, so their layout lay below the die.
orientations = {"N": pya.Trans.R0, "W": pya.Trans.R90, "S": pya.Trans.R180, "E": pya.Trans.R270,
                "FN": pya.Trans.M90, "FS": pya.Trans.M0, "FW": pya.Trans.M45, "FE": pya.Trans.M135}
sizes = {}
for path in block_lefs:
    for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.S):
        sizes[name] = (float(width), float(height))
def_text = open(def_file).read()
def_units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", def_text)
die_box = pya.DBox(*(int(value) / def_units for value in die.groups()))
components = {}
pattern = r"^\s*- (\S+) (\S+)\s*\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)"
for name, master, x, y, orient in re.findall(pattern, def_text, re.M):
    if master in sizes:
        components[name.replace("\\", "")] = (master, int(x) / def_units, int(y) / def_units, orient)
placed = 0
for inst in top.each_inst():
    name = inst.property("def_name")
    if name is None or str(name).replace("\\", "") not in components:
        continue
    master, x, y, orient = components[str(name).replace("\\", "")]
    width, height = sizes[master]
    rotation = pya.DTrans(orientations[orient], 0.0, 0.0)
    corner = (rotation * pya.DBox(0, 0, width, height)).p1
    inst.dcplx_trans = pya.DCplxTrans(pya.DTrans(orientations[orient], x - corner.x, y - corner.y))
    box = inst.dcplx_trans * pya.DBox(0, 0, width, height)
    if not die_box.contains(box.p1) or not die_box.contains(box.p2):
        fail(f"{name} ({master}) at {box} lies outside the die {die_box}")
    placed += 1
if placed != len(components):
    fail(f"placed {placed} of the {len(components)} blocks and SRAMs of the DEF")
print(f"gds: {placed} blocks and SRAMs placed from the DEF's components", flush=True)

# Empty the LEF views of cells and macros, keeping the vias
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

# Fill them from the kit's layouts
for path in cell_gds:
    print(f"gds: reading {path}", flush=True)
    layout.read(path)

# Read the tile's layout over them
# The tile's GDS holds the kit cells too. Overwriting, not adding, keeps their shapes single.
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in block_gds:
    print(f"gds: reading {path}", flush=True)
    layout.read(path, block_options)

# Copy the block's own tree, leaving out unused library cells
merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(design)
merged_top.copy_tree(top)

# Refuse cells without a layout, other than the models named as empty, and a routing without vias
empty = sorted(cell.name for cell in merged.each_cell() if cell.is_empty())
kept_empty = [name for name in empty if any(fnmatch.fnmatch(name, pattern) for pattern in empty_allowed)]
missing = [name for name in empty if name not in kept_empty]
if missing:
    fail(f"{len(missing)} cells have no layout: {' '.join(missing[:20])}")
if kept_empty:
    print(f"gds: left empty as allowed: {' '.join(kept_empty)}", flush=True)
vias = sum(1 for cell in merged.each_cell() if cell.name.startswith("VIA"))
if vias == 0:
    fail("the routing has no vias, so the LEF paths are wrong")
instances = sum(1 for _ in merged_top.each_inst())
print(f"gds: {design} with {instances} instances of {merged.cells() - 1} cells, {vias} of them vias", flush=True)

merged.write(gds_file)
print(f"gds: wrote {gds_file}", flush=True)

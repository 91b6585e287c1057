#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds.py : routed DEF merged with the kit's cell layouts
# ----------------------------------------------------------------------------

import argparse
import collections
import os
import re
import sys

import klayout.db as db


def fail(message):
    sys.exit(f"GDS FAIL: {message}")


# A via in the routing follows a point, with a mask number and an array
# size around it where the writer gave them.
VIA_AFTER_POINT = re.compile(r"\)\s+(?:MASK\s+\d+\s+)?([^\s(;+]+)(?:\s+DO\s+(\d+)\s+BY\s+(\d+))?")
ROUTING_WORDS = {"NEW", "RECT", "VIRTUAL", "MASK"}


def def_counts(path):
    """Components by master, and vias by name in the routing, as the DEF gives them."""
    masters, vias = collections.Counter(), collections.Counter()
    section = None
    with open(path) as text:
        for line in text:
            words = line.split(None, 3)
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                masters[words[2]] += 1
            elif section in ("NETS", "SPECIALNETS"):
                for via in VIA_AFTER_POINT.finditer(line):
                    name, columns, rows = via.groups()
                    if name not in ROUTING_WORDS:
                        vias[name] += int(columns) * int(rows) if columns else 1
    return masters, vias


def members(instance):
    return instance.na * instance.nb if instance.is_regular_array() else 1


def instance_counts(layout, top):
    """Instances of each cell in the top cell, arrays counted by their members."""
    counts = collections.Counter()
    for instance in layout.cell(top).each_inst():
        counts[instance.cell.name] += members(instance)
    return counts


def shape_counts(layout, top):
    """Shapes of each GDS layer over the whole hierarchy, and those of the top cell alone."""
    placements = collections.Counter({top: 1})
    for index in layout.each_cell_top_down():
        for instance in layout.cell(index).each_inst():
            placements[instance.cell_index] += placements[index] * members(instance)
    counts = {}
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        total = sum(placements[cell.cell_index()] * cell.shapes(layer).size() for cell in layout.each_cell())
        if total:
            counts[(info.layer, info.datatype)] = (total, layout.cell(top).shapes(layer).size())
    return counts


arguments = argparse.ArgumentParser(description="Merge a routed DEF with the cells' GDS.")
arguments.add_argument("--def", dest="def_file", required=True)
arguments.add_argument("--top", required=True)
arguments.add_argument("--tech", required=True, help="KLayout technology file of the kit")
arguments.add_argument("--lef", action="append", default=[], help="technology LEF first")
arguments.add_argument("--gds", action="append", default=[])
arguments.add_argument("--black-box", default="", help="regular expression of masters left without layout")
arguments.add_argument("--output", required=True)
options = arguments.parse_args()

for path in [options.def_file, options.tech, *options.lef, *options.gds]:
    if not os.path.isfile(path):
        fail(f"{path} does not exist")

# ----------------------------------------------------------------------------
# Reader settings
# ----------------------------------------------------------------------------
technology = db.Technology()
technology.load(options.tech)
load_options = technology.load_layout_options
reader = load_options.lefdef_config

# The kit's .lyt names its LEF relative to the DEF's folder, and a DEF in
# another folder then loses its vias with only a warning. Every LEF is named
# here by its full path, and no other LEF beside the DEF is read.
reader.lef_files = [os.path.abspath(path) for path in options.lef]
reader.read_lef_with_def = False

# The LEF gives only sizes and origins, and every cell is left as a ghost for
# its GDS to fill. Regions and placement blockages are not masks.
reader.macro_resolution_mode = 2
reader.produce_regions = False
reader.produce_placement_blockages = False
via_prefix = reader.via_cellname_prefix
load_options.lefdef_config = reader
load_options.cell_conflict_resolution = db.LoadLayoutOptions.RenameCell

# ----------------------------------------------------------------------------
# Layout and cells
# ----------------------------------------------------------------------------
layout = db.Layout()
layout.read(options.def_file, load_options)
if not layout.has_cell(options.top):
    fail(f"{options.def_file} has no design {options.top}")
top = layout.cell(options.top).cell_index()

for path in options.gds:
    layout.read(path, load_options)

for cell in list(layout.top_cells()):
    if cell.cell_index() != top:
        layout.prune_cell(cell.cell_index(), -1)

# ----------------------------------------------------------------------------
# Cells without layout
# ----------------------------------------------------------------------------
black_box = re.compile(options.black_box) if options.black_box else None
black_boxes, missing = [], []
for index in layout.cell(top).called_cells():
    cell = layout.cell(index)
    if not (cell.is_ghost_cell() or cell.is_empty()):
        continue
    if black_box and black_box.fullmatch(cell.name):
        cell.ghost_cell = False
        black_boxes.append(cell.name)
    else:
        missing.append(cell.name)
if missing:
    fail(f"{len(missing)} cells have no layout: {' '.join(sorted(missing))}")

# ----------------------------------------------------------------------------
# Cells and vias against the DEF
# ----------------------------------------------------------------------------
masters, vias = def_counts(options.def_file)
placed = instance_counts(layout, top)
drawn_vias = collections.Counter({name[len(via_prefix):]: count for name, count in placed.items()
                                  if name.startswith(via_prefix)})
drawn_cells = collections.Counter({name: count for name, count in placed.items()
                                   if not name.startswith(via_prefix)})

lost_cells = masters - drawn_cells
if lost_cells or drawn_cells - masters:
    fail(f"cells differ from the DEF, missing {sum(lost_cells.values())}: "
         + " ".join(f"{name} ({count})" for name, count in sorted(lost_cells.items())[:20]))
lost_vias = vias - drawn_vias
if lost_vias or drawn_vias - vias:
    fail(f"vias differ from the DEF, missing {sum(lost_vias.values())}: "
         + " ".join(f"{name} ({count})" for name, count in sorted(lost_vias.items())[:20]))

# ----------------------------------------------------------------------------
# Write and read back
# ----------------------------------------------------------------------------
save_options = technology.save_layout_options
save_options.format = "GDS2"
save_options.write_context_info = False
partial = options.output + ".partial"
layout.write(partial, save_options)

written = db.Layout()
written.read(partial)
if len(written.top_cells()) != 1 or written.top_cell().name != options.top:
    fail(f"{partial} has top cells {' '.join(cell.name for cell in written.top_cells())}")
shapes = shape_counts(layout, top)
if instance_counts(written, written.top_cell().cell_index()) != placed:
    fail(f"{partial} read back with other instances than were written")
if shape_counts(written, written.top_cell().cell_index()) != shapes:
    fail(f"{partial} read back with other shapes than were written")
os.replace(partial, options.output)

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
print(f"gds: {options.output}")
print(f"  cells       {sum(drawn_cells.values()):>10}  of {len(drawn_cells)} masters")
for name in sorted(set(black_boxes)):
    print(f"  black box   {drawn_cells[name]:>10}  {name}")
print(f"  vias        {sum(drawn_vias.values()):>10}  of {len(drawn_vias)} kinds")
names = {(info.layer, info.datatype): info.name for info in map(layout.get_info, layout.layer_indexes())}
print(f"  {'layer':<16}{'shapes':>10}{'in top':>10}")
for key, (total, own) in sorted(shapes.items()):
    if names.get(key):
        print(f"  {names[key] + f' {key[0]}/{key[1]}':<16}{total:>10}{own:>10}")
others = [total for key, (total, _) in shapes.items() if not names.get(key)]
print(f"  {'cell layers':<16}{sum(others):>10}{'':>10}  on {len(others)} more layers")
print(f"  {'all layers':<16}{sum(total for total, _ in shapes.values()):>10}"
      f"{sum(own for _, own in shapes.values()):>10}")

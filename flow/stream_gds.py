# GDS of a level from its DEF, with the cells' own layouts as instances
#
# Inputs (klayout -rd): def_file, out_file, tech_file, lef_files, gds_files (cell libraries),
# partition_gds (hardened partitions, optional) and allow_empty (a pattern of cells that may stay
# empty).
#
# Every cell name in the result stands for one layout. A library's cells fill the DEF's references
# by name. A partition's top cell fills its abstract, and its other cells (the vias of its own DEF
# above all) keep layouts of their own under the partition's name as a prefix, since the top's DEF
# may define a via of the same name with other geometry. A library cell that a partition holds is
# kept under its name only if its layout is the library's. Any other name met twice with two
# different layouts stops the merge with an error.
import hashlib
import os
import re
import sys
import tempfile

import pya


def words(name):
    return globals().get(name, "").split()


def signature(layout, cell):
    """A digest of a cell's own shapes per layer and of its instances (by child name), in micrometres,
    since the layouts compared may have different database units."""
    digest = hashlib.sha256()
    def number(index):
        info = layout.get_info(index)
        return (info.layer, info.datatype)

    for layer in sorted(layout.layer_indexes(), key=number):
        shapes = sorted(str(shape.dtext if shape.is_text() else shape.dpolygon) for shape in cell.shapes(layer).each())
        if shapes:
            digest.update(str(number(layer)).encode())
            for shape in shapes:
                digest.update(shape.encode())
    instances = sorted(f"{layout.cell(inst.cell_index).name} {inst.dcell_inst}" for inst in cell.each_inst())
    for inst in instances:
        digest.update(inst.encode())
    return digest.hexdigest()


def defined_cells(layout):
    """Cells with a layout of their own (not references awaiting one)."""
    return {cell.name: cell for cell in layout.each_cell() if not cell.is_ghost_cell()}


def conflicts(target, source):
    """Names that both layouts define, with different layouts."""
    have = defined_cells(target)
    found = []
    for cell in source.each_cell():
        if cell.is_ghost_cell() or cell.name not in have:
            continue
        if signature(target, have[cell.name]) != signature(source, cell):
            found.append(cell.name)
    return sorted(found)


technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = words("lef_files")
config.read_lef_with_def = False
# Cells come from their layouts by name, never from LEF geometry, so they stay instances.
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
library_cells = {}
errors = []


def read_checked(label, path, source):
    # A file in another database unit would be read unscaled into this layout.
    if abs(source.dbu - layout.dbu) > 1e-12:
        errors.append(f"error: {os.path.basename(label)}: database unit {source.dbu} um, the layout's is {layout.dbu} um")
        return False
    clash = conflicts(layout, source)
    if clash:
        errors.append(f"error: {os.path.basename(label)}: {len(clash)} cells share a name with a different layout "
                      f"already in {top.name}: {' '.join(clash[:12])}")
        return False
    layout.read(path, merge)
    return True


for gds in words("gds_files"):
    source = pya.Layout()
    source.read(gds)
    for cell in source.each_cell():
        library_cells[cell.name] = signature(source, cell)
    read_checked(gds, gds, source)

with tempfile.TemporaryDirectory() as scratch:
    for gds in words("partition_gds"):
        source = pya.Layout()
        source.read(gds)
        tops = source.top_cells()
        if len(tops) != 1:
            errors.append(f"error: {gds}: {len(tops)} top cells, a partition has one")
            continue
        partition = tops[0]
        renamed = 0
        for cell in list(source.each_cell()):
            if cell.cell_index() == partition.cell_index():
                continue
            if library_cells.get(cell.name) == signature(source, cell):
                continue
            source.rename_cell(cell.cell_index(), f"{partition.name}_{cell.name}")
            renamed += 1
        private = os.path.join(scratch, os.path.basename(gds))
        source.write(private)
        if read_checked(gds, private, source):
            print(f"{os.path.basename(gds)}: partition {partition.name}, {renamed} cells of its own renamed "
                  f"with the prefix {partition.name}_")
        os.remove(private)

if errors:
    print("\n".join(errors))
    sys.exit(1)

# Library cells that the design does not use
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# A cell without a layout stops the merge, except the views that have none (the register file).
allowed = re.compile(allow_empty) if globals().get("allow_empty") else None
empty = []
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.is_empty():
        if not (allowed and allowed.fullmatch(cell.name)):
            empty.append(cell.name)
if empty:
    print(f"error: {len(empty)} cells have no layout: {' '.join(sorted(empty)[:20])}")
    sys.exit(1)

layout.write(out_file)
print(f"wrote {out_file}: top {top.name}, {layout.cells()} cells")

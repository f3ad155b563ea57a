import os
import re
import sys

import klayout.db as db


# KLayout ends with 0 on sys.exit(text), so every failure prints its text and exits with 1.
def fail(message):
    print(f'error: {message}')
    sys.exit(1)


def setting(name):
    value = os.environ.get(name)
    if value is None:
        fail(f'setting {name} is not given')
    return value


platform = setting('PLATFORM_DIR')
level = setting('LEVEL_DIR')
design = setting('DESIGN_NAME')
allow_empty = re.compile(setting('GDS_ALLOW_EMPTY'))

# LEF AND DEF
# LEF paths are given whole here: the technology file's own are relative to the DEF's folder,
# and a DEF read from elsewhere would lose its vias with only a warning.
technology = db.Technology()
technology.load(f'{platform}/KLayout/asap7.lyt')
options = technology.load_layout_options
lefdef = options.lefdef_config
# A relative path would count from the DEF's folder too, and a block whose LEF is not found
# becomes an empty macro placed without its orientation's offset.
lefdef.lef_files = [f'{platform}/lef/asap7_tech_1x_201209.lef'] + [
    f'{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef' for vt in ('R', 'L', 'SL')] + [
    os.path.abspath(path) for path in setting('MACRO_LEFS').split()]
for path in lefdef.lef_files:
    if not os.path.exists(path):
        fail(f'no LEF {path}')
lefdef.read_lef_with_def = False
# Cells become ghost cells, which the cell layouts below fill in.
lefdef.macro_resolution_mode = 2

layout = db.Layout()
layout.read(f'{level}/final.def', options)
top = layout.top_cell()
if top is None or top.name != design:
    fail(f'{level}/final.def has no top cell {design}')

# CELL LAYOUTS
# A block's own GDS comes first; cells that it shares with the kit are then skipped, not doubled.
cells = os.environ.get('GDS_BLOCKS', '').split() + [f'{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds' for vt in ('R', 'L', 'SL')]
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for path in cells:
    if not os.path.exists(path):
        fail(f'no GDS {path}')
    layout.read(path, merge)

# EMPTY CELLS
# Only the SRAMs may stay empty: the platform ships no layout for them, and sign-off takes them
# as black boxes.
used = {layout.cell(index).name for index in top.each_child_cell()} | {
    layout.cell(index).name for index in top.called_cells()}
empty = sorted(name for name in used if layout.cell(name).is_ghost_cell() or layout.cell(name).is_empty())
refused = [name for name in empty if not allow_empty.fullmatch(name)]
for name in empty:
    print(f'{"error: no layout for" if name in refused else "empty by intent:"} {name}')
if refused:
    sys.exit(1)

# The kit's files bring every cell of the library; those that the design does not use are dropped,
# so the design stays the only top cell.
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

output = f'{level}/final.gds'
layout.write(output)
print(f'wrote {output}: top cell {top.name}, {len(used)} cells below it, {len(empty)} empty')

import argparse

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("output")
parser.add_argument("--technology", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
args = parser.parse_args()

# the technology's layer map, with the LEF files given here: its own LEF paths count from the DEF's folder
technology = kdb.Technology()
technology.load(args.technology)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False

layout = kdb.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# cell layouts replace the LEF abstracts of the same name
replaced = set()
for path in args.gds:
    library = kdb.Layout()
    library.read(path)
    for cell in library.each_cell():
        target = layout.cell(cell.name)
        if target is None or target.cell_index() == top.cell_index() or cell.name in replaced:
            continue
        target.clear()
        target.copy_tree(cell)
        replaced.add(cell.name)

used = {layout.cell(index).name for index in top.each_child_cell()}
missing = sorted(name for name in used - replaced if not name.startswith(("fakeram", "VIA_")))
if missing:
    raise SystemExit(f"cells without a layout: {missing[:10]}")

layout.write(args.output)
print(f"{args.output}: {len(replaced & used)} cell layouts, top {top.name}")

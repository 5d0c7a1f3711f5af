# ============================================================================
# finish_gds.py : stream the final DEF with the cell layouts
# ============================================================================

import argparse
import collections
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


# ----------------------------------------------------------------------------
# Via references in the DEF
# ----------------------------------------------------------------------------

# Each name after a point of a route is a via, whether the DEF or a LEF
# defines it, so the count does not depend on the LEFs that were found. A
# point can carry a stack of vias, as the ECO stage's router writes them
# ("( x y ) VIA23 VIA12").
KEYWORDS = {"NEW", "RECT", "VIRTUAL", "N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def def_via_counts(def_file):
    with open(def_file) as source:
        text = source.read()
    counts = collections.Counter()
    for section in ("SPECIALNETS", "NETS"):
        body = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
        if not body:
            continue
        for names in re.findall(r"\)((?:\s+(?:MASK\s+\d+\s+)?[A-Za-z_][\w\[\]]*)+)", body.group(1)):
            tokens = names.split()
            while tokens:
                name = tokens.pop(0)
                if name == "MASK" and tokens:
                    tokens.pop(0)
                    continue
                if name in KEYWORDS:
                    break
                counts[name] += 1
    return counts


def gds_via_counts(cell):
    counts = collections.Counter()
    for instance in cell.each_inst():
        name = instance.cell.name
        if name.startswith("VIA_"):
            counts[name[len("VIA_"):]] += instance.cell_inst.size()
    return counts


# ----------------------------------------------------------------------------
# Stream
# ----------------------------------------------------------------------------

def main():
    arguments = parse_arguments()
    errors = 0

    # LEF paths are given whole, since a technology file's own paths count
    # from the DEF's folder and a miss drops every LEF via with a warning
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = arguments.lef
    config.read_lef_with_def = False
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        print(f"finish_gds: no cell {arguments.top} in {arguments.def_file}")
        return 1

    # Cells keep only their names here and take their layout from the kit
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in arguments.gds:
        layout.read(gds)

    final = db.Layout()
    final.dbu = layout.dbu
    final_top = final.create_cell(arguments.top)
    final_top.copy_tree(layout.cell(arguments.top))

    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    for cell in final.each_cell():
        if cell.is_empty():
            if allowed and allowed.search(cell.name):
                print(f"finish_gds: {cell.name} has no layout and stays a black box")
            else:
                print(f"finish_gds: ERROR {cell.name} has no layout")
                errors += 1
        elif cell.name != arguments.top and cell.parent_cells() == 0:
            print(f"finish_gds: ERROR orphan cell {cell.name}")
            errors += 1

    final.write(arguments.out)

    # Every via of the DEF must be in the GDS
    expected = def_via_counts(arguments.def_file)
    streamed = gds_via_counts(final_top)
    for name in sorted(set(expected) | set(streamed)):
        if expected[name] != streamed[name]:
            print(f"finish_gds: ERROR via {name}: {expected[name]} in the DEF, {streamed[name]} in the GDS")
            errors += 1
    cells = sum(1 for instance in final_top.each_inst() if not instance.cell.name.startswith("VIA_"))
    print(f"finish_gds: {cells} cell instances, {sum(streamed.values())} vias "
          f"({sum(expected.values())} in the DEF), {errors} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())

import argparse
import os
import sys

import klayout.db as db

# sky130 metal layers: drawing and pin datatypes
METALS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
DRAWING = 20
PIN = 16


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # ROUTED DESIGN
    # Each layer name of the LEF maps to its GDS layer, pins to datatype 16.
    config = db.LEFDEFReaderConfiguration()
    # The reader takes relative LEF paths from the DEF's folder.
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.produce_cell_outlines = False
    config.produce_obstructions = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_pins = True
    config.produce_lef_pins = True
    config.produce_routing = True
    config.produce_special_routing = True
    config.produce_via_geometry = True
    config.produce_labels = True
    config.produce_fills = True
    config.dbu = 0.001
    mapping = []
    for name, number in METALS.items():
        mapping.append(f"{name} : {number}/{DRAWING}")
        mapping.append(f"{name}.PIN : {number}/{PIN}")
        mapping.append(f"{name}.LABEL : {number}/5")
    for name, layer in [("mcon", "67/44"), ("via", "68/44"), ("via2", "69/44"),
                        ("via3", "70/44"), ("via4", "71/44")]:
        mapping.append(f"{name} : {layer}")
    config.layer_map = db.LayerMap.from_string("\n".join(mapping))
    config.create_other_layers = False
    options = db.LoadLayoutOptions()
    options.lefdef_config = config

    layout = db.Layout()
    layout.dbu = 0.001
    layout.read(args.def_file, options)
    top = layout.top_cell()
    design = top.name
    print(f"design {design}: {top.child_instances()} instances")

    # CELL LAYOUTS
    # The abstract cells of the DEF are replaced by the kit's drawn cells.
    macros = set()
    for path in args.lef:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) == 2 and words[0] == "MACRO":
                    macros.add(words[1])
    used = {cell.name for cell in layout.each_cell() if cell.name in macros}
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        for cell in list(library.each_cell()):
            if cell.name not in used:
                continue
            target = layout.cell(cell.name)
            target.clear()
            target.copy_tree(cell)
            used.discard(cell.name)
    if used:
        print("no drawn layout for: " + " ".join(sorted(used)[:20]))
        sys.exit(1)

    # PIN SHAPES
    # The block's pins are drawn on the pin datatype only. A copy on the drawing
    # datatype keeps the metal, so that wires from above reach them.
    for number in METALS.values():
        pin = layout.find_layer(number, PIN)
        if pin is None:
            continue
        drawing = layout.layer(number, DRAWING)
        top.shapes(drawing).insert(top.shapes(pin))

    layout.write(args.out)
    print(f"wrote {args.out}")

    # CHECK
    # The written file is read back and held to the DEF's components. A GDS
    # that fails is deleted, so that no later step reads it.
    masters = def_components(args.def_file)
    names = set(masters.values())
    merged = db.Layout()
    merged.read(args.out)
    empty = sorted(name for name in names if not merged.has_cell(name) or merged.cell(name).bbox().empty())
    placed = sum(1 for inst in merged.cell(design).each_inst() if inst.cell.name in names)
    if empty or placed != len(masters):
        if empty:
            print("no layout in the GDS for: " + " ".join(empty[:20]))
        print(f"{placed} instances in the GDS, {len(masters)} components in the DEF")
        os.remove(args.out)
        sys.exit(1)
    print(f"{len(masters)} instances of {len(names)} cells, each with a layout")


def def_components(path):
    components = {}
    inside = False
    text = ""
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            if inside:
                text += " " + line.strip()
    for entry in text.split(";"):
        words = entry.split()
        if len(words) >= 3 and words[0] == "-":
            components[words[1]] = words[2]
    return components


if __name__ == "__main__":
    main()

"""Layer by layer XOR of two GDS files, against a list of layers that may differ."""

import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree

import klayout.db as db

METAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Via1", "Via2", "Via3"]


class CompareError(Exception):
    pass


def layer_names(properties_file):
    """GDS layer number to the kit's layer name, from the names of a KLayout layer properties file."""
    if not os.path.isfile(properties_file):
        raise CompareError(f"layer properties file {properties_file} is missing")
    try:
        tree = xml.etree.ElementTree.parse(properties_file)
    except xml.etree.ElementTree.ParseError as error:
        raise CompareError(f"cannot read {properties_file}: {error}")

    names = {}
    for entry in tree.iter("properties"):
        source = entry.findtext("source") or ""
        label = entry.findtext("name") or ""
        match = re.fullmatch(r"\s*(\d+)/(\d+)\s*", source)
        if not match or not label:
            continue
        number = int(match.group(1))
        name = label.split(".")[0]
        if names.setdefault(number, name) != name:
            raise CompareError(f"{properties_file} names layer {number} both {names[number]} and {name}")
    if not names:
        raise CompareError(f"{properties_file} names no layer")
    return names


def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise CompareError(f"{path} is missing")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise CompareError(f"{path} has no cell {top_name}")
    others = [cell.name for cell in layout.top_cells() if cell.name != top_name]
    if others:
        print(f"note: {path} has other top cells, not compared: {' '.join(others)}")
    return layout, top


def layer_pairs(*layouts):
    pairs = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            pairs.add((info.layer, info.datatype))
    return sorted(pairs)


def xor_regions(reference, new, pairs, threads, tile_um):
    """Flat XOR of every pair, tiled and spread over the threads. Returns pair -> Region."""
    reference_layout, reference_top = reference
    new_layout, new_top = new
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = reference_layout.dbu
    processor.tile_size(tile_um, tile_um)
    results = {}
    statements = []
    for number, (layer, datatype) in enumerate(pairs):
        processor.input(f"a{number}", reference_top.begin_shapes_rec(reference_layout.layer(layer, datatype)))
        processor.input(f"b{number}", new_top.begin_shapes_rec(new_layout.layer(layer, datatype)))
        results[(layer, datatype)] = db.Region()
        processor.output(f"x{number}", results[(layer, datatype)])
        statements.append(f"_output(x{number}, a{number} ^ b{number})")
    processor.queue(";\n".join(statements))
    processor.execute("GDS layer XOR")
    return results


def text_lists(layout, top, pairs):
    """Flat texts of every pair, as a multiset of string, place, orientation and size."""
    indexes = {layout.layer(layer, datatype): (layer, datatype) for layer, datatype in pairs}
    texts = {pair: collections.Counter() for pair in pairs}
    iterator = db.RecursiveShapeIterator(layout, top, list(indexes))
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        orientation = text.trans
        key = (text.string, orientation.disp.x, orientation.disp.y, orientation.rot, orientation.is_mirror(), text.size)
        texts[indexes[iterator.layer()]][key] += 1
        iterator.next()
    return texts


def write_bad_copy(reference_path, copy_path, top_name, layer_spec, names):
    """The reference with one 0.5 um square added on a layer, where that layer has no shape yet."""
    match = re.fullmatch(r"(\d+)/(\d+)", layer_spec)
    if match:
        layer, datatype = int(match.group(1)), int(match.group(2))
    else:
        numbers = [number for number, name in names.items() if name == layer_spec]
        if not numbers:
            raise CompareError(f"the kit names no layer {layer_spec}")
        layer, datatype = numbers[0], 0

    layout, top = read_layout(reference_path, top_name)
    index = layout.layer(layer, datatype)
    side = round(0.5 / layout.dbu)
    step = round(10 / layout.dbu)
    outline = top.bbox()
    center = outline.center()
    candidates = sorted(
        ((x, y) for x in range(outline.left + step, outline.right - step, step)
         for y in range(outline.bottom + step, outline.top - step, step)),
        key=lambda place: abs(place[0] - center.x) + abs(place[1] - center.y))
    for x, y in candidates:
        square = db.Box(x, y, x + side, y + side)
        if top.begin_shapes_rec_touching(index, square.enlarged(side, side)).at_end():
            top.shapes(index).insert(square)
            layout.write(copy_path)
            print(f"wrote {copy_path}: {layer}/{datatype} square {square.to_dtype(layout.dbu)} added to {top_name}")
            return
    raise CompareError(f"no free place on {layer}/{datatype} in {top_name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="GDS of the start layout")
    parser.add_argument("new", help="GDS of the changed layout (the copy written, with --write-bad)")
    parser.add_argument("top", help="top cell")
    parser.add_argument("allowed", nargs="*", default=METAL_LAYERS, help="layer names that may differ")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=100.0, help="tile edge in um")
    parser.add_argument("--list", dest="list_file", help="file for the names of the changed masks")
    parser.add_argument("--layer-properties", help="the kit's KLayout layer properties (default from PDK_ROOT)")
    parser.add_argument("--write-bad", metavar="LAYER",
                        help="write NEW as the reference with one square added on LAYER (name or L/D), and compare nothing")
    arguments = parser.parse_args()

    try:
        return compare(arguments)
    except Exception as error:
        print(f"ERROR: {error}")
        print("verdict: FAIL, the compare did not run")
        return 2


def compare(arguments):
    properties = arguments.layer_properties
    if not properties:
        if not os.environ.get("PDK_ROOT"):
            raise CompareError("PDK_ROOT is not set, so the kit's layer names cannot be read")
        properties = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    names = layer_names(properties)
    if arguments.write_bad:
        write_bad_copy(arguments.reference, arguments.new, arguments.top, arguments.write_bad, names)
        return 0

    unknown = [name for name in arguments.allowed if name not in names.values()]
    if unknown:
        raise CompareError(f"the kit names no layer {' '.join(unknown)}")
    if arguments.threads < 1:
        raise CompareError("--threads must be 1 or more")

    # Both layouts, all pairs of either
    start = time.time()
    reference = read_layout(arguments.reference, arguments.top)
    new = read_layout(arguments.new, arguments.top)
    dbu = reference[0].dbu
    if new[0].dbu != dbu:
        raise CompareError(f"database units differ: {dbu} and {new[0].dbu} um")
    pairs = layer_pairs(reference[0], new[0])
    print(f"reference {arguments.reference}")
    print(f"new       {arguments.new}")
    print(f"top cell {arguments.top}, {len(pairs)} layer/datatype pairs, {arguments.threads} threads, "
          f"{arguments.tile:g} um tiles")

    # Shapes and texts
    differences = xor_regions(reference, new, pairs, arguments.threads, arguments.tile)
    reference_texts = text_lists(*reference, pairs)
    new_texts = text_lists(*new, pairs)

    # Per pair
    changed_masks = []
    print(f"{'layer':<12} {'pair':>7}  {'result':<7} {'xor shapes':>10} {'xor um2':>12} {'texts':>8} {'text diff':>9}")
    for pair in pairs:
        region = differences[pair].merged()
        text_diff = (reference_texts[pair] - new_texts[pair]) + (new_texts[pair] - reference_texts[pair])
        text_diff_count = sum(text_diff.values())
        changed = not region.is_empty() or text_diff_count > 0
        layer, datatype = pair
        mask = names.get(layer, f"unnamed_{layer}")
        if changed and mask not in changed_masks:
            changed_masks.append(mask)
        print(f"{mask:<12} {f'{layer}/{datatype}':>7}  {'changed' if changed else 'same':<7} {region.count():>10} "
              f"{region.area() * dbu * dbu:>12.3f} {sum(reference_texts[pair].values()):>8} {text_diff_count:>9}")

    # Summary
    outside = [mask for mask in changed_masks if mask not in arguments.allowed]
    print(f"changed masks: {' '.join(changed_masks) if changed_masks else 'none'}")
    print(f"allowed: {' '.join(arguments.allowed)}")
    print(f"run time: {time.time() - start:.0f} s")
    if arguments.list_file:
        with open(arguments.list_file, "w") as listing:
            listing.writelines(f"{mask}\n" for mask in changed_masks)
    if outside:
        print(f"verdict: FAIL, layers outside the allowed list differ: {' '.join(outside)}")
        return 1
    print("verdict: PASS, no layer outside the allowed list differs")
    return 0


if __name__ == "__main__":
    sys.exit(main())

"""Lists the GDS layers whose merged shapes differ between two layouts."""
import re
import sys
import xml.etree.ElementTree as ElementTree

import pya as kdb

# Set by klayout -rd: before, after, report, and optionally lyp (the kit's
# layer properties, for names) and threads.
arguments = globals()


def top_cell(layout, path):
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"{path}: {len(tops)} top cells")
    return tops[0]


# TEST LAYOUTS
# A base with M1 to M7 and V1 to V6, the same base with one M2 shape cut in
# two, and the base with one more M6 shape: only the last differs.
def write_cases(folder):
    import os
    os.makedirs(folder, exist_ok=True)

    def layout_with(split, extra):
        layout = kdb.Layout()
        layout.dbu = 0.001
        top = layout.create_cell("smem")
        for level in range(1, 8):
            index = layout.layer(19 if level == 1 else level * 10, 0)
            if level == 2 and split:
                top.shapes(index).insert(kdb.Box(2000, 1000, 2500, 11000))
                top.shapes(index).insert(kdb.Box(2000, 11000, 2500, 21000))
            else:
                top.shapes(index).insert(kdb.Box(1000 * level, 1000, 1000 * level + 500, 21000))
        if extra:
            top.shapes(layout.layer(60, 0)).insert(kdb.Box(30000, 1000, 30500, 5000))
        return layout

    for name, split, extra in (("base", False, False), ("split", True, False), ("m6_shape", False, True)):
        path = os.path.join(folder, f"{name}.gds")
        layout_with(split, extra).write(path)
        print(f"wrote {path}")


def main():
    if "cases" in arguments:
        write_cases(arguments["cases"])
        return
    for key in ("before", "after", "report"):
        if key not in arguments:
            sys.exit(f"gds_diff: -rd {key}=... is missing")
    threads = int(arguments.get("threads", "4"))

    # Names in the kit's properties read "80 / 0 M8 drawing".
    names = {}
    if arguments.get("lyp"):
        for entry in ElementTree.parse(arguments["lyp"]).getroot().iter("properties"):
            match = re.match(r"\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s+(\S+)", entry.findtext("name") or "")
            if match:
                number, datatype, layer, purpose = match.groups()
                names.setdefault(f"{number}/{datatype}", f"{layer}.{purpose}")

    layouts = []
    for path in (arguments["before"], arguments["after"]):
        layout = kdb.Layout()
        layout.read(path)
        layouts.append((layout, top_cell(layout, path)))

    keys = set()
    for layout, _ in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    # XOR of the merged shapes, layer by layer, over the whole hierarchy. A
    # shape cut differently with the same outline counts as no change.
    store = kdb.DeepShapeStore()
    store.threads = threads
    rows = []
    for layer, datatype in sorted(keys):
        regions = []
        counts = []
        for layout, top in layouts:
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(kdb.Region())
                counts.append(0)
                continue
            region = kdb.Region(top.begin_shapes_rec(index), store)
            counts.append(region.count())
            regions.append(region)
        difference = regions[0] ^ regions[1]
        area = difference.area() * layouts[0][0].dbu ** 2
        shapes = difference.count()
        key = f"{layer}/{datatype}"
        rows.append((key, names.get(key, "-"), counts[0], counts[1], shapes, area))

    changed = [row for row in rows if row[4]]
    with open(arguments["report"], "w") as out:
        out.write(f"{'layer':8} {'name':14} {'before':>10} {'after':>10} {'xor shapes':>10} {'xor um2':>10}\n")
        for key, name, before, after, shapes, area in rows:
            out.write(f"{key:8} {name:14} {before:>10} {after:>10} {shapes:>10} {area:>10.4f}\n")
        out.write(f"changed {len(changed)} of {len(rows)}: {' '.join(row[1] if row[1] != '-' else row[0] for row in changed)}\n")
    print(open(arguments["report"]).read(), end="")


main()

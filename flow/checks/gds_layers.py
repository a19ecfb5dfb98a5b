import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import pya

TOP_METAL = 7
PIN_METAL = 5
SUPPLIES = ("VDD", "VSS")

# Set by klayout -rd: lyp (the kit's layer properties) and either gds (the
# layout to check) or cases (a folder for the small test layouts).
arguments = globals()


# LAYER NUMBERS
# Names in the kit's properties read "80 / 0 M8 drawing".
def read_layers(path):
    layers = {}
    purposes = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name = entry.findtext("name") or ""
        match = re.match(r"\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s+(\S+)", name)
        if not match:
            continue
        number, datatype, layer, purpose = match.groups()
        layers.setdefault(layer, int(number))
        purposes.setdefault(purpose.lower(), int(datatype))
    return layers, purposes


def above_top(layer):
    match = re.fullmatch(r"([MV])(\d+)", layer)
    if not match:
        return False
    level = int(match.group(2))
    return level > TOP_METAL if match.group(1) == "M" else level >= TOP_METAL


# TEST LAYOUTS
def write_cases(folder, layers, purposes):
    os.makedirs(folder, exist_ok=True)

    def layout_with(extra):
        layout = pya.Layout()
        layout.dbu = 0.001
        top = layout.create_cell("smem")

        def box(layer, datatype, x, y, width, height):
            index = layout.layer(layers[layer], datatype)
            top.shapes(index).insert(pya.Box(x, y, x + width, y + height))

        def pin(layer, name, x, y, width, height):
            box(layer, purposes["pin"], x, y, width, height)
            label = layout.layer(layers[layer], purposes["label"])
            top.shapes(label).insert(pya.Text(name, x + width // 2, y + height // 2))

        for level in range(1, TOP_METAL + 1):
            box(f"M{level}", purposes["drawing"], 1000 * level, 1000, 500, 20000)
        for level in range(1, TOP_METAL):
            box(f"V{level}", purposes["drawing"], 1000 * level, 2000, 72, 72)
        pin("M5", "pe_valid[0]", 5000, 0, 72, 500)
        pin("M4", "clk", 0, 8000, 500, 72)
        pin("M7", "VDD", 20000, 1000, 544, 20000)
        pin("M7", "VSS", 28640, 1000, 544, 20000)
        for step in extra:
            step(box, pin)
        return layout

    cases = {
        "clean": [],
        "m8_shape": [lambda box, pin: box("M8", purposes["drawing"], 3000, 3000, 2000, 2000)],
        "m7_signal_pin": [lambda box, pin: pin("M7", "reg_clk", 40000, 1000, 544, 2000)],
    }
    for name, extra in cases.items():
        path = os.path.join(folder, f"{name}.gds")
        layout_with(extra).write(path)
        print(f"wrote {path}")


# CHECK
def check(path, layers, purposes):
    results = {"passed": 0, "failed": 0}

    def verdict(ok, name, detail):
        results["passed" if ok else "failed"] += 1
        print(f"{'pass' if ok else 'FAIL'} {name}: {detail}")

    layout = pya.Layout()
    layout.read(path)
    tops = layout.top_cells()
    verdict(len(tops) == 1, "gds/top", f"top cells {[cell.name for cell in tops]}")
    if not tops:
        return results

    def shapes_on(number, datatype=None):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer != number or (datatype is not None and info.datatype != datatype):
                continue
            for top in tops:
                iterator = top.begin_shapes_rec(index)
                while not iterator.at_end():
                    yield info, iterator.shape(), iterator.trans()
                    iterator.next()

    # Nothing at all above M7
    for layer in sorted((layer for layer in layers if above_top(layer)), key=lambda name: (name[0], int(name[1:]))):
        found = list(shapes_on(layers[layer]))
        if found:
            info, shape, trans = found[0]
            box = shape.bbox().transformed(trans).to_dtype(layout.dbu)
            detail = f"{len(found)} shapes, the first at {box} um on {info.layer}/{info.datatype}"
        else:
            detail = "no shapes"
        verdict(not found, f"layers/{layer}", detail)

    # No pin above M5 but the supplies on M7. KLayout's DEF reader labels only
    # the first shape of a pin, so unlabelled pin shapes are accepted on M7 as
    # long as every label there names a supply.
    pin_types = (purposes["pin"], purposes["label"])
    for level in range(PIN_METAL + 1, TOP_METAL + 1):
        layer = f"M{level}"
        names = set()
        shapes = 0
        for datatype in pin_types:
            for _, shape, _ in shapes_on(layers[layer], datatype):
                if shape.is_text():
                    names.add(shape.text_string)
                else:
                    shapes += 1
        allowed = set(SUPPLIES) if level == TOP_METAL else set()
        problems = []
        if names - allowed:
            problems.append(f"pins named {sorted(names - allowed)[:8]}")
        if shapes and not names & allowed:
            problems.append(f"{shapes} pin shapes without a supply label")
        detail = "; ".join(problems) or f"{shapes} pin shapes, labels {sorted(names) or 'none'}"
        verdict(not problems, f"pins/{layer}", detail)

    return results


layers, purposes = read_layers(arguments["lyp"])
missing = [layer for layer in [f"M{level}" for level in range(1, 10)] if layer not in layers]
if missing or not {"pin", "label", "drawing"} <= set(purposes):
    print(f"FAIL gds/layers: the layer properties lack {missing or sorted({'pin', 'label', 'drawing'} - set(purposes))}")
    print("gds-layers: 0 passed, 1 failed")
    sys.exit(1)

if "cases" in arguments:
    write_cases(arguments["cases"], layers, purposes)
    sys.exit(0)

if not os.path.exists(arguments["gds"]):
    print(f"FAIL gds/read: {arguments['gds']} does not exist")
    print("gds-layers: 0 passed, 1 failed")
    sys.exit(1)
outcome = check(arguments["gds"], layers, purposes)
print(f"gds-layers: {outcome['passed']} passed, {outcome['failed']} failed")
sys.exit(1 if outcome["failed"] else 0)

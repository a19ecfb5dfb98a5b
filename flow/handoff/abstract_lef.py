import argparse
import re
import sys

SUPPLY_USES = ("POWER", "GROUND")


def fail(message):
    sys.exit("abstract_lef: " + message)


# ROUTING LAYERS
# Name, track pitch across the layer's direction and minimum spacing, in the
# technology's order. "PITCH x y" gives the pitch of vertical tracks first.
def routing_layers(path):
    layers = []
    name = None
    fields = {}
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if len(words) == 2 and words[0] == "LAYER" and name is None:
                name = words[1]
                fields = {"pitch": None, "spacing": None, "direction": None, "type": None}
            elif name and words[:2] == ["END", name]:
                if fields["type"] == "ROUTING":
                    if fields["pitch"] is None or fields["spacing"] is None:
                        fail(f"layer {name} in {path} has no PITCH or SPACING")
                    pitches = fields["pitch"]
                    pitch = pitches[1] if len(pitches) > 1 and fields["direction"] == "HORIZONTAL" else pitches[0]
                    layers.append((name, pitch, fields["spacing"]))
                name = None
            elif name and words and words[-1] == ";":
                if words[0] == "TYPE":
                    fields["type"] = words[1]
                elif words[0] == "DIRECTION":
                    fields["direction"] = words[1]
                elif words[0] == "PITCH":
                    fields["pitch"] = [float(value) for value in words[1:-1]]
                elif words[0] == "SPACING" and len(words) == 3 and fields["spacing"] is None:
                    fields["spacing"] = float(words[1])
    if not layers:
        fail(f"no routing layers in {path}")
    return layers


def die_area(path):
    units = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", line)
            if match:
                if units is None:
                    fail(f"{path} gives DIEAREA before UNITS")
                return units, [int(value) for value in match.groups()]
    fail(f"no rectangular DIEAREA in {path}")


# ABSTRACT FROM THE FLOW
def read_abstract(path):
    with open(path) as handle:
        lines = handle.readlines()
    starts = [i for i, line in enumerate(lines) if line.strip() == "OBS"]
    if len(starts) != 1:
        fail(f"{path} has {len(starts)} OBS sections, expected one")
    head = lines[:starts[0]]

    size = None
    macro = None
    pins = []
    pin = None
    layer = None
    for line in head:
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"name": words[1], "use": "SIGNAL", "shapes": []}
            pins.append(pin)
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "LAYER" and pin is not None:
            layer = words[1]
        elif words[0] == "RECT" and pin is not None:
            pin["shapes"].append((layer, [float(value) for value in words[-4:]]))
        elif words[0] == "END" and pin is not None and words[1:] == [pin["name"]]:
            pin = None
    if macro is None or size is None:
        fail(f"{path} has no MACRO or SIZE")
    return head, macro, size, pins


# OBSTRUCTION
# The die minus the cut-outs, as rectangles: horizontal bands between the
# cut-outs' edges, with equal spans of adjacent bands joined.
def subtract(die, holes):
    x0, y0, x1, y1 = die
    edges = sorted({y0, y1} | {y for hole in holes for y in (hole[1], hole[3]) if y0 < y < y1})
    rectangles = []
    open_spans = {}
    for bottom, top in zip(edges, edges[1:]):
        covered = sorted((hole[0], hole[2]) for hole in holes if hole[1] <= bottom and hole[3] >= top)
        spans = []
        left = x0
        for start, end in covered:
            if start > left:
                spans.append((left, start))
            left = max(left, end)
        if left < x1:
            spans.append((left, x1))
        for span in list(open_spans):
            if span not in spans:
                rectangles.append((span[0], open_spans.pop(span), span[1], bottom))
        for span in spans:
            open_spans.setdefault(span, bottom)
    for span, bottom in open_spans.items():
        rectangles.append((span[0], bottom, span[1], y1))
    return sorted(rectangles, key=lambda box: (box[1], box[0]))


def grow(box, margin, die):
    return (max(box[0] - margin, die[0]), max(box[1] - margin, die[1]),
            min(box[2] + margin, die[2]), min(box[3] + margin, die[3]))


def microns(value, units):
    return f"{value / units:.4f}".rstrip("0").rstrip(".")


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Write the hand-off LEF of a block with every routing layer obstructed.")
    parser.add_argument("--lef", required=True, help="write_abstract_lef output")
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF, for the die")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layers = routing_layers(args.tech)
    units, die = die_area(args.def_file)
    head, macro, size, pins = read_abstract(args.lef)
    size = [round(value * units) for value in size]
    if die != [0, 0] + size:
        fail(f"SIZE {microns(size[0], units)} BY {microns(size[1], units)} is not the die "
             + " ".join(microns(value, units) for value in die))

    top = layers[-1][0]
    for use in SUPPLY_USES:
        supplies = [pin for pin in pins if pin["use"] == use]
        if not supplies or any(layer != top for pin in supplies for layer, _ in pin["shapes"]):
            fail(f"the {use.lower()} pins are missing or not all on {top}")
    names = {layer[0] for layer in layers}
    for pin in pins:
        for layer, _ in pin["shapes"]:
            if layer not in names:
                fail(f"pin {pin['name']} is on {layer}, which is no routing layer")

    # Signal pins keep one track of clearance so that the chip router can
    # reach them from outside the die. Supply pins keep only the minimum
    # spacing, which leaves no room for a signal track beside a strap.
    lines = head + ["  OBS\n"]
    for name, pitch, spacing in layers:
        holes = []
        for pin in pins:
            margin = round((spacing if pin["use"] in SUPPLY_USES else pitch) * units)
            holes += [grow([round(value * units) for value in box], margin, die)
                      for layer, box in pin["shapes"] if layer == name]
        lines.append(f"    LAYER {name} ;\n")
        for box in subtract(die, holes):
            lines.append("      RECT  " + " ".join(microns(value, units) for value in box) + " ;\n")
    lines += ["  END\n", f"END {macro}\n", "END LIBRARY\n"]

    with open(args.out, "w") as handle:
        handle.write("# Generated by flow/handoff/abstract_lef.py from write_abstract_lef and the final DEF.\n")
        handle.writelines(lines)
    print(f"abstract_lef: {macro} {microns(size[0], units)} x {microns(size[1], units)} um, {len(pins)} pins, "
          f"obstructed {layers[0][0]} to {top}")


if __name__ == "__main__":
    main()

import argparse
import hashlib
import os
import re
import subprocess
import sys

DESIGN = "smem"
TOP_LEVEL = 7
PIN_TOP_LEVEL = 5
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
CLOCKS = ("clk", "reg_clk")
MODES = {"func": "0", "shift": "1"}  # scan_en in each mode
# Speed grades and the core clock's period (ps) in functional mode; shift mode
# runs both clocks at 10 ns in either grade.
GRADES = {"1100": 909.0, "1200": 833.0}
SHIFT_PERIOD = 10000.0
CORNERS = ("slow", "fast")
REMOVED_LAYERS = ("M8", "M9", "V7", "V8")
TECH_LEF = "tech/asap7_tech_1x_201209.lef"
TECH_FILES = ("derive_tech.py", "asap7_tech_1x_201209.lef", "make_tracks.tcl", "setRC.tcl",
              "rcx_patterns.rules", "asap7.lyt")
SIDES = ("early", "late")
MODELS = [f"{DESIGN}_{corner}_{side}.lib" for corner in CORNERS for side in SIDES]
BOUND_CHECKS = ("setup", "hold", "out_min", "out_max", "out_min_unloaded", "out_max_unloaded", "slew_min", "slew_max",
                "slew_min_unloaded", "slew_max_unloaded", "insertion_min", "insertion_max")
TOLERANCE = 1.0  # ps of optimism
SDC_VIEWS = [f"{DESIGN}_{mode}_{grade}.sdc" for mode in MODES for grade in GRADES]
VIEWS = [f"{DESIGN}{suffix}" for suffix in (".gds", ".lef", ".v", "_physical.v", ".spef",
                                            ".pins", "_lib_compare.txt")] + SDC_VIEWS + MODELS
VIEWS += ["make_pin_order.py"] + [f"tech/{name}" for name in TECH_FILES]


class Verdicts:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def __call__(self, ok, item, detail):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        print(f"{'pass' if ok else 'FAIL'} {item}: {detail}")
        return ok


verdict = Verdicts()


def read_text(path, item):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        verdict(False, item, f"cannot read {path}: {error.strerror}")
        return None


def rect_text(box, units):
    return "(" + " ".join(f"{value / units:g}" for value in box) + ")"


# PIN FILE
# One pin a line: name, edge (S or W) and layer, south pins from west to east
# and west pins from south to north.
def read_pins(path):
    text = read_text(path, "pins/read")
    if text is None:
        return None
    pins = []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        words = line.split()
        if len(words) != 3 or words[1] not in ("S", "W") or not re.fullmatch(r"M\d", words[2]):
            verdict(False, "pins/parse", f"{path}:{number}: unparsed line: {line}")
            continue
        pins.append(tuple(words))
    high = [name for name, _, layer in pins if int(layer[1:]) > PIN_TOP_LEVEL]
    verdict(not high, "pins/layers", f"{len(pins)} pins listed, {len(high)} above M{PIN_TOP_LEVEL} {high[:4]}")
    return pins


# DEF: DIE AND PINS
ORIENT = {
    "N": lambda dx, dy: (dx, dy),
    "S": lambda dx, dy: (-dx, -dy),
    "W": lambda dx, dy: (-dy, dx),
    "E": lambda dx, dy: (dy, -dx),
    "FN": lambda dx, dy: (-dx, dy),
    "FS": lambda dx, dy: (dx, -dy),
}


def place(layer_box, origin, orient):
    x0, y0, x1, y1 = layer_box
    corners = [ORIENT[orient](x0, y0), ORIENT[orient](x1, y1)]
    xs = sorted(origin[0] + c[0] for c in corners)
    ys = sorted(origin[1] + c[1] for c in corners)
    return (xs[0], ys[0], xs[1], ys[1])


def read_def(path):
    text = read_text(path, "def/read")
    if text is None:
        return None
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        verdict(False, "def/parse", f"{path} lacks UNITS, a rectangular DIEAREA or PINS")
        return None
    pins = {}
    problems = []
    for statement in section.group(2).split(";"):
        words = statement.replace("(", " ").replace(")", " ").split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            problems.append(statement.strip()[:60])
            continue
        name = words[1]
        pin = pins.setdefault(name, {"use": "SIGNAL", "shapes": []})
        shapes = []
        i = 2
        while i < len(words):
            word = words[i]
            if word == "+":
                i += 1
                continue
            if word in ("NET", "DIRECTION", "USE"):
                if word == "USE":
                    pin["use"] = words[i + 1]
                i += 2
            elif word == "SPECIAL":
                i += 1
            elif word == "PORT":
                shapes = []
                i += 1
            elif word == "LAYER" and all(re.fullmatch(r"-?\d+", value) for value in words[i + 2:i + 6] or ["-"]):
                shapes.append((words[i + 1], tuple(int(value) for value in words[i + 2:i + 6])))
                i += 6
            elif word in ("FIXED", "PLACED", "COVER") and i + 3 < len(words) and words[i + 3] in ORIENT \
                    and all(re.fullmatch(r"-?\d+", value) for value in words[i + 1:i + 3]):
                origin = (int(words[i + 1]), int(words[i + 2]))
                pin["shapes"] += [(layer, place(box, origin, words[i + 3])) for layer, box in shapes]
                i += 4
            else:
                problems.append(f"{name}: {' '.join(words[i:i + 4])}")
                break
    verdict(not problems, "def/parse", f"{len(pins)} pins read" if not problems
            else f"{len(problems)} pin statements not understood, first: {problems[0]}")
    scale = int(units.group(1))
    return {"units": scale, "die": tuple(int(value) for value in die.groups()), "pins": pins}


# TECHNOLOGY
def read_tech(path):
    text = read_text(path, "tech/read")
    if text is None:
        return None
    layers = {}
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
        kind = re.search(r"^\s*TYPE\s+(\S+)\s*;", body, re.M)
        direction = re.search(r"^\s*DIRECTION\s+(\S+)\s*;", body, re.M)
        pitch = re.search(r"^\s*PITCH\s+([\d.]+)(?:\s+([\d.]+))?\s*;", body, re.M)
        layers[name] = {"type": kind.group(1) if kind else None}
        if layers[name]["type"] == "ROUTING":
            if not pitch:
                verdict(False, "tech/parse", f"routing layer {name} has no PITCH")
                continue
            across = pitch.group(2) if pitch.group(2) and direction and direction.group(1) == "HORIZONTAL" \
                else pitch.group(1)
            layers[name]["pitch"] = float(across)
    routing = [name for name, layer in layers.items() if layer["type"] == "ROUTING"]
    removed = [name for name in REMOVED_LAYERS if name in layers]
    verdict(not removed and routing and routing[-1] == f"M{TOP_LEVEL}", "tech/layers",
            f"routing layers {' '.join(routing)}; removed layers present: {removed or 'none'}")
    return layers


# LEF
# The subset that an abstract of a block uses. Any other statement is
# reported, never passed over.
NUMBER = re.compile(r"-?\d+(\.\d*)?")

def read_lef(path):
    text = read_text(path, "lef/read")
    if text is None:
        return None
    lef = {"units": None, "macro": None, "class": None, "size": None, "origin": (0.0, 0.0),
           "pins": {}, "obstructions": [], "layers": set()}
    stack = []
    layer = None
    pin = None
    bad = 0

    def unparsed(number, line):
        nonlocal bad
        bad += 1
        verdict(False, "lef/parse", f"line {number}: {line}")

    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.split("#")[0].strip()
        if not line:
            continue
        words = line.split()
        state = stack[-1] if stack else "top"
        statement = words[-1] == ";"
        if words[0] == "END":
            name = words[1] if len(words) > 1 else None
            expected = {"units": "UNITS", "macro": lef["macro"], "pin": pin and pin["name"]}.get(state)
            if state == "top" and name == "LIBRARY":
                stack.append("done")
            elif state in ("port", "obs") and name is None:
                stack.pop()
            elif state in ("units", "macro", "pin") and name == expected and len(words) == 2:
                stack.pop()
            else:
                unparsed(number, line)
            continue
        if state == "top":
            if words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and statement:
                continue
            if words == ["UNITS"]:
                stack.append("units")
            elif words[0] == "MACRO" and len(words) == 2:
                lef["macro"] = words[1]
                stack.append("macro")
            else:
                unparsed(number, line)
        elif state == "units":
            if words[:2] == ["DATABASE", "MICRONS"] and len(words) == 4 and statement and words[2].isdigit():
                lef["units"] = int(words[2])
            else:
                unparsed(number, line)
        elif state == "macro":
            if words[0] == "CLASS" and statement:
                lef["class"] = " ".join(words[1:-1])
            elif words[0] in ("FOREIGN", "SYMMETRY", "SITE") and statement:
                continue
            elif words[0] == "ORIGIN" and len(words) == 4 and statement and all(map(NUMBER.fullmatch, words[1:3])):
                lef["origin"] = (float(words[1]), float(words[2]))
            elif words[0] == "SIZE" and len(words) == 5 and words[2] == "BY" and statement \
                    and all(map(NUMBER.fullmatch, words[1:4:2])):
                lef["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) == 2:
                pin = {"name": words[1], "use": "SIGNAL", "shapes": []}
                lef["pins"][words[1]] = pin
                stack.append("pin")
            elif words == ["OBS"]:
                layer = None
                stack.append("obs")
            else:
                unparsed(number, line)
        elif state == "pin":
            if statement and (words[0] in ("DIRECTION", "SHAPE") or words[0].startswith("ANTENNA")):
                continue
            if words[0] == "USE" and len(words) == 3:
                pin["use"] = words[1]
            elif words == ["PORT"]:
                layer = None
                stack.append("port")
            else:
                unparsed(number, line)
        elif state in ("port", "obs"):
            if words[0] == "LAYER" and len(words) == 3 and statement:
                layer = words[1]
                lef["layers"].add(layer)
            elif words[0] == "RECT" and len(words) == 6 and statement and layer and all(map(NUMBER.fullmatch, words[1:5])):
                box = tuple(float(value) for value in words[1:5])
                target = pin["shapes"] if state == "port" else lef["obstructions"]
                target.append((layer, box))
            else:
                unparsed(number, line)
        else:
            unparsed(number, line)
    if stack != ["done"]:
        verdict(False, "lef/parse", f"ends inside {stack[-1] if stack else 'nothing'}, without END LIBRARY")
        bad += 1
    if lef["units"] is None or lef["macro"] is None:
        verdict(False, "lef/parse", "no UNITS or MACRO")
        return None
    if not bad:
        verdict(True, "lef/parse", f"{len(lef['pins'])} pins, {len(lef['obstructions'])} obstruction rectangles")
    units = lef["units"]
    for pin in lef["pins"].values():
        pin["shapes"] = [(layer, tuple(round(v * units) for v in box)) for layer, box in pin["shapes"]]
    lef["obstructions"] = [(layer, tuple(round(v * units) for v in box)) for layer, box in lef["obstructions"]]
    return lef


# AREA NOT COVERED
# Bands between the boxes' horizontal edges; in each band, the spans that no
# box crosses.
def uncovered(die, boxes):
    x0, y0, x1, y1 = die
    boxes = sorted((box for box in boxes if box[2] > x0 and box[0] < x1 and box[3] > y0 and box[1] < y1),
                   key=lambda box: box[1])
    edges = sorted({y0, y1} | {y for box in boxes for y in (box[1], box[3]) if y0 < y < y1})
    gaps = []
    active = []
    start = 0
    for bottom, top in zip(edges, edges[1:]):
        while start < len(boxes) and boxes[start][1] <= bottom:
            active.append(boxes[start])
            start += 1
        active = [box for box in active if box[3] > bottom]
        left = x0
        for a, b in sorted((box[0], box[2]) for box in active if box[3] >= top):
            if a > left:
                gaps.append((left, bottom, a, top))
            left = max(left, b)
        if left < x1:
            gaps.append((left, bottom, x1, top))
    return gaps


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_lef(lef, layout, pins, tech):
    units = lef["units"]
    die = layout["die"]
    scale = units / layout["units"]
    die = tuple(round(value * scale) for value in die)
    width, height = die[2] - die[0], die[3] - die[1]

    verdict(lef["macro"] == DESIGN and lef["class"] == "BLOCK", "lef/macro",
            f"MACRO {lef['macro']} CLASS {lef['class']}")
    size = lef["size"] and tuple(round(value * units) for value in lef["size"])
    verdict(size == (width, height) and lef["origin"] == (0.0, 0.0) and die[:2] == (0, 0), "lef/size",
            f"SIZE {lef['size']} origin {lef['origin']}, die {rect_text(die, units)} um")

    levels = {f"M{level}": level for level in range(1, 10)}
    unknown = sorted(layer for layer in lef["layers"] if layer not in tech)
    high = sorted(layer for layer in lef["layers"] if levels.get(layer, 0) > TOP_LEVEL or layer in REMOVED_LAYERS)
    verdict(not unknown and not high, "lef/layers",
            f"layers {' '.join(sorted(lef['layers']))}; unknown {unknown or 'none'}, above M{TOP_LEVEL} {high or 'none'}")

    def layout_shapes(name):
        pin = layout["pins"].get(name)
        return sorted((layer, tuple(round(value * scale) for value in box)) for layer, box in pin["shapes"]) \
            if pin else None

    # Signal pins: edge, layer, place and order
    listed = set()
    order = {"S": [], "W": []}
    good = 0
    for name, edge, layer in pins:
        listed.add(name)
        pin = lef["pins"].get(name)
        if pin is None:
            verdict(False, f"lef/pin/{name}", "listed in the pin file but not in the LEF")
            continue
        shapes = sorted(pin["shapes"])
        problems = []
        if not shapes:
            problems.append("no shape")
        if any(shape_layer != layer for shape_layer, _ in shapes):
            problems.append(f"on {' '.join(sorted({s[0] for s in shapes}))}, expected {layer}")
        if edge == "S" and not all(box[1] == die[1] for _, box in shapes):
            problems.append("not on the south edge")
        if edge == "W" and not all(box[0] == die[0] for _, box in shapes):
            problems.append("not on the west edge")
        placed = layout_shapes(name)
        if shapes != placed:
            problems.append("not at the DEF place " + (" ".join(rect_text(box, units) for _, box in placed)
                                                        if placed else "(no DEF pin)"))
        if problems:
            verdict(False, f"lef/pin/{name}", f"{rect_text(shapes[0][1], units) if shapes else ''} " + "; ".join(problems))
        else:
            good += 1
        if shapes:
            boxes = [box for _, box in shapes]
            centre = sum(box[0] + box[2] for box in boxes) if edge == "S" else sum(box[1] + box[3] for box in boxes)
            order[edge].append((centre / len(boxes), name))
    verdict(good == len(pins), "lef/pins", f"{good} of {len(pins)} listed pins on their edge, layer and DEF place")
    for edge, placed in order.items():
        wrong = [after for (first, _), (second, after) in zip(placed, placed[1:]) if second <= first]
        detail = f"{len(placed)} pins in file order along the edge"
        if wrong:
            detail = f"{len(wrong)} of {len(placed)} pins out of file order, the first {wrong[0]}"
        verdict(bool(placed) and not wrong, f"lef/order/{edge}", detail)

    extra = sorted(name for name, pin in lef["pins"].items() if name not in listed and name not in SUPPLIES)
    verdict(not extra, "lef/pins/listed", f"{len(extra)} LEF pins missing from the pin file {extra[:4]}")
    high_pins = sorted(name for name, pin in lef["pins"].items() if name not in SUPPLIES
                       and any(levels.get(layer, 99) > PIN_TOP_LEVEL for layer, _ in pin["shapes"]))
    verdict(not high_pins, f"lef/pins/M{PIN_TOP_LEVEL}",
            f"{len(high_pins)} signal pins above M{PIN_TOP_LEVEL} {high_pins[:4]}")

    # Supply pins on the M7 straps
    for name, use in SUPPLIES.items():
        pin = lef["pins"].get(name)
        if pin is None:
            verdict(False, f"lef/power/{name}", "missing")
            continue
        layers = sorted({layer for layer, _ in pin["shapes"]})
        problems = []
        if pin["use"] != use:
            problems.append(f"USE {pin['use']}, expected {use}")
        if layers != [f"M{TOP_LEVEL}"]:
            problems.append(f"on {' '.join(layers) or 'no layer'}, expected M{TOP_LEVEL} only")
        if layout_shapes(name) is not None and sorted(pin["shapes"]) != layout_shapes(name):
            problems.append("shapes differ from the DEF pin")
        verdict(not problems, f"lef/power/{name}",
                "; ".join(problems) or f"{len(pin['shapes'])} straps on M{TOP_LEVEL}")

    # Obstructions: the whole die on every routing layer, open only within one
    # track of a pin on that layer
    for layer in [name for name, entry in tech.items() if entry["type"] == "ROUTING"]:
        reach = round(tech[layer]["pitch"] * units)
        boxes = [box for shape_layer, box in lef["obstructions"] if shape_layer == layer]
        access = [(box[0] - reach, box[1] - reach, box[2] + reach, box[3] + reach)
                  for pin in lef["pins"].values() for shape_layer, box in pin["shapes"] if shape_layer == layer]
        gaps = uncovered(die, boxes + access)
        detail = f"{len(boxes)} rectangles, open only at {len(access)} pin shapes"
        if gaps:
            area = sum((gap[2] - gap[0]) * (gap[3] - gap[1]) for gap in gaps) / units / units
            detail = f"{area:.4f} um2 open away from pins, the first at {rect_text(gaps[0], units)} um"
        verdict(bool(boxes) and not gaps, f"lef/obstruction/{layer}", detail)

    # Pins left open for the router
    blocked = []
    by_layer = {}
    for shape_layer, box in lef["obstructions"]:
        by_layer.setdefault(shape_layer, []).append(box)
    for name, pin in lef["pins"].items():
        if any(overlaps(box, obstruction) for layer, box in pin["shapes"] for obstruction in by_layer.get(layer, [])):
            blocked.append(name)
    for name in blocked:
        verdict(False, f"lef/access/{name}", "covered by an obstruction on its own layer")
    if not blocked:
        verdict(True, "lef/access", f"{len(lef['pins'])} pins clear of obstructions on their layers")


# GDS
def check_gds(path, lyp):
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "gds_layers.py")
    try:
        run = subprocess.run(["klayout", "-b", "-r", script, "-rd", f"lyp={lyp}", "-rd", f"gds={path}"],
                             capture_output=True, text=True)
    except OSError as error:
        verdict(False, "gds/run", f"klayout: {error.strerror}")
        return
    results = re.findall(r"^(pass|FAIL) (\S+): (.*)$", run.stdout, re.M)
    for outcome, item, detail in results:
        verdict(outcome == "pass", item if item.startswith("gds/") else f"gds/{item}", detail)
    if not results or (run.returncode != 0) != any(outcome == "FAIL" for outcome, _, _ in results):
        verdict(False, "gds/run", f"gds_layers.py exit status {run.returncode}: {run.stderr.strip()[-200:]}")


# OTHER VIEWS
def check_liberty(folder, model, pins):
    text = read_text(os.path.join(folder, model), f"lib/{model}")
    if text is None:
        return
    library = re.search(r"^library\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
    cell = re.search(rf'^\s*cell\s*\(\s*"?{DESIGN}"?\s*\)', text, re.M)
    named = set(re.findall(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)', text, re.M))
    missing = sorted({name for name, _, _ in pins or []} - named)
    arcs = len(re.findall(r"timing_type\s*:\s*(setup|hold)_rising", text))
    expected = model.removesuffix(".lib")
    verdict(library is not None and library.group(1) == expected and cell is not None and not missing and arcs > 0,
            f"lib/{model}", f"library {library and library.group(1)} (expected {expected}), cell {DESIGN} "
            f"{'found' if cell else 'missing'}, {arcs} setup and hold arcs, {len(missing)} listed pins missing "
            f"{missing[:4]}")


# The comparison of every port with the block's own timing. It must be that
# of the models in the folder, so their digests are checked first.
def check_bounds(folder):
    path = os.path.join(folder, f"{DESIGN}_lib_compare.txt")
    text = read_text(path, "lib/compare")
    if text is None:
        return
    for model in MODELS:
        corner, side = model.removesuffix(".lib").split("_")[1:]
        recorded = re.search(rf"^Model {corner} {side}: {re.escape(model)} sha256 (\S+)$", text, re.M)
        model_path = os.path.join(folder, model)
        actual = "missing"
        if os.path.isfile(model_path):
            with open(model_path, "rb") as handle:
                actual = hashlib.sha256(handle.read()).hexdigest()
        same = actual != "missing" and recorded is not None and recorded.group(1) == actual
        verdict(same, f"lib/compared/{corner}/{side}",
                f"{model} {'is the file compared' if same else 'is not the file compared'} ({actual[:12]})")
    section = re.search(r"^SUMMARY\n(.*?)\n\n", text, re.M | re.S)
    lines = section.group(1).splitlines() if section else []
    if not lines or lines[0].split() != ["corner", "check", "rows", "no_arc", "worst_optimism", "at"]:
        verdict(False, "lib/compare", f"{path} has no summary table")
        return
    found = {}
    for line in lines[1:]:
        match = re.fullmatch(r"(\w+)\s+(\w+)\s+(\d+)\s+(\d+)\s+([-+]\d+\.\d+|-)\s+(.*)", line)
        if not match:
            verdict(False, "lib/compare", f"unparsed summary line: {line}")
            continue
        found[(match.group(1), match.group(2))] = match.groups()[2:]
    for corner in CORNERS:
        for check in BOUND_CHECKS:
            if (corner, check) not in found:
                verdict(False, f"lib/bound/{corner}/{check}", "not in the comparison")
                continue
            rows, no_arc, worst, where = found[(corner, check)]
            ok = int(rows) > 0 and int(no_arc) == 0 and worst != "-" and float(worst) <= TOLERANCE
            verdict(ok, f"lib/bound/{corner}/{check}",
                    f"{rows} figures, {no_arc} without an arc, worst optimism {worst} ps at {where}"
                    f" (limit {TOLERANCE:.1f} ps)")


def check_netlists(folder):
    for name, supplied in ((f"{DESIGN}.v", False), (f"{DESIGN}_physical.v", True)):
        text = read_text(os.path.join(folder, name), f"netlist/{name}")
        if text is None:
            continue
        module = re.search(rf"^module\s+{DESIGN}\b", text, re.M)
        supplies = all(re.search(rf"^\s*(inout|input)\s+{net}\s*;", text, re.M) for net in SUPPLIES)
        verdict(module is not None and supplies == supplied, f"netlist/{name}",
                f"module {DESIGN} {'found' if module else 'missing'}, supply ports {'present' if supplies else 'absent'}")


def check_spef(folder):
    path = os.path.join(folder, f"{DESIGN}.spef")
    try:
        with open(path) as handle:
            head = handle.read(4000)
    except OSError as error:
        verdict(False, "spef", f"cannot read {path}: {error.strerror}")
        return
    design = re.search(r'^\*DESIGN\s+"([^"]+)"', head, re.M)
    verdict(head.startswith("*SPEF") and design and design.group(1) == DESIGN, "spef",
            f"design {design and design.group(1)}")


def check_sdc(folder):
    for mode, value in MODES.items():
        for grade, period in GRADES.items():
            item = f"sdc/{mode}_{grade}"
            text = read_text(os.path.join(folder, f"{DESIGN}_{mode}_{grade}.sdc"), item)
            if text is None:
                continue
            clocks = [clock for clock in CLOCKS if re.search(rf"^create_clock\s+-name\s+{clock}\s", text, re.M)]
            core = re.search(r"^create_clock\s+-name\s+clk\s+-period\s+(\S+)", text, re.M)
            expected = period if mode == "func" else SHIFT_PERIOD
            sourced = re.search(r"^\s*source\s", text, re.M)
            case = re.search(r"^set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?scan_en\}?\]", text, re.M)
            good_period = bool(core) and abs(float(core.group(1)) - expected) < 0.01
            verdict(len(clocks) == len(CLOCKS) and good_period and not sourced and case and case.group(1) == value,
                    item, f"clocks {clocks}, clk period {core and core.group(1)} (expected {expected:g}), "
                    f"scan_en at {case and case.group(1)} (expected {value}), "
                    f"{'sources a script' if sourced else 'self-contained'}")


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Check the hand-off folder of the block.")
    parser.add_argument("--handoff", required=True, help="hand-off folder")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--pins", required=True, help="the flow's pin file")
    parser.add_argument("--lyp", required=True, help="the kit's KLayout layer properties")
    args = parser.parse_args()
    folder = args.handoff

    for view in VIEWS:
        path = os.path.join(folder, view)
        size = os.path.getsize(path) if os.path.isfile(path) else None
        verdict(bool(size), f"view/{view}", "missing" if size is None else f"{size} bytes")

    pins = read_pins(args.pins)
    copy = read_text(os.path.join(folder, f"{DESIGN}.pins"), "pins/copy")
    reference = read_text(args.pins, "pins/copy")
    if copy is not None and reference is not None:
        verdict(copy == reference, "pins/copy", f"the hand-off pin file {'equals' if copy == reference else 'differs from'} "
                f"{args.pins}")

    tech = read_tech(os.path.join(folder, TECH_LEF))
    layout = read_def(args.def_file)
    lef = read_lef(os.path.join(folder, f"{DESIGN}.lef"))
    if lef and layout and tech and pins:
        check_lef(lef, layout, pins, tech)
    else:
        verdict(False, "lef/checks", "skipped, as the LEF, DEF, technology or pin file could not be read")

    check_gds(os.path.join(folder, f"{DESIGN}.gds"), args.lyp)
    for model in MODELS:
        check_liberty(folder, model, pins)
    check_bounds(folder)
    check_netlists(folder)
    check_spef(folder)
    check_sdc(folder)

    print(f"handoff-check: {verdict.passed} passed, {verdict.failed} failed")
    sys.exit(1 if verdict.failed else 0)


if __name__ == "__main__":
    main()

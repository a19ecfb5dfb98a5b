import argparse
import itertools
import re
import sys

# SPARE CELL FUNCTIONS
SPARE_FUNCTIONS = {
    "INV": ("INVx1", lambda a: not a),
    "BUF": ("BUFx2", lambda a: a),
    "NAND2": ("NAND2x1", lambda a, b: not (a and b)),
    "NOR2": ("NOR2x1", lambda a, b: not (a or b)),
    "AND2": ("AND2x2", lambda a, b: a and b),
    "OR2": ("OR2x2", lambda a, b: a or b),
    "XOR2": ("XOR2x2", lambda a, b: a != b),
    "AOI21": ("AOI21x1", lambda a1, a2, b: not (a1 and a2 or b)),
    "OAI21": ("OAI21x1", lambda a1, a2, b: not ((a1 or a2) and b)),
    "AOI22": ("AOI22x1", lambda a1, a2, b1, b2: not (a1 and a2 or b1 and b2)),
    "OAI22": ("OAI22x1", lambda a1, a2, b1, b2: not ((a1 or a2) and (b1 or b2))),
}

# DECOMPOSITIONS
# Each cell type of a change: its function, and the same function built from
# spare cells. The table is proved by truth table before it is used.
DECOMPOSITIONS = {
    "INVx1": ("not a", "INV(a)"),
    "NAND2x1": ("not (a and b)", "NAND2(a, b)"),
    "NOR2x1": ("not (a or b)", "NOR2(a, b)"),
    "AOI21x1": ("not (a1 and a2 or b)", "AOI21(a1, a2, b)"),
    "OAI21x1": ("not ((a1 or a2) and b)", "OAI21(a1, a2, b)"),
    "XOR2x2": ("a != b", "XOR2(a, b)"),
    "XNOR2x2": ("a == b", "INV(XOR2(a, b))"),
    "AO21x1": ("a1 and a2 or b", "INV(AOI21(a1, a2, b))"),
    "OA21x2": ("(a1 or a2) and b", "INV(OAI21(a1, a2, b))"),
    "OA22x2": ("(a1 or a2) and (b1 or b2)", "INV(OAI22(a1, a2, b1, b2))"),
    "OA211x2": ("(a1 or a2) and b and c", "NOR2(OAI21(a1, a2, b), INV(c))"),
    "OA222x2": ("(a1 or a2) and (b1 or b2) and (c1 or c2)", "NOR2(OAI22(a1, a2, b1, b2), NOR2(c1, c2))"),
    "AO32x1": ("a1 and a2 and a3 or b1 and b2", "INV(AOI22(AND2(a1, a2), a3, b1, b2))"),
    "OR3x1": ("a or b or c", "OR2(OR2(a, b), c)"),
    "AND3x1": ("a and b and c", "NOR2(NAND2(a, b), INV(c))"),
    "AND4x1": ("a and b and c and d", "NOR2(NAND2(a, b), NAND2(c, d))"),
    "AND5x1": ("a and b and c and d and e", "INV(NAND2(NOR2(NAND2(a, b), NAND2(c, d)), e))"),
}

# A scan flop of a change takes a spare flop on the same clock.
FLOPS = {"SDFHx1": "SDFHx1"}


def spare_cells(formula):
    cells = {}
    for name in re.findall(r"([A-Z][A-Z0-9]*)\(", formula):
        spare = SPARE_FUNCTIONS[name][0]
        cells[spare] = cells.get(spare, 0) + 1
    return cells


def prove(cell, function, formula):
    inputs = sorted(set(re.findall(r"\b[a-e][0-9]?\b", function)))
    names = {name: entry[1] for name, entry in SPARE_FUNCTIONS.items()}
    for values in itertools.product((False, True), repeat=len(inputs)):
        scope = dict(zip(inputs, values))
        if bool(eval(function, {}, scope)) != bool(eval(formula, dict(names), scope)):
            sys.exit(f"decomposition of {cell} is wrong at {scope}")


def read_gates(path):
    demand = {}
    flops = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split("#")[0].split()
            if not fields:
                continue
            if len(fields) not in (2, 3) or not fields[1].isdigit():
                sys.exit(f"{path}:{number}: expected a cell type, a count and, for a flop, its clock")
            cell, count = fields[0], int(fields[1])
            if cell in FLOPS:
                if len(fields) != 3:
                    sys.exit(f"{path}:{number}: a flop needs its clock")
                key = f"{FLOPS[cell]}/{fields[2]}"
                demand[key] = demand.get(key, 0) + count
                flops += count
                continue
            if cell not in DECOMPOSITIONS:
                sys.exit(f"{path}:{number}: no decomposition for {cell}")
            for spare, uses in spare_cells(DECOMPOSITIONS[cell][1]).items():
                demand[spare] = demand.get(spare, 0) + uses * count
    return demand, flops


def read_spares(path):
    centroids = {}
    groups = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "region":
                centroids[fields[1]] = (float(fields[8]), float(fields[9]))
            elif fields[0] == "group":
                cells = dict((key, int(value)) for key, value in (field.split("=") for field in fields[6:]))
                if not cells:
                    sys.exit(f"{path}:{number}: group without cell counts")
                groups.append({"index": int(fields[1]), "x": float(fields[2]), "y": float(fields[3]),
                               "region": fields[4], "cells": cells})
            elif fields[0] not in ("cells", "total", "distance", "displacement"):
                sys.exit(f"{path}:{number}: unexpected line")
    if "registers" not in centroids or not groups:
        sys.exit(f"{path}: no register block centroid or no groups")
    return centroids, groups


def main():
    parser = argparse.ArgumentParser(description="Maps a change onto the spare cells nearest the register block.")
    parser.add_argument("--spares", required=True, help="spare report of the placed design (4_spares.txt)")
    parser.add_argument("--gates", required=True, help="cell types and counts of the change")
    parser.add_argument("--groups", type=int, help="use only this many of the nearest groups")
    args = parser.parse_args()

    for cell, (function, formula) in DECOMPOSITIONS.items():
        prove(cell, function, formula)

    demand, flops = read_gates(args.gates)
    centroids, groups = read_spares(args.spares)
    centre_x, centre_y = centroids["registers"]
    for group in groups:
        group["distance"] = abs(group["x"] - centre_x) + abs(group["y"] - centre_y)
    groups.sort(key=lambda group: group["distance"])
    if args.groups is not None:
        groups = groups[: args.groups]

    # Nearest groups first, each giving what is still wanted
    remaining = dict(demand)
    used = []
    for group in groups:
        if not any(remaining.values()):
            break
        taken = {}
        for spare, wanted in remaining.items():
            count = min(wanted, group["cells"].get(spare, 0))
            if count:
                taken[spare] = count
                remaining[spare] -= count
        if taken:
            used.append((group, taken))

    print(f"change: {sum(demand.values()) - flops} spare gates and {flops} spare flops, "
          f"register block centroid at {centre_x:.2f} {centre_y:.2f} um")
    print(f"{'spare cell':16} {'used':>5}")
    for spare in sorted(demand):
        print(f"{spare:16} {demand[spare] - remaining[spare]:5}")
    print(f"{'group':>5} {'region':10} {'distance':>9}  cells taken")
    for group, taken in used:
        listed = " ".join(f"{spare}={count}" for spare, count in sorted(taken.items()))
        print(f"{group['index']:5} {group['region']:10} {group['distance']:7.1f} um  {listed}")

    short = {spare: count for spare, count in remaining.items() if count}
    if short:
        print(f"FAIL spares/eco: {len(groups)} groups leave "
              + ", ".join(f"{count} {spare}" for spare, count in sorted(short.items())) + " uncovered")
        return 1
    print(f"pass spares/eco: {len(used)} groups used, farthest {used[-1][0]['distance']:.1f} um "
          f"from the register block centroid")
    return 0


if __name__ == "__main__":
    sys.exit(main())

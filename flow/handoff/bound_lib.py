import argparse
import bisect
import csv
import math

from liberty import fail, numbers, only_cell, pins, read_liberty, write_liberty

ASYNCHRONOUS = ("rst_n", "reg_rst_n")
CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}
TABLES = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}
OUTPUT_LOAD = 4.0  # fF, as in the block's constraints

SIDES = {"early": ("out_min", math.floor), "late": ("out_max", math.ceil)}
SLEWS = {"rise_transition": "rise", "fall_transition": "fall"}
SLEW_SIDES = {"early": ("slew_min", min), "late": ("slew_max", max)}
INSERTION = {"min_clock_tree_path": ("insertion_min", math.floor),
             "max_clock_tree_path": ("insertion_max", math.ceil)}

# The table over load from write_timing_model follows the port's driver
# only, and the block's own output also slows with the wire behind it. The
# early model is therefore fitted to the block both with the constraints'
# load and with none, the chip's range. The late model keeps the driver's
# slope with the cell derate, which is the shallower, so below the load of
# the constraints it stays late.
LATE_DERATE = 1.05

# Figures that a stronger chip driver moves the unsafe way, and the sign of
# the guard on each.
GUARDED = {"out_min": -1, "setup": 1, "hold": 1}


def read_figures(path):
    figures = {}
    with open(path, newline="") as handle:
        for record in csv.DictReader(handle):
            if record["figure"] == "none":
                continue
            figures[(record["port"], record["clock"], record["figure"], record["transition"])] = float(record["ps"])
    if not figures:
        fail(f"{path} holds no figures")
    return figures


def at_load(index, values, load):
    i = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    x0, x1, y0, y1 = index[i - 1], index[i], values[i - 1], values[i]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def outward(value, rounding):
    return rounding(value * 1000) / 1000


def shift_of(key, block, raw, raw_path):
    if key not in block:
        fail(f"the block has no {' '.join(key[2:])} figure of {key[0]} to {key[1]}, the model has one")
    if key not in raw:
        fail(f"the harness found no {' '.join(key[2:])} figure of {key[0]} to {key[1]} on {raw_path}")
    return block[key] - raw[key]


# One shift for the whole table, the larger of those at the constraints'
# load and with none in the late model and the smaller in the early one, so
# that the model is on the safe side at both loads and keeps the driver's
# slope beyond them.
def bound_slew(table, pin_name, clock, side, block, raw, raw_path, used):
    figure, pick = SLEW_SIDES[side]
    rounding = SIDES[side][1]
    shifts = []
    for suffix in ("", "_unloaded"):
        key = (pin_name, clock, figure + suffix, SLEWS[table.kind])
        used.add(key)
        shifts.append(shift_of(key, block, raw, raw_path))
    shift = pick(shifts)
    table.set_values([max(outward(value + shift, rounding), 0.0) for value in numbers(table.attributes["values"])])


def bound(raw_path, side, block, raw, name, guard):
    root = read_liberty(raw_path)
    library, cell = only_cell(root, raw_path, "smem")
    library.line = library.line.replace(f"({library.name})", f"({name})")
    library.name = name
    figure_name, rounding = SIDES[side]
    used = set()

    # A check that the block's constraints leave out, such as a hold across
    # the asynchronous clocks, gets no arc either.
    unchecked = []

    for pin in pins(cell):
        for timing in pin.groups("timing"):
            kind = timing.attributes.get("timing_type")
            clock = timing.attributes.get("related_pin")

            # The chip sees these with -include_internal_latency, for its skew
            # and for balancing its tree, so both models state the block's
            # earliest and latest register clock arrival.
            if kind in INSERTION:
                figure, insertion_rounding = INSERTION[kind]
                for table in timing.children:
                    if table.kind not in ("cell_rise", "cell_fall"):
                        continue
                    key = (pin.name, pin.name, figure, TABLES[table.kind])
                    used.add(key)
                    shift = shift_of(key, block, raw, raw_path)
                    table.set_values([outward(value + shift, insertion_rounding)
                                      for value in numbers(table.attributes["values"])])
                continue
            if kind in CHECKS and pin.name in ASYNCHRONOUS:
                pin.remove(timing)
                continue
            if kind not in CHECKS and kind != "rising_edge":
                fail(f"{raw_path}: arc {kind} of {pin.name} is of a type this script does not bound")
            figure = CHECKS.get(kind, figure_name)
            for table in timing.children:
                if table.kind in SLEWS and kind == "rising_edge":
                    bound_slew(table, pin.name, clock, side, block, raw, raw_path, used)
                    continue
                if table.kind not in TABLES:
                    continue
                key = (pin.name, clock, figure, TABLES[table.kind])
                if key not in block and figure in CHECKS.values():
                    timing.remove(table)
                    unchecked.append(" ".join(key))
                    continue
                if key not in block:
                    fail(f"the block has no {' '.join(key[2:])} figure of {pin.name} to {clock}, the model has one")
                if key not in raw:
                    fail(f"the harness found no {' '.join(key[2:])} figure of {pin.name} to {clock} on {raw_path}")
                used.add(key)
                shift = block[key] - raw[key] + GUARDED.get(figure, 0) * guard
                values = numbers(table.attributes["values"])
                if figure in CHECKS.values():
                    table.set_values([outward(value + shift, math.ceil) for value in values])
                    continue
                index = numbers(table.attributes.get("index_1", ""))
                if len(index) != len(values) or len(index) < 2:
                    fail(f"{raw_path}: {pin.name} {table.kind} is not a table over load")
                bare = float(pin.attributes["capacitance"])
                if side == "late":
                    reference = at_load(index, values, bare + OUTPUT_LOAD)
                    table.set_values([outward(reference + shift + LATE_DERATE * (value - reference), rounding)
                                      for value in values])
                    continue
                unloaded = (pin.name, clock, "out_min_unloaded", TABLES[table.kind])
                if unloaded not in block or unloaded not in raw:
                    fail(f"no unloaded {' '.join(unloaded[2:])} figure of {pin.name} to {clock}")
                used.add(unloaded)
                shift_unloaded = block[unloaded] - raw[unloaded] - guard
                slope = (shift - shift_unloaded) / OUTPUT_LOAD
                table.set_values([outward(value + shift_unloaded + slope * (load - bare), rounding)
                                  for load, value in zip(index, values)])
            if not any(table.kind in TABLES for table in timing.children):
                pin.remove(timing)

    # A check of the block with no arc in the model would leave the chip
    # unchecked there, so it stops the build.
    slew_name = SLEW_SIDES[side][0]
    calibrated = ("setup", "hold", figure_name, "out_min_unloaded" if side == "early" else figure_name,
                  slew_name, slew_name + "_unloaded", "insertion_min", "insertion_max")
    missing = sorted(key for key in block if key not in used and key[2] in calibrated and key[0] not in ASYNCHRONOUS)
    if missing:
        fail(f"{len(missing)} block figures have no arc in the model, the first {' '.join(missing[0])}")
    if unchecked:
        print(f"bound_lib: {side}: no arc where the block has no check: {', '.join(unchecked)}")
    return root


def main():
    parser = argparse.ArgumentParser(description="Write early and late models that bound the block's port timing.")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--raw", required=True, help="model from write_timing_model")
    parser.add_argument("--block", required=True, help="port figures of the block")
    parser.add_argument("--raw-figures", required=True, help="port figures of the raw model in its harness")
    parser.add_argument("--early", required=True)
    parser.add_argument("--late", required=True)
    parser.add_argument("--guard", type=float, default=0.0,
                        help="ps taken off the earliest output and added to setup and hold")
    args = parser.parse_args()

    block = read_figures(args.block)
    raw = read_figures(args.raw_figures)
    for side, path in (("early", args.early), ("late", args.late)):
        write_liberty(bound(args.raw, side, block, raw, f"smem_{args.corner}_{side}", args.guard), path,
                      f"Generated by flow/handoff/bound_lib.py from write_timing_model and the block's timing at {args.corner}.")
        print(f"bound_lib: {path} written")


if __name__ == "__main__":
    main()

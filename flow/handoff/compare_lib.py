import argparse
import csv
import hashlib
import os
import re
import sys

from liberty import only_cell, pins, read_liberty

ASYNCHRONOUS = ("rst_n", "reg_rst_n")
CLOCKS = ("clk", "reg_clk")
SUPPLIES = ("VDD", "VSS")
CHECKS = ("setup", "hold", "out_min", "out_max", "out_min_unloaded", "out_max_unloaded", "slew_min", "slew_max",
          "slew_min_unloaded", "slew_max_unloaded", "insertion_min", "insertion_max")
NAMES = {"setup": "setup", "hold": "hold", "out_min": "clock-to-output min", "out_max": "clock-to-output max",
         "out_min_unloaded": "clock-to-output min, no load", "out_max_unloaded": "clock-to-output max, no load",
         "slew_min": "output slew min", "slew_max": "output slew max", "slew_min_unloaded": "output slew min, no load",
         "slew_max_unloaded": "output slew max, no load", "insertion_min": "clock insertion min",
         "insertion_max": "clock insertion max"}
TOLERANCE = 1.0  # ps


def fail(message):
    sys.exit("compare_lib: " + message)


def read_figures(path):
    figures = {}
    ports = set()
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != ["corner", "port", "direction", "clock", "figure", "transition", "ps"]:
            fail(f"{path} has the columns {reader.fieldnames}")
        for record in reader:
            ports.add(record["port"])
            if record["figure"] == "none":
                continue
            key = (record["port"], record["clock"], record["figure"], record["transition"])
            figures[key] = float(record["ps"])
    if not figures:
        fail(f"{path} holds no figures")
    return figures, ports


# Positive optimism is a model figure on the side that hides a miss: a
# smaller setup or hold, an earlier latest or a later earliest output, a
# faster slowest or a slower fastest slew, a later earliest or an earlier
# latest clock insertion.
def optimism(figure, model, block):
    return model - block if "_min" in figure else block - model


def digest(path):
    if not os.path.isfile(path):
        return "missing"
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def port_list(names):
    buses = {}
    singles = []
    for name in names:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            singles.append(name)
    for bus, bits in sorted(buses.items()):
        bits.sort()
        runs = []
        for bit in bits:
            if runs and bit == runs[-1][1] + 1:
                runs[-1][1] = bit
            else:
                runs.append([bit, bit])
        singles += [f"{bus}[{low}]" if low == high else f"{bus}[{low}:{high}]" for low, high in runs]
    return " ".join(sorted(singles)) or "none"


# WHAT THE MODEL HOLDS
def scope(path):
    _, cell = only_cell(read_liberty(path), path, "smem")
    kinds = {}
    bare = []
    for pin in pins(cell):
        found = {timing.attributes.get("timing_type") for timing in pin.groups("timing")}
        for kind in found:
            kinds.setdefault(kind, 0)
            kinds[kind] += 1
        if not found and pin.name not in CLOCKS + SUPPLIES:
            bare.append(pin.name)
    lines = ["Arc types (pins): " + ", ".join(f"{kind} ({count})" for kind, count in sorted(kinds.items())) + "."]
    if not any(kind.startswith(("recovery", "removal")) for kind in kinds):
        lines.append("There are no recovery or removal arcs.")
    lines.append(f"Pins without any arc ({len(bare)}): {port_list(bare)}.")
    return lines


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Set the block's models against its own port timing.")
    parser.add_argument("--corner", nargs=5, action="append", required=True,
                        metavar=("CORNER", "BLOCK_CSV", "MODEL_CSV", "EARLY_LIB", "LATE_LIB"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows = []
    summary = []
    notes = []
    for corner, block_path, model_path, early, late in args.corner:
        block, block_ports = read_figures(block_path)
        model, model_ports = read_figures(model_path)
        if block_ports != model_ports:
            fail(f"{corner}: the block and the model differ in ports, "
                 f"{port_list(block_ports ^ model_ports)}")
        worst = {check: None for check in CHECKS}
        counts = {check: [0, 0] for check in CHECKS}
        for key in sorted(set(block) | set(model)):
            port, clock, figure, transition = key
            block_value, model_value = block.get(key), model.get(key)
            if figure not in CHECKS:
                fail(f"{corner}: unknown figure {figure} of {port}")
            if port in ASYNCHRONOUS:
                rows.append([port, clock, NAMES[figure], transition, corner, model_value, block_value, None,
                             "not bounded, see the notes"])
                continue
            if block_value is None:
                rows.append([port, clock, NAMES[figure], transition, corner, model_value, None, None,
                             "model only"])
                continue
            counts[figure][0] += 1
            if model_value is None:
                counts[figure][1] += 1
                rows.append([port, clock, NAMES[figure], transition, corner, None, block_value, None, "no arc"])
                continue
            value = optimism(figure, model_value, block_value)
            if worst[figure] is None or value > worst[figure][0]:
                worst[figure] = (value, f"{port} {transition} {clock}")
            rows.append([port, clock, NAMES[figure], transition, corner, model_value, block_value, value,
                         "OPTIMISTIC" if value > TOLERANCE else ""])
        for check in CHECKS:
            value, where = worst[check] or (None, "-")
            summary.append([corner, check, str(counts[check][0]), str(counts[check][1]),
                            "-" if value is None else f"{value:+.3f}", where])
        bare = sorted(block_ports - {key[0] for key in block})
        notes.append(f"Ports with no figure in the block at {corner} ({len(bare)}): {port_list(bare)}.")
        for side, path in (("early", early), ("late", late)):
            notes.append(f"Model {corner} {side}: {os.path.basename(path)} sha256 {digest(path)}")
            if os.path.isfile(path):
                notes += [f"  {line}" for line in scope(path)]

    def table(header, body):
        widths = [max(len(str(row[i])) for row in body + [header]) for i in range(len(header))]
        return ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
                for row in [header] + body]

    def text(value):
        return "-" if value is None else f"{value:.3f}"

    lines = [
        "Early and late models against the block's own port timing, in ps, on the same extraction. Both are",
        "timed with the block's drivers and with 4 fF or no load at the outputs, the block with its derates",
        "and the models with none. Slews are those at the output pins, and clock insertion runs from the",
        "clock's driver to the earliest and the latest register clock pin.",
        "Optimism is the amount by which a model figure would hide a miss, and any above",
        f"{TOLERANCE:.1f} ps fails the hand-off check. The resets enter synchronizers and get no arc.",
        "",
        "SUMMARY",
    ]
    lines += table(["corner", "check", "rows", "no_arc", "worst_optimism", "at"], summary)
    lines += ["", "NOTES"] + notes + ["", "ROWS"]
    lines += table(["port", "clock", "figure", "transition", "corner", "model", "block", "optimism", "remark"],
                   [row[:5] + [text(row[5]), text(row[6]), text(row[7]), row[8]] for row in rows])
    temporary = args.out + ".new"
    with open(temporary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(temporary, args.out)
    for row in summary:
        print("compare_lib: " + " ".join(row))


if __name__ == "__main__":
    main()

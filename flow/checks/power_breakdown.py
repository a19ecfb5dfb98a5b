import argparse
import csv
import json
import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LEFS = [
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "fakeram_256x128.lef",
]
POWER_COLUMNS = ["internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE = 1e-3

SRAM = "SRAMs"
GATES = "clock gates"
REGISTERS = "registers"
TREE = "clock tree buffers"
DELAY = "clock delay buffers"
LOADS = "dummy loads"
CLOCK_OTHER = "other clock-net buffers"
HOLD = "hold buffers"
PORTS = "port buffers"
REPAIR = "repair buffers"
LOGIC = "combinational logic"
SPARES = "spare cells"
PHYSICAL = "tap, fill and decap"
UNCLASSIFIED = "unclassified"

NAME_CLASSES = [
    (TREE, ("clkbuf",)),
    (DELAY, ("clock_delay_",)),
    (LOADS, ("clkload",)),
    (HOLD, ("hold",)),
    (PORTS, ("input", "output")),
    (REPAIR, ("place", "load", "rebuffer", "split", "wire", "max_")),
]
CLOCK_CLASSES = {TREE, DELAY, LOADS, GATES, CLOCK_OTHER}


def fail(message):
    print(f"Error: power_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def need(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    return path


def close(value, expected):
    return abs(value - expected) <= TOLERANCE * abs(expected)


def check(label, value, expected, unit):
    ok = close(value, expected)
    print(f"check {label}: {value:.4f} {unit}, report.json {expected:.4f} {unit}: "
          f"{'match' if ok else 'MISMATCH'}")
    if not ok:
        fail(f"{label} differs from report.json by more than {TOLERANCE:.1%}")


# INPUTS
def read_sizes():
    sizes = {}
    for name in LEFS:
        path = need(os.path.join(FLOW_HOME, "platforms/asap7/lef", name))
        macro = None
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["END"] and macro and words[1:2] == [macro]:
                    macro = None
                elif words[:1] == ["SIZE"] and macro:
                    try:
                        sizes[macro] = float(words[1]) * float(words[3])
                    except (IndexError, ValueError):
                        fail(f"{path}:{number}: cannot read '{line.strip()}'")
    return sizes


def read_power(path, columns):
    rows = []
    with open(need(path), newline="") as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split("\t") != columns:
        fail(f"{path}:1: header is not {' '.join(columns)}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            fail(f"{path}:{number}: expected {len(columns)} fields, found {len(fields)}")
        row = dict(zip(columns, fields))
        try:
            for key in POWER_COLUMNS:
                row[key] = float(row[key])
        except ValueError:
            fail(f"{path}:{number}: cannot read '{line}'")
        parts = row["internal_w"] + row["switching_w"] + row["leakage_w"]
        if abs(parts - row["total_w"]) > 1e-6 * abs(row["total_w"]) + 1e-15:
            fail(f"{path}:{number}: total is not internal + switching + leakage")
        rows.append(row)
    if not rows:
        fail(f"{path} has no instances")
    return rows


def read_figures(path):
    try:
        with open(need(path)) as handle:
            figures = json.load(handle)["figures"]
    except (ValueError, KeyError) as error:
        fail(f"{path}: cannot read figures ({error})")
    keys = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
            "macro_power_mw", "clock_power_mw", "sequential_power_mw",
            "cell_area_um2", "macro_area_um2"]
    missing = [key for key in keys if key not in figures]
    if missing:
        fail(f"{path} lacks {', '.join(missing)}")
    return figures


# CLASSES
def classify(name, cell):
    if cell.startswith("fakeram"):
        return SRAM
    if re.match(r"(TAPCELL|FILLER|DECAP)", cell):
        return PHYSICAL
    if cell.startswith("ICG"):
        return GATES
    if re.match(r"(SDF|DFF)", cell):
        return REGISTERS
    if name.startswith("spare_"):
        return SPARES
    for group, prefixes in NAME_CLASSES:
        if name.startswith(prefixes):
            return group
    if re.fullmatch(r"_\d+_", name):
        return LOGIC
    return UNCLASSIFIED


def prefix_counts(names):
    counts = {}
    for name in names:
        key = re.sub(r"[\d_\[].*", "", name) + "*"
        counts[key] = counts.get(key, 0) + 1
    return ", ".join(f"{count} {key}" for key, count in sorted(counts.items()))


class Sum:
    def __init__(self):
        self.count = 0
        self.power = [0.0] * 4
        self.area = 0.0

    def add(self, power, area, count=1):
        self.count += count
        self.power = [a + b for a, b in zip(self.power, power)]
        self.area += area


def main():
    parser = argparse.ArgumentParser(description="Power and cell area of a sign-off run by class.")
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--clock-pins", help="table written by clock_pin_power.tcl")
    parser.add_argument("--csv", help="also write the table here")
    args = parser.parse_args()

    figures = read_figures(os.path.join(args.run, "report.json"))
    sizes = read_sizes()
    rows = read_power(os.path.join(args.run, "power/instances.tsv"),
                      ["instance", "cell"] + POWER_COLUMNS)

    # CLOCK-ONLY RUN
    clock_pins = None
    if args.clock_pins:
        clock_pins = {row["instance"]: row for row in read_power(
            args.clock_pins, ["instance", "cell", "drives_clock"] + POWER_COLUMNS)}

    # SORT INSTANCES
    sums = {}
    members = {}
    for row in rows:
        cell = row["cell"]
        group = classify(row["instance"], cell)
        if clock_pins and group not in CLOCK_CLASSES:
            measured = clock_pins.get(row["instance"])
            if measured and measured["drives_clock"] == "1":
                group = CLOCK_OTHER
        if group != PHYSICAL and cell not in sizes:
            fail(f"cell {cell} of {row['instance']} is in none of the LEFs")
        area = 0.0 if group == PHYSICAL else sizes[cell]
        sums.setdefault(group, Sum()).add([row[key] for key in POWER_COLUMNS], area)
        members.setdefault(group, []).append(row["instance"])

    # CHECKS AGAINST SIGN-OFF
    table = Sum()
    for group_sum in sums.values():
        table.add(group_sum.power, group_sum.area, group_sum.count)
    table_mw = [watts * 1e3 for watts in table.power]
    for index, key in enumerate(["internal_power_mw", "switching_power_mw", "leakage_power_mw"]):
        check(f"table {key.replace('_mw', '')}", table_mw[index], figures[key], "mW")
    srams = sums.get(SRAM, Sum())
    sram_mw = srams.power[3] * 1e3
    allowance = figures["power_mw"] - table_mw[3]
    print(f"SRAM fixed allowance: report.json power_mw {figures['power_mw']:.4f} mW - table "
          f"{table_mw[3]:.4f} mW = {allowance:.4f} mW, "
          f"{allowance / max(srams.count, 1):.4f} mW for each of {srams.count} SRAMs")
    check("table SRAMs + allowance (macro_power)", sram_mw + allowance, figures["macro_power_mw"], "mW")
    check("table + allowance (power)", table_mw[3] + allowance, figures["power_mw"], "mW")
    cell_area = table.area - srams.area
    check("standard cell area without tap, fill and decap (cell_area)", cell_area,
          figures["cell_area_um2"], "um2")
    check("SRAM area (macro_area)", srams.area, figures["macro_area_um2"], "um2")
    print(f"note: registers {sums.get(REGISTERS, Sum()).power[3] * 1e3:.4f} mW, report.json "
          f"sequential_power_mw {figures['sequential_power_mw']:.4f} mW")

    if UNCLASSIFIED in sums:
        names = members[UNCLASSIFIED]
        print(f"warning: {len(names)} instances fall in no class ({prefix_counts(names)}):")
        print("  " + " ".join(names[:50]) + (" ..." if len(names) > 50 else ""))
    if CLOCK_OTHER in sums:
        print(f"note: {sums[CLOCK_OTHER].count} buffers drive clock nets without a clock name "
              f"({prefix_counts(members[CLOCK_OTHER])}); shown as {CLOCK_OTHER}")

    # CLOCK PIN SHARE
    split = {}
    if clock_pins is None:
        print("register clock-pin share not measured (no --clock-pins table); "
              "registers are shown whole")
    else:
        # The SRAM model charges its whole access energy to the clock pin on
        # every edge, so the SRAMs stay whole.
        for group in (REGISTERS,):
            share = Sum()
            for name in members.get(group, []):
                if name not in clock_pins:
                    fail(f"{name} is missing from {args.clock_pins}")
                share.add([clock_pins[name]["internal_w"], 0.0, 0.0, clock_pins[name]["internal_w"]], 0.0)
            if share.power[0] > sums[group].power[0] * (1 + TOLERANCE):
                fail(f"{group} clock-pin internal power exceeds their whole internal power")
            split[group] = share
        full = {row["instance"]: row["total_w"] for row in rows}
        drivers = [row for row in clock_pins.values()
                   if row["drives_clock"] == "1" and not row["cell"].startswith("ICG")]
        if any(row["instance"] not in full for row in drivers):
            fail(f"{args.clock_pins} names instances that are not in instances.tsv")
        measured = sum(row["total_w"] for row in drivers) * 1e3
        expected = sum(full[row["instance"]] for row in drivers) * 1e3
        ok = close(measured, expected)
        print(f"check clock buffers under clock-only activity: {measured:.4f} mW, instances.tsv "
              f"{expected:.4f} mW: {'match' if ok else 'MISMATCH'}")
        if not ok:
            fail("the clock-only run does not reproduce the clock buffers' power")

    # TABLE
    lines = []

    def line(label, group_sum, area=True):
        if group_sum is None or group_sum.count == 0:
            return
        lines.append([label, str(group_sum.count)] + [f"{watts * 1e3:.4f}" for watts in group_sum.power]
                     + [f"{group_sum.area:.2f}" if area else "-"])

    def rest(group):
        whole = sums.get(group)
        if whole is None or group not in split:
            return whole
        remainder = Sum()
        remainder.add([a - b for a, b in zip(whole.power, split[group].power)], whole.area, whole.count)
        return remainder

    clock = Sum()
    for group in (TREE, DELAY, LOADS, GATES, CLOCK_OTHER):
        line(group, sums.get(group))
        if group in sums:
            clock.add(sums[group].power, sums[group].area, sums[group].count)
    if split:
        line("register clock pins", split[REGISTERS], area=False)
        for share in split.values():
            clock.add(share.power, 0.0, 0)
        line("clock network", clock)
        cells_mw = (clock.power[3] - sum(share.power[3] for share in split.values())) * 1e3
        print(f"note: clock network cells {cells_mw:.4f} mW, report.json clock_power_mw "
              f"{figures['clock_power_mw']:.4f} mW")
    else:
        line("clock network without register pins", clock)
    lines.append(None)
    line("register data" if split else REGISTERS, rest(REGISTERS))
    line(SRAM, sums.get(SRAM))
    for group in (HOLD, PORTS, REPAIR, SPARES, LOGIC, UNCLASSIFIED):
        line(group, sums.get(group))
    line(PHYSICAL, sums.get(PHYSICAL), area=False)
    lines.append(None)
    line("instances.tsv total", table)
    lines.append(["SRAM fixed allowance", str(srams.count), "-", "-", "-", f"{allowance:.4f}", "-"])
    lines.append(["report.json power_mw", "-", "-", "-", "-", f"{figures['power_mw']:.4f}", "-"])

    header = ["class", "count", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "area_um2"]
    widths = [max(len(header[i]), *(len(row[i]) for row in lines if row)) for i in range(len(header))]
    rule = "  ".join("-" * width for width in widths)
    print()
    print("  ".join(text.ljust(widths[0]) if i == 0 else text.rjust(widths[i]) for i, text in enumerate(header)))
    print(rule)
    for row in lines:
        print(rule if row is None else "  ".join(
            text.ljust(widths[0]) if i == 0 else text.rjust(widths[i]) for i, text in enumerate(row)))
    print("Power at TT from sign-off's instance table; register and SRAM area sit on their "
          "data rows; tap, fill and decap are outside cell_area_um2.")

    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(header)
            writer.writerows(row for row in lines if row)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Sort the setup endpoints that flow/grade_paths.tcl lists into classes.

Each endpoint goes to the first class that it matches:

  port          a pe_* or seq_* port starts or ends the path (port budgets)
  sram-in       the path ends on an SRAM input
  sram-out      the path starts at an SRAM output
  clock-gate    the path ends on a clock gate's enable
  round-loop    the sorter's round-select loop (pending and round registers)
  unit/stage    otherwise, the capturing register's unit and pipeline stage

For each class: the count, the worst slack, the worst path, and the cell and
wire share of that path's data delay. Prints an RST table per corner.

  grade_classes.py --paths SS=slow.tsv [TT=...] [--title ...]
"""
import argparse
import csv
import re
import sys

ROUND_LOOP = re.compile(r"^(u_sorter\.pending|round_(valid|settings|entry|last|receive))")

# Capturing register -> unit and stage, after the plan's pipeline table.
STAGES = [
    (r"^u_regs\.|^reg_rdata", "register block"),
    (r"^(p0_|stall_q|valid_q|store_q|wdata_q|index_q)", "P0 input registers"),
    (r"^(p1_|u_agen\.|forward_in)", "P1 lane addresses and payload"),
    (r"^(merged|u_sorter\.)", "sorter CM"),
    (r"^round_", "sorter RND"),
    (r"^u_forward\.g_link1|^u_forward\.sel2|^banks_f1|^slot_f1|^receive_f1", "F1"),
    (r"^u_forward\.|^banks_f2|^slot_f2|^receive_f2", "F2"),
    (r"^u_bank\.|^banks_f3|^slot_f3|^receive_f3|^banks_sram|^slot_sram|^receive_sram", "F3 bank inputs"),
    (r"^u_return\.g_link1|^u_return\.sel2|^slot_r1", "R1"),
    (r"^u_return\.|^slot_r2", "R2"),
    (r"^(pe_rdata|pe_rvalid|seq_rindexed)", "R3 outputs"),
    (r"^(u_retbuf\.|receive\[)", "return buffer"),
]

def register(pin):
    """The register or port of a pin, without the pin and generate scopes."""
    name = pin.rsplit("/", 1)[0] if "/" in pin else pin
    return re.sub(r"g_[a-z_]+\[\d+\]\.", "", name)

def classify(row):
    start, end = row["start"], row["end"]
    start_port = "/" not in start
    end_port = "/" not in end
    if (start_port and re.match(r"^(pe|seq)_", start)) or (end_port and re.match(r"^(pe|seq)_", end)):
        port = start if start_port else end
        group = re.sub(r"\[.*", "", port)
        what = "clock-gate enables" if "u_icg" in end else register(end) if not end_port else "output"
        return "port (%s to %s)" % (group, re.sub(r"\[\d+\]", "[*]", what)) if start_port else "port (to %s)" % group
    if "u_macro/" in end:
        return "sram-in"
    if "u_macro/" in start:
        return "sram-out"
    if "u_icg" in end and end.endswith("/ENA"):
        return "clock-gate (%s)" % re.sub(r"\[\d+\]", "[*]", register(end).split(".u_gate")[0].split(".u_icg")[0])
    if ROUND_LOOP.match(register(start)) and ROUND_LOOP.match(register(end)):
        return "round-loop"
    reg = register(end)
    for pattern, stage in STAGES:
        if re.search(pattern, reg):
            return "stage: " + stage
    return "other"

def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--paths", nargs="+", action="extend", required=True, help="CORNER=file.tsv")
    parser.add_argument("--title", default="Setup endpoints by class")
    args = parser.parse_args()
    print(args.title)
    print("=" * len(args.title))
    for item in args.paths:
        corner, path = item.split("=", 1)
        with open(path) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
        needed = {"slack_ps", "start", "end", "cell_ps", "wire_ps", "cells"}
        if rows and not needed <= rows[0].keys():
            sys.exit("grade_classes: %s lacks columns %s" % (path, sorted(needed - rows[0].keys())))
        classes = {}
        for row in rows:
            row["slack"] = float(row["slack_ps"])
            classes.setdefault(classify(row), []).append(row)
        print()
        print("%s: %d endpoints below the margin" % (corner, len(rows)))
        if not rows:
            continue
        print()
        print(".. list-table::")
        print("   :header-rows: 1")
        print()
        for cells in (["Class", "Endpoints", "Below 0", "Worst (ps)", "Worst path", "Cells / wires (ps)", "Levels"],):
            print("   * - " + "\n     - ".join(cells))
        for name, members in sorted(classes.items(), key=lambda item: min(r["slack"] for r in item[1])):
            worst = min(members, key=lambda r: r["slack"])
            cell, wire = float(worst["cell_ps"]), float(worst["wire_ps"])
            share = 100.0 * cell / (cell + wire) if cell + wire > 0 else 0.0
            fields = [name, str(len(members)), str(sum(1 for r in members if r["slack"] < 0)),
                      "%.1f" % worst["slack"], "``%s`` to ``%s``" % (worst["start"], worst["end"]),
                      "%.0f / %.0f (%.0f%% cells)" % (cell, wire, share), worst["cells"]]
            print("   * - " + "\n     - ".join(fields))

if __name__ == "__main__":
    main()

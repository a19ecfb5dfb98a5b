import argparse
import csv
import re

PORT = "seq_stall"
VIEWS = {"model": "early and late models", "raw": "single-table model"}


def read_results(path, corner, problems):
    found = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        problems.append(f"cannot read {path}: {error.strerror}")
        return found
    for line in lines:
        match = re.fullmatch(r"(\w+) (\w+) (rise|fall) (-?\d+\.\d+) (-?\d+\.\d+)", line)
        if not match or match.group(1) != corner or match.group(2) not in VIEWS:
            problems.append(f"{path}: unparsed line: {line}")
            continue
        found[(match.group(2), match.group(3))] = (float(match.group(4)), float(match.group(5)))
    return found


# The block's own hold check on the path is its earliest arrival at the port,
# with its derates and no load, against the required time of the same
# register that the model run reports.
def read_block(path, problems):
    found = {}
    try:
        with open(path, newline="") as handle:
            for record in csv.DictReader(handle):
                if record["port"] == PORT and record["figure"] == "out_min_unloaded":
                    found[record["transition"]] = float(record["ps"])
    except OSError as error:
        problems.append(f"cannot read {path}: {error.strerror}")
    return found


def main():
    parser = argparse.ArgumentParser(description="Judge the integrator's case of a late array register.")
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("CORNER", "RESULT", "BLOCK_CSV"))
    args = parser.parse_args()

    problems = []
    for corner, result_path, block_path in args.corner:
        results = read_results(result_path, corner, problems)
        block = read_block(block_path, problems)
        slacks = {}
        for rf in ("rise", "fall"):
            if any((view, rf) not in results for view in VIEWS) or rf not in block:
                problems.append(f"{corner}: no {rf} figure for every view")
                continue
            slacks.setdefault("block", []).append(block[rf] - results[("model", rf)][1])
            for view in VIEWS:
                slacks.setdefault(view, []).append(results[(view, rf)][0])
        if len(slacks.get("block", [])) != 2:
            continue
        worst = {view: min(values) for view, values in slacks.items()}
        print(f"handoff-wrapper: {corner} hold slack at stall_capture/D: block's own timing {worst['block']:+.2f} ps, "
              + ", ".join(f"{VIEWS[view]} {worst[view]:+.2f} ps" for view in VIEWS))
        if worst["block"] >= 0:
            problems.append(f"{corner}: the block's own hold check does not miss ({worst['block']:+.2f} ps)")
        if worst["model"] >= 0 or worst["model"] > worst["block"] + 1.0:
            problems.append(f"{corner}: the models give {worst['model']:+.2f} ps against the block's "
                            f"{worst['block']:+.2f} ps")
    for problem in problems:
        print(f"FAIL handoff-wrapper: {problem}")
    raise SystemExit(1 if problems else 0)


if __name__ == "__main__":
    main()

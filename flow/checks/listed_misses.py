#!/usr/bin/env python3
"""Passes a check log whose every FAIL item stands in the pending list under a given key prefix."""
import argparse
import re
import sys

VERDICT = re.compile(r"^(pass|FAIL) (\S+): (.*)$")
SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--key", required=True, help="key prefix of the check's rows, such as targets-final")
    parser.add_argument("--pending", required=True)
    args = parser.parse_args()

    listed = {}
    with open(args.pending) as handle:
        for line in handle:
            fields = line.split(None, 1)
            if fields and fields[0].startswith(args.key + "/"):
                listed[fields[0][len(args.key) + 1:]] = fields[1].strip() if len(fields) > 1 else ""

    verdicts = 0
    failed = set()
    summary = None
    with open(args.log) as handle:
        for line in handle:
            totals = SUMMARY.match(line.strip())
            if totals:
                summary = (int(totals.group(1)), int(totals.group(2)))
            match = VERDICT.match(line.rstrip("\n"))
            if not match:
                continue
            verdicts += 1
            if match.group(1) == "FAIL":
                failed.add(match.group(2))
                state = "listed" if match.group(2) in listed else "NOT LISTED"
                print(f"FAIL {match.group(2)} ({state}): {match.group(3)}")
    if not verdicts:
        sys.exit(f"{args.log}: no verdict lines")
    # The check ends on its own count; without it the run stopped early.
    if summary is None or summary != (verdicts - len(failed), len(failed)):
        sys.exit(f"{args.log}: no closing count, or one that disagrees with the {verdicts} verdict lines")

    unlisted = sorted(failed - set(listed))
    stale = sorted(set(listed) - failed)
    for item in stale:
        print(f"stale row {args.key}/{item}: the item passes")
    print(f"{args.key}: {verdicts} items, {len(failed)} failed, {len(failed) - len(unlisted)} of them listed in {args.pending}")
    sys.exit(1 if unlisted or stale else 0)


if __name__ == "__main__":
    main()

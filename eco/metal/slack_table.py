#!/usr/bin/env python3
"""Slack at the release 1.2 endpoints, before and after"""

import argparse
import fnmatch
import sys
from pathlib import Path

GROUPS = [
    ("overflow flop D", ["spare_dffhqn_*/D"]),
    ("chain after the overflow flop", ["u_regs.dropped[[]0[]]$_DFF_P_/SI"]),
    ("drop record valid D", ["u_regs.drop_record_valid$_DFF_P_/D"]),
    ("read data bit 30", ["u_regs.core_rdata[[]30[]]$_DFFE_PP_/D"]),
    ("read data bits 0, 1 and 4", ["u_regs.core_rdata[[][014][]]$_DFFE_PP_/D"]),
    ("FAULTS counter D", ["u_regs.faults[[]*[]]$_DFF_P_/D"]),
]
CASES = [("func", "SS", "max"), ("func", "FF", "min"), ("shift", "SS", "max"), ("shift", "FF", "min")]


def read_slacks(run, mode, corner, side):
    """Give the worst slack in ps of each endpoint in one mode and corner."""
    path = Path(run) / "timing" / mode / corner / "sta.tsv"
    if not path.is_file():
        sys.exit(f"slack_table: cannot read {path}")
    slacks = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) >= 6 and fields[0] == "slack" and fields[1] == side:
            slack = float(fields[4]) * 1000.0
            endpoint = fields[5]
            slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
    if not slacks:
        sys.exit(f"slack_table: no {side} slack in {path}")
    return slacks


def worst(slacks, patterns):
    found = [slack for endpoint, slack in slacks.items() if any(fnmatch.fnmatchcase(endpoint, p) for p in patterns)]
    return min(found) if found else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="sign-off folder of release 1.1")
    parser.add_argument("after", help="sign-off folder of release 1.2")
    args = parser.parse_args()

    print(f"{'endpoints':32s} {'mode':5s} {'corner':6s} {'check':6s} {'1.1 (ps)':>9s} {'1.2 (ps)':>9s}")
    missing = 0
    for mode, corner, side in CASES:
        before = read_slacks(args.before, mode, corner, side)
        after = read_slacks(args.after, mode, corner, side)
        check = "setup" if side == "max" else "hold"
        for name, patterns in GROUPS:
            values = [worst(before, patterns), worst(after, patterns)]
            if values[1] is None and mode == "func":
                missing += 1
            text = ["n/a" if value is None else f"{value:.1f}" for value in values]
            print(f"{name:32s} {mode:5s} {corner:6s} {check:6s} {text[0]:>9s} {text[1]:>9s}")
    if missing:
        sys.exit(f"slack_table: {missing} endpoint groups have no slack in release 1.2's functional mode")


if __name__ == "__main__":
    main()

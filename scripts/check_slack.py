#!/usr/bin/env python3
"""Fail on slack of one level below its floor (0 unless given) that signoff/pending does not list.

usage: check_slack.py LEVEL REPORT [--pending FILE] [--floor PS]
Exits 1 on an unlisted miss, and 2 when the report cannot be read.
"""

import argparse
import fnmatch
import re
import sys

FIGURES = {
    "setup": r"^worst slack max (-?[\d.]+)",
    "hold": r"^worst slack min (-?[\d.]+)",
}


def pending_keys(path):
    keys = []
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words and not words[0].startswith("#"):
                    keys.append(words[0])
    except FileNotFoundError:
        pass
    return keys


def listed(key, keys):
    return any(fnmatch.fnmatchcase(key, pattern) for pattern in keys)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("report")
    parser.add_argument("--pending", default="signoff/pending")
    # Placement with ideal clocks is an estimate, held to its own target of 5% of the period
    parser.add_argument("--floor", type=float, default=0.0)
    arguments = parser.parse_args()

    try:
        with open(arguments.report) as handle:
            text = handle.read()
    except OSError as error:
        print("check_slack: cannot read the report: %s" % error)
        return 2

    keys = pending_keys(arguments.pending)
    faults = 0
    for kind, pattern in FIGURES.items():
        match = re.search(pattern, text, re.M)
        if not match:
            print("FAIL %s: no %s slack in %s" % (arguments.level, kind, arguments.report))
            faults += 1
            continue
        slack = float(match.group(1))
        key = "%s:slack:%s/func/SS" % (arguments.level, kind)
        if slack >= arguments.floor:
            state = "met" if slack >= 0 else "within the floor of %.1f ps" % arguments.floor
        elif listed(key, keys):
            state = "missed, listed in %s" % arguments.pending
        else:
            state = "missed, not listed"
            faults += 1
        print("%s %s slack %.1f ps: %s" % (arguments.level, kind, slack, state))
    print("slack check %s" % ("passed" if not faults else "failed"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# open_items.py    Failures of an own check against the pending list
# ----------------------------------------------------------------------------
"""Usage: open_items.py --log LOG --pending FILE --key CHECK:DESIGN

Reads the 'FAIL name: subject ...' lines of a check's log. Each failure is
the item 'name:subject', and passes only if a row of the pending file keyed
'CHECK:DESIGN:ITEM' (ITEM may hold *) lists it. The own check comes first in
the key, as sign-off takes a key that starts with a design's name for one of
its own checks. A row that lists no failure fails too, so the list cannot
outlive what it covers. Exit 0 when every failure is listed and every row is
used.
"""

import argparse
import os
import re
import sys

FAIL = re.compile(r"^FAIL (\S+?): (\S+)")


def matches(item, pattern):
    """Only * is special, as names hold brackets"""
    return re.fullmatch(".*".join(map(re.escape, pattern.split("*"))), item) is not None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--key", required=True)
    args = parser.parse_args()

    with open(args.log) as stream:
        failures = [f"{match.group(1)}:{match.group(2)}"
                    for match in map(FAIL.match, stream) if match]

    rows = []
    if os.path.exists(args.pending):
        with open(args.pending) as stream:
            for line in stream:
                if not line.strip() or line.startswith("#"):
                    continue
                key, _, reason = line.strip().partition(" ")
                if key.startswith(args.key + ":"):
                    rows.append((key[len(args.key) + 1:], reason.strip()))

    status = 0
    used = set()
    for failure in failures:
        listed = [index for index, (item, _) in enumerate(rows) if matches(failure, item)]
        if listed:
            used.update(listed)
            print(f"OPEN {failure}: {rows[listed[0]][1]}")
        else:
            print(f"FAIL {failure}: not listed in {args.pending}")
            status = 1
    for index, (item, _) in enumerate(rows):
        if index not in used:
            print(f"FAIL {args.key}:{item}: listed in {args.pending}, but nothing fails under it")
            status = 1
    if not failures:
        print("open_items: no failure in the log")
    print("OPEN ITEMS LISTED" if status == 0 else "OPEN ITEMS NOT LISTED")
    sys.exit(status)


if __name__ == "__main__":
    main()

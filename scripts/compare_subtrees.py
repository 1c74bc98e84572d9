#!/usr/bin/env python3
"""Summarize clock subtree reports of scripts/report_subtrees.tcl side by side."""
import argparse
import math
import sys

TOLERANCE = 5.0


def read_report(path):
    subtrees = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 7:
                sys.exit(f"{path}:{number}: unparsed line: {line.rstrip()}")
            root, top = fields[0], fields[1]
            registers = int(fields[2])
            mean, low, high, offset = (float(value) for value in fields[3:])
            subtrees[top] = (root, registers, mean, low, high, offset)
    if not subtrees:
        sys.exit(f"{path}: no subtree lines")
    return subtrees


def deviation(values):
    mean = sum(values) / len(values)
    return math.sqrt(sum((value - mean) ** 2 for value in values) / len(values))


def correlation(first, second):
    mean_first = sum(first) / len(first)
    mean_second = sum(second) / len(second)
    covariance = sum((a - mean_first) * (b - mean_second) for a, b in zip(first, second))
    spread = math.sqrt(sum((a - mean_first) ** 2 for a in first) * sum((b - mean_second) ** 2 for b in second))
    return covariance / spread if spread else float("nan")


def summary(label, subtrees):
    offsets = [item[5] for item in subtrees.values()]
    outside = sum(abs(offset) > TOLERANCE for offset in offsets)
    print(f"{label}: {len(subtrees)} subtrees, {outside} more than {TOLERANCE} ps off, "
          f"offset deviation {deviation(offsets):.1f} ps, range {min(offsets):+.1f} to {max(offsets):+.1f} ps")
    roots = sorted({item[0] for item in subtrees.values()})
    for root in roots:
        members = [item for item in subtrees.values() if item[0] == root]
        low = min(item[3] for item in members)
        high = max(item[4] for item in members)
        registers = sum(item[1] for item in members)
        print(f"  {root}: {registers} registers, {low:.1f} to {high:.1f} ps, skew {high - low:.1f} ps")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="LABEL=PATH of a subtree report")
    arguments = parser.parse_args()
    loaded = []
    for item in arguments.reports:
        if "=" not in item:
            sys.exit(f"give LABEL=PATH, not {item}")
        label, path = item.split("=", 1)
        loaded.append((label, read_report(path)))
    for label, subtrees in loaded:
        summary(label, subtrees)
    for (label, subtrees), (other_label, other) in zip(loaded, loaded[1:]):
        common = sorted(set(subtrees) & set(other))
        if len(common) < 3:
            print(f"{label} against {other_label}: {len(common)} subtrees in common, no correlation")
            continue
        first = [subtrees[top][2] for top in common]
        second = [other[top][2] for top in common]
        differences = [b - a for a, b in zip(first, second)]
        print(f"{label} against {other_label}: {len(common)} subtrees in common, mean arrival correlation "
              f"{correlation(first, second):.2f}, difference mean {sum(differences) / len(differences):+.1f} ps, "
              f"deviation {deviation(differences):.1f} ps, largest {max(differences, key=abs):+.1f} ps")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Failing cases of the clock plan merge check.

Reads the global route stage's own plan, the clock plan and the merged plan
(files of global route segments) and writes two merged plans that the merge
session must reject: one with a segment of a signal net removed, and one in
which a clock net whose plan the merge changed has the stage's plan back.
"""
import sys
from pathlib import Path


def read_plan(path):
    plan, name, segments = {}, None, []
    for line in Path(path).read_text().splitlines():
        if line == "(":
            segments = []
        elif line == ")":
            plan[name] = segments
        elif len(line.split()) == 6:
            segments.append(line)
        elif len(line.split()) == 1:
            name = line
        else:
            sys.exit(f"{path}: unparsed line {line!r}")
    return plan


def write_plan(path, plan):
    with open(path, "w") as out:
        for name, segments in plan.items():
            out.write(name + "\n(\n" + "".join(s + "\n" for s in segments) + ")\n")


def main():
    stage_path, clock_path, merged_path, out_dir = sys.argv[1:5]
    stage, clock, merged = read_plan(stage_path), read_plan(clock_path), read_plan(merged_path)
    out = Path(out_dir)
    out.mkdir(parents=True, exist_ok=True)

    signal = next(n for n, s in merged.items() if n not in clock and len(s) > 2)
    case = dict(merged)
    case[signal] = merged[signal][:-1]
    write_plan(out / "signal_segment_removed.segs", case)

    restored = next(n for n in clock if sorted(clock[n]) != sorted(stage[n]))
    case = dict(merged)
    case[restored] = stage[restored]
    write_plan(out / "clock_plan_restored.segs", case)
    print(f"signal net {signal}: one segment removed; clock net {restored}: stage plan restored")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Writes the 1.3 GHz grade's design description from the 1.2 GHz one: clk_a at 0.769231 ns, every bench run
at that period, and the flow's constraints of the grade. With --check it compares instead and fails on a
difference."""
import json
import sys

PERIOD_NS = 0.769231


def derive(source):
    design = json.loads(json.dumps(source))
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk_a"]
    if len(clocks) != 1:
        raise SystemExit("grade_design: the design description has no single clk_a")
    clocks[0]["period_ns"] = PERIOD_NS
    clocks[0]["target_ns"] = PERIOD_NS
    runs = design["bench"]["plusargs"]
    if not runs or any("period_ns" in run for run in runs):
        raise SystemExit("grade_design: the bench runs are missing or already set a period")
    design["bench"]["plusargs"] = [f"{run} +period_ns={PERIOD_NS}" for run in runs]
    design["flow"]["sdc"] = ["constraints/heliotrope_sce_1300_full.sdc"]
    return json.dumps(design, indent=2) + "\n"


def main():
    check = "--check" in sys.argv[1:]
    paths = [arg for arg in sys.argv[1:] if arg != "--check"]
    if len(paths) != 2:
        raise SystemExit("usage: grade_design.py [--check] DESIGN_1200 DESIGN_1300")
    with open(paths[0]) as handle:
        text = derive(json.load(handle))
    if check:
        try:
            with open(paths[1]) as handle:
                kept = handle.read()
        except OSError as error:
            raise SystemExit(f"grade_design: {error}")
        if kept != text:
            raise SystemExit(f"grade_design: {paths[1]} differs from the one derived from {paths[0]}")
        print(f"grade_design: {paths[1]} equals the one derived from {paths[0]}")
        return
    with open(paths[1], "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()

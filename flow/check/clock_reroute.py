#!/usr/bin/env python3
"""Verdict of the clock reroute stage (flow/clock_reroute.tcl) from its results file.

The stage keeps its route only where the route lowered the count of clock pins over the clock-pin limit (or left
none over) and kept setup and hold in rate64; otherwise it keeps its input layout and goes on. This check fails
where it kept the input, or where the file is missing or cannot be read, so that such a route is a listed miss.
Lines that start with # are comments (the cases in tests/cases).
"""
import sys
from pathlib import Path

KEYS = {"over_before": int, "over_after": int, "setup_after": float, "hold_after": float, "kept": str}


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: clock_reroute.py RESULTS")
    path = Path(sys.argv[1])
    if not path.is_file():
        raise SystemExit(f"FAIL clock reroute: no results file {path}")
    lines = [line for line in path.read_text().splitlines() if not line.startswith("#")]
    words = " ".join(lines).split()
    if len(words) != 2 * len(KEYS) or words[0::2] != list(KEYS):
        raise SystemExit(f"FAIL clock reroute: unparsed results in {path}: {' '.join(words)}")
    try:
        values = {key: KEYS[key](value) for key, value in zip(words[0::2], words[1::2])}
    except ValueError:
        raise SystemExit(f"FAIL clock reroute: unparsed value in {path}: {' '.join(words)}")
    figures = (f"{values['over_before']} clock pins over the limit before the reroute, {values['over_after']} after"
               f" it, rate64 setup {values['setup_after']:.1f} ps and hold {values['hold_after']:.1f} ps after it")
    if values["kept"] == "input":
        raise SystemExit(f"FAIL clock reroute: the route did not help and the input layout was kept (FLW-0117 or"
                         f" FLW-0118 in the stage's log): {figures}")
    if values["kept"] not in ("rerouted", "unchanged"):
        raise SystemExit(f"FAIL clock reroute: unknown layout kept '{values['kept']}' in {path}")
    print(f"PASS clock reroute: layout {values['kept']}; {figures}")


if __name__ == "__main__":
    main()

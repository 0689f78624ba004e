#!/usr/bin/env python3
"""Verdict of the clock reroute stage (flow/clock_reroute.tcl) from its results file.

The stage rejects the route of a net that put one of that net's pins over the clock-pin limit, and routes again
with the net held, for up to three rounds. It keeps the route only where no net was rejected in its last round,
the route lowered the count of clock pins over the limit (or left none over) and kept setup and hold in rate64;
otherwise it keeps its input layout and goes on. This check fails where it kept the input, where a kept route has
a pin over the limit that read within it before the route (a new pin counts as within), or where the file is
missing or cannot be read, so that such a route is a listed miss. Each routed net's line gives its worst pin: the
one that reads highest after the route among those within the limit before it, or among all where none was.
Lines that start with # are comments (the cases in tests/cases).
"""
import sys
from pathlib import Path


def slew_before(text):
    return None if text == "-" else float(text)


SUMMARY = {"rounds": int, "limit": float, "over_before": int, "over_after": int, "setup_after": float,
           "hold_after": float, "kept": str}
NET = {"net": str, "pin": str, "before": slew_before, "after": float, "route": str}
LAYOUTS = ("rerouted", "unchanged", "input")
ROUTES = ("kept", "rejected", "dropped")


def fields(line, keys):
    words = line.split()
    if len(words) != 2 * len(keys) or words[0::2] != list(keys):
        return None
    try:
        return {key: keys[key](value) for key, value in zip(words[0::2], words[1::2])}
    except ValueError:
        return None


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: clock_reroute.py RESULTS")
    path = Path(sys.argv[1])
    if not path.is_file():
        raise SystemExit(f"FAIL clock reroute: no results file {path}")
    lines = [line for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")]
    if not lines:
        raise SystemExit(f"FAIL clock reroute: empty results file {path}")
    summary = fields(lines[0], SUMMARY)
    if summary is None or not 1 <= summary["rounds"] <= 3 or summary["kept"] not in LAYOUTS:
        raise SystemExit(f"FAIL clock reroute: unparsed results in {path}: {lines[0]}")
    nets = {}
    for line in lines[1:]:
        net = fields(line, NET)
        if net is None or net["route"] not in ROUTES or net["net"] in nets:
            raise SystemExit(f"FAIL clock reroute: unparsed net line in {path}: {line}")
        nets[net["net"]] = net

    kept = [net for net in nets.values() if net["route"] == "kept"]
    if (summary["kept"] == "rerouted") != bool(kept):
        raise SystemExit(f"FAIL clock reroute: {len(kept)} routes kept on a layout kept '{summary['kept']}' in"
                         f" {path}")

    limit = summary["limit"]
    figures = (f"{summary['over_before']} clock pins over the limit before the reroute, {summary['over_after']}"
               f" after it, rate64 setup {summary['setup_after']:.1f} ps and hold {summary['hold_after']:.1f} ps"
               f" after it")
    pushed = [net for net in kept if net["after"] > limit and (net["before"] is None or net["before"] <= limit)]
    if pushed:
        listed = "; ".join(f"{net['net']} at {net['pin']},"
                           f" {'new' if net['before'] is None else format(net['before'], '.1f') + ' ps'} before"
                           f" and {net['after']:.1f} ps after" for net in pushed)
        raise SystemExit(f"FAIL clock reroute: a kept route put a pin over the {limit:g} ps limit: {listed};"
                         f" {figures}")
    if summary["kept"] == "input":
        raise SystemExit(f"FAIL clock reroute: the route did not help and the stage kept its input layout (FLW-0117,"
                         f" FLW-0118 or FLW-0127 in the stage's logs): {figures}")
    counts = ", ".join(f"{sum(net['route'] == route for net in nets.values())} {route}" for route in ROUTES)
    print(f"PASS clock reroute: layout {summary['kept']} in round {summary['rounds']}, routes {counts}; {figures}")


if __name__ == "__main__":
    main()

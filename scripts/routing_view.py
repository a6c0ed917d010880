"""Writes a partition's abstract without its obstruction on one layer.

The top level reads the lane through this view and blocks that layer over
each lane with an obstruction of its own (flow/birjand_eq/floorplan.tcl),
since global route halves the capacity of the layer above a partition's
obstruction but not above one of the top level.

Usage: python3 scripts/routing_view.py IN.lef OUT.lef --layer M5
"""
import argparse
import re
import sys


def strip_layer(text, layer):
    lines = text.split("\n")
    kept = []
    in_obs = False
    skipping = False
    removed = 0
    for line in lines:
        stripped = line.strip()
        if stripped == "OBS":
            in_obs = True
        elif in_obs and stripped == "END":
            in_obs = False
            skipping = False
        elif in_obs:
            match = re.match(r"LAYER\s+(\S+)\s*;", stripped)
            if match:
                skipping = match.group(1) == layer
                removed += skipping
            elif skipping and not re.match(r"RECT\s+(\S+\s+){4};", stripped):
                raise ValueError(f"unexpected line in the {layer} obstruction: {stripped}")
        if not (in_obs and skipping):
            kept.append(line)
    return "\n".join(kept), removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--layer", required=True)
    args = parser.parse_args()
    with open(args.source) as handle:
        text = handle.read()
    try:
        result, removed = strip_layer(text, args.layer)
    except ValueError as error:
        sys.exit(f"routing_view: {error}")
    if removed != 1:
        sys.exit(f"routing_view: {args.source} has {removed} obstructions on {args.layer}, expected one")
    with open(args.target, "w") as handle:
        handle.write(result)
    print(f"routing_view: {args.target} without the {args.layer} obstruction")


if __name__ == "__main__":
    main()

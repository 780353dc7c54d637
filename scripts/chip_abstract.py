#!/usr/bin/env python3
import argparse
import math
import sys

EPSILON = 1e-6


class LefError(Exception):
    pass


def rect_of(tokens, where):
    if len(tokens) < 6 or tokens[-1] != ";":
        raise LefError(f"{where}: RECT line not understood")
    return tuple(float(value) for value in tokens[1:5])


def read(path):
    lines = open(path).read().splitlines()
    size = None
    pins = {}
    obstructions = {}
    obs_start = obs_end = None
    pin = layer = None
    section = None
    for number, line in enumerate(lines):
        tokens = line.split()
        where = f"{path}:{number + 1}"
        if not tokens:
            continue
        if tokens[0] == "SIZE":
            size = (float(tokens[1]), float(tokens[3]))
        elif tokens[0] == "PIN":
            section, pin = "pin", tokens[1]
        elif tokens[0] == "OBS":
            section, obs_start = "obs", number
        elif tokens[0] == "END" and section == "obs" and len(tokens) == 1:
            obs_end = number
            section = None
        elif tokens[0] == "END" and section == "pin" and tokens[1:] == [pin]:
            section = None
        elif tokens[0] == "LAYER":
            layer = tokens[1]
            if section == "obs":
                obstructions.setdefault(layer, [])
        elif tokens[0] == "RECT":
            if section == "obs":
                obstructions[layer].append(rect_of(tokens, where))
            elif section == "pin":
                pins.setdefault(pin, {}).setdefault(layer, []).append(rect_of(tokens, where))
        elif tokens[0] in ("POLYGON", "PATH"):
            raise LefError(f"{where}: {tokens[0]} shapes are not handled")
    if size is None or obs_start is None or obs_end is None:
        raise LefError(f"{path}: no SIZE or OBS section")
    return lines, size, pins, obstructions, obs_start, obs_end


def on_tracks(rect, offset, pitch, width):
    # Tracks are vertical: a shape overlaps the strip of width around x = offset + k pitch.
    left, right = rect[0], rect[2]
    first = math.floor((left - offset - width / 2) / pitch)
    for k in range(first, math.floor((right - offset + width / 2) / pitch) + 1):
        centre = offset + k * pitch
        if left < centre + width / 2 - EPSILON and right > centre - width / 2 + EPSILON:
            return centre
    return None


def main():
    parser = argparse.ArgumentParser(description="The core's abstract for the chip from an exact abstract.")
    parser.add_argument("exact_lef")
    parser.add_argument("out_lef")
    parser.add_argument("--track-layer", default="M7")
    parser.add_argument("--track-offset", type=float, default=0.016, help="um from the core's origin")
    parser.add_argument("--track-pitch", type=float, default=0.192)
    parser.add_argument("--track-width", type=float, default=0.032)
    parser.add_argument("--supply-layer", default="M9")
    parser.add_argument("--supply", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()

    try:
        lines, size, pins, obstructions, obs_start, obs_end = read(args.exact_lef)
    except (OSError, LefError, ValueError, IndexError) as error:
        print(f"ABSTRACT FAIL: {error}", file=sys.stderr)
        return 1

    # CHECKS
    problems = []
    track_shapes = list(obstructions.get(args.track_layer, []))
    for name, layers in pins.items():
        track_shapes += layers.get(args.track_layer, [])
    if not track_shapes:
        problems.append(f"no {args.track_layer} shape at all, so the abstract is not of a routed core")
    for rect in track_shapes:
        centre = on_tracks(rect, args.track_offset, args.track_pitch, args.track_width)
        if centre is not None:
            problems.append(f"{args.track_layer} shape {rect} lies on the chip's track at x = {centre:.3f} um")
            if len(problems) > 20:
                break
    straps = {name: pins.get(name, {}).get(args.supply_layer, []) for name in args.supply}
    for name, rects in straps.items():
        if not rects:
            problems.append(f"{name} has no {args.supply_layer} pin")
    if problems:
        for problem in problems:
            print(f"ABSTRACT FAIL: {problem}", file=sys.stderr)
        return 1

    # OBSTRUCTIONS
    strap_set = {rect for rects in straps.values() for rect in rects}
    kept = []
    for layer, rects in obstructions.items():
        if layer == args.track_layer:
            kept.append((layer, rects))
        elif layer == args.supply_layer:
            left = [rect for rect in rects if rect not in strap_set]
            if left:
                kept.append((layer, left))
        else:
            kept.append((layer, [(0.0, 0.0, size[0], size[1])]))
    body = ["  OBS"]
    for layer, rects in kept:
        body.append(f"    LAYER {layer} ;")
        body += [f"     RECT  {rect[0]:g} {rect[1]:g} {rect[2]:g} {rect[3]:g} ;" for rect in rects]
    with open(args.out_lef, "w") as handle:
        handle.write("\n".join(lines[:obs_start] + body + lines[obs_end:]) + "\n")
    print(f"abstract: {len(track_shapes)} {args.track_layer} shapes clear of the chip's tracks, "
          + ", ".join(f"{len(rects)} {args.supply_layer} {name} pins" for name, rects in straps.items())
          + f", {len(kept) - 1} other layers closed")
    return 0


if __name__ == "__main__":
    sys.exit(main())

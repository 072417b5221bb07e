#!/usr/bin/env python3
# Channels between partitions

import argparse
import re
import sys

LIMIT_UM = 12.0
SWAPPED = {"E", "W", "FE", "FW"}
ORIENTATIONS = {"N", "S", "FN", "FS"} | SWAPPED


def fail(message):
    print(f"channels: FAIL, {message}")
    sys.exit(1)


def open_file(path):
    try:
        return open(path)
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")


def read_size(path, master):
    inside = False
    with open_file(path) as source:
        for line in source:
            fields = line.split()
            if fields[:2] == ["MACRO", master]:
                inside = True
            elif inside and fields[:2] == ["END", master]:
                break
            elif inside and fields[:1] == ["SIZE"]:
                match = re.match(r"^SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;$", line.strip())
                if not match:
                    fail(f"cannot read '{line.strip()}' in {path}")
                return float(match.group(1)), float(match.group(2))
    fail(f"no SIZE for MACRO {master} in {path}")


def read_layout(path, master):
    units = None
    die = None
    declared = None
    placed = {}
    pending = ""
    with open_file(path) as source:
        for number, line in enumerate(source, 1):
            text = line.strip()
            if declared is None:
                match = re.match(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;$", text)
                if match:
                    units = int(match.group(1))
                if text.startswith("DIEAREA"):
                    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                    if len(points) < 2 or not text.endswith(";"):
                        fail(f"{path}:{number}: cannot read '{text}'")
                    xs = [int(x) for x, _ in points]
                    ys = [int(y) for _, y in points]
                    die = (min(xs), min(ys), max(xs), max(ys))
                match = re.match(r"^COMPONENTS\s+(\d+)\s*;$", text)
                if match:
                    declared = int(match.group(1))
                continue
            if text.startswith("END COMPONENTS"):
                break
            if not text or text.startswith("#"):
                continue
            pending = f"{pending} {text}".strip()
            if not pending.endswith(";"):
                continue
            fields = pending.split()
            statement = pending
            pending = ""
            if len(fields) < 3 or fields[0] != "-":
                fail(f"{path}:{number}: cannot read component '{statement[:80]}'")
            if fields[2] != master:
                continue
            match = re.search(r"\+\s*(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
            if not match:
                fail(f"{path}:{number}: {fields[1]} is not placed")
            if match.group(4) not in ORIENTATIONS:
                fail(f"{path}:{number}: unknown orientation {match.group(4)} of {fields[1]}")
            placed[fields[1]] = (int(match.group(2)), int(match.group(3)), match.group(4))
        else:
            fail(f"no complete COMPONENTS section in {path}")

    if units is None:
        fail(f"no UNITS DISTANCE MICRONS in {path}")
    if die is None:
        fail(f"no DIEAREA in {path}")
    die = tuple(value / units for value in die)
    placed = {name: (x / units, y / units, orientation) for name, (x, y, orientation) in placed.items()}
    return die, placed


def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b) > 1e-6


def main():
    parser = argparse.ArgumentParser(description="Measure the gaps between hardened partitions of the top.")
    parser.add_argument("def_file", help="final DEF of the top")
    parser.add_argument("lef_file", help="abstract of the partition")
    parser.add_argument("--master", default="rxb_bank", help="partition master name")
    parser.add_argument("--count", type=int, default=8, help="fewest partitions expected")
    parser.add_argument("--limit", type=float, default=LIMIT_UM, help="widest channel in um")
    args = parser.parse_args()

    # Read the outline and the placements
    print(f"channels: reading {args.lef_file}")
    width, height = read_size(args.lef_file, args.master)
    print(f"channels: {args.master} is {width:.3f} x {height:.3f} um")
    print(f"channels: reading {args.def_file}")
    die, placed = read_layout(args.def_file, args.master)
    print("channels: die ({:.3f}, {:.3f}) to ({:.3f}, {:.3f}) um".format(*die))
    if len(placed) < args.count:
        fail(f"{len(placed)} instances of {args.master} found, {args.count} expected")

    # Build each partition box
    boxes = {}
    for name, (x, y, orientation) in sorted(placed.items()):
        w, h = (height, width) if orientation in SWAPPED else (width, height)
        boxes[name] = (x, y, x + w, y + h)
        print(f"channels: {name} {orientation} at ({x:.3f}, {y:.3f}) to ({x + w:.3f}, {y + h:.3f}) um")
        if x < die[0] or y < die[1] or x + w > die[2] or y + h > die[3]:
            fail(f"{name} lies outside the die")

    # Measure the gap to the next partition north and east
    errors = []
    channels = 0
    for name, (x0, y0, x1, y1) in boxes.items():
        north = [(box[1] - y1, other) for other, box in boxes.items()
                 if other != name and box[1] >= y0 and overlap(x0, x1, box[0], box[2])]
        east = [(box[0] - x1, other) for other, box in boxes.items()
                if other != name and box[0] >= x0 and overlap(y0, y1, box[1], box[3])]
        if north:
            gap, other = min(north)
            channels += 1
            state = "ok" if 0 <= gap <= args.limit else "FAIL"
            print(f"channels: {state:4} channel {name} to {other} {gap:.3f} um")
            if gap < 0:
                errors.append(f"{name} overlaps {other}")
            elif gap > args.limit:
                errors.append(f"channel {name} to {other} is {gap:.3f} um")
        else:
            print(f"channels: north end above {name} {die[3] - y1:.3f} um")
        if east:
            gap, other = min(east)
            print(f"channels: spine {name} to {other} {gap:.3f} um, a placement region")
            if gap < 0:
                errors.append(f"{name} overlaps {other}")
        else:
            print(f"channels: east edge beside {name} {die[2] - x1:.3f} um")
        if not any(box[3] <= y0 and overlap(x0, x1, box[0], box[2]) for box in boxes.values()):
            print(f"channels: south end below {name} {y0 - die[1]:.3f} um")
        if not any(box[2] <= x0 and overlap(y0, y1, box[1], box[3]) for box in boxes.values()):
            print(f"channels: west edge beside {name} {x0 - die[0]:.3f} um")

    # Judge
    if channels == 0:
        fail("no partition has a neighbour to the north, so no channel was measured")
    if errors:
        fail(", ".join(errors) + f" (at most {args.limit:g} um)")
    print(f"channels: ok, {channels} channels between {len(boxes)} partitions, each at most {args.limit:g} um")


if __name__ == "__main__":
    main()

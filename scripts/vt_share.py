#!/usr/bin/env python3
# Threshold flavour share

import argparse
import re
import sys

LIMIT_PCT = 35.0
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")
CELL_NAME = re.compile(r"^(\S+)_ASAP7_75t_(\w+)$")


def fail(message):
    print(f"vt_share: FAIL, {message}")
    sys.exit(1)


def read_components(path):
    try:
        source = open(path)
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")

    declared = None
    statements = []
    pending = ""
    with source:
        for number, line in enumerate(source, 1):
            text = line.strip()
            if declared is None:
                match = re.match(r"^COMPONENTS\s+(\d+)\s*;$", text)
                if match:
                    declared = int(match.group(1))
                continue
            if text.startswith("END COMPONENTS"):
                if pending:
                    fail(f"{path}:{number}: statement not closed before END COMPONENTS")
                break
            if not text or text.startswith("#"):
                continue
            pending = f"{pending} {text}".strip()
            if pending.endswith(";"):
                statements.append((number, pending))
                pending = ""
        else:
            if declared is None:
                fail(f"no COMPONENTS section in {path}")
            fail(f"{path} ends inside the COMPONENTS section")

    if len(statements) != declared:
        fail(f"{path} declares {declared} components and lists {len(statements)}")
    return statements


def main():
    parser = argparse.ArgumentParser(description="Count placed standard cells by threshold flavour.")
    parser.add_argument("def_file", help="final DEF of one level")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="highest SLVT share in percent")
    args = parser.parse_args()

    print(f"vt_share: reading {args.def_file}")
    statements = read_components(args.def_file)

    # Sort each instance by its master
    counts = {name: 0 for name in FLAVOURS.values()}
    physical = {prefix: 0 for prefix in PHYSICAL}
    macros = {}
    for number, statement in statements:
        fields = statement.split()
        if len(fields) < 3 or fields[0] != "-":
            fail(f"{args.def_file}:{number}: cannot read component '{statement[:80]}'")
        master = fields[2]
        match = CELL_NAME.match(master)
        if not match:
            macros[master] = macros.get(master, 0) + 1
            continue
        base, flavour = match.groups()
        if flavour not in FLAVOURS:
            fail(f"{args.def_file}:{number}: unknown threshold flavour in {master}")
        if base.startswith(PHYSICAL):
            physical[next(prefix for prefix in PHYSICAL if base.startswith(prefix))] += 1
            continue
        counts[FLAVOURS[flavour]] += 1

    # Report the shares
    total = sum(counts.values())
    print(f"vt_share: {len(statements)} components")
    print("vt_share: left out {} fillers, {} taps and {} decaps".format(*physical.values()))
    for master, count in sorted(macros.items()):
        print(f"vt_share: {count} x {master} left out as a macro")
    if total == 0:
        fail(f"no standard cells in {args.def_file}")
    for name, count in counts.items():
        print(f"vt_share: {name:5} {count:8d} cells  {100.0 * count / total:6.2f} %")
    share = 100.0 * counts["SLVT"] / total
    if share > args.limit:
        fail(f"SLVT share {share:.2f} % of {total} cells is above {args.limit:g} %")
    print(f"vt_share: ok, SLVT share {share:.2f} % of {total} cells (at most {args.limit:g} %)")


if __name__ == "__main__":
    main()

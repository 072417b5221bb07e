#!/usr/bin/env python3
# Static IR drop over both levels

import argparse
import json
import re
import sys

LIMIT_PCT = 3.0
DROP_TEXT = re.compile(r"^\s*(\d+(?:\.\d+)?)\s*%")


def fail(message):
    print(f"ir_sum: FAIL, {message}")
    sys.exit(1)


def read_drops(path, level):
    try:
        with open(path) as source:
            report = json.load(source)
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    except json.JSONDecodeError as error:
        fail(f"{path} is not JSON ({error})")
    if not isinstance(report, dict):
        fail(f"{path} holds no report")
    print(f"ir_sum: {level} from {path}, design {report.get('name')}, verdict {report.get('verdict')}")

    # Take the drop of each rail from the ir items
    ir = report.get("checks", {}).get("ir")
    if not isinstance(ir, dict):
        fail(f"no ir check in {path}")
    print(f"ir_sum: {level} ir check status {ir.get('status')}")
    drops = {}
    for item in ir.get("items") or []:
        name = str(item.get("name", ""))
        if not name.startswith("drop/"):
            continue
        match = DROP_TEXT.match(str(item.get("text", "")))
        if not match:
            fail(f"cannot read item {name} in {path}: '{item.get('text')}'")
        drops[name[len("drop/"):]] = float(match.group(1))
    if drops:
        return drops, False

    # Fall back on the worst drop of any rail
    figures = [report.get("figures", {}).get("ir_drop_pct"),
               ir.get("figures", {}).get("ir_drop_pct", {}).get("value")]
    worst = next((value for value in figures if isinstance(value, (int, float))), None)
    if worst is None:
        fail(f"no drop for any rail in {path}")
    return {"worst": float(worst)}, True


def main():
    parser = argparse.ArgumentParser(description="Add the partition's and the top's static IR drop on each rail.")
    parser.add_argument("bank_report", help="sign-off report.json of the partition")
    parser.add_argument("top_report", help="sign-off report.json of the top")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="highest sum in percent of the supply")
    args = parser.parse_args()

    bank, bank_worst = read_drops(args.bank_report, "partition")
    top, top_worst = read_drops(args.top_report, "top")
    if args.bank_report == args.top_report:
        print("ir_sum: note: the partition's report stands in for the top's")

    # Pair the rails of the two levels
    if bank_worst or top_worst:
        for level, worst in (("partition", bank_worst), ("top", top_worst)):
            if worst:
                print(f"ir_sum: note: the {level} report gives no drop per rail, so its worst drop counts for every rail")
        rails = sorted((set(bank) | set(top)) - {"worst"}) or ["worst"]
        bank = {rail: bank.get(rail, bank.get("worst")) for rail in rails}
        top = {rail: top.get(rail, top.get("worst")) for rail in rails}
    elif set(bank) != set(top):
        fail(f"the partition has rails {sorted(bank)} and the top {sorted(top)}")
    else:
        rails = sorted(bank)

    # Add and judge each rail
    failed = []
    print(f"ir_sum: {'rail':8} {'partition':>10} {'top':>8} {'sum':>8}")
    for rail in rails:
        total = bank[rail] + top[rail]
        print(f"ir_sum: {rail:8} {bank[rail]:9.3f}% {top[rail]:7.3f}% {total:7.3f}%")
        if total > args.limit:
            failed.append(f"{rail} {total:.3f} %")
    if failed:
        fail(f"drop above {args.limit:g} % on " + ", ".join(failed))
    print(f"ir_sum: ok, every rail at most {args.limit:g} % over both levels")


if __name__ == "__main__":
    main()

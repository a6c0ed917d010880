#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import tomllib

# the specification's limit on the static drop of each rail, top and partition together
FLAT_LIMIT_PCT = 3.0

# signoff's item text, such as "0.412 % (at most 0.5), 2.88 mV at u_x/_123_ (10.2, 40.5)"
DROP_TEXT = re.compile(r"^(\S+) % \(at most (\S+)\), (\S+) mV at ")


class Failure(Exception):
    pass


def need(condition, message):
    if not condition:
        raise Failure(message)


def number(text, what):
    try:
        return float(text)
    except ValueError:
        raise Failure(f"{what}: {text!r} is not a number") from None


def read_level(folder, rails):
    path = os.path.join(folder, "report.json")
    need(os.path.isdir(folder), f"no folder {folder}")
    need(os.path.isfile(path), f"no file {path}")
    try:
        with open(path) as file:
            report = json.load(file)
    except ValueError as error:
        raise Failure(f"{path}: {error}") from None
    need(isinstance(report, dict) and report.get("name"), f"{path}: no design name")
    name = report["name"]
    need("ir" not in report.get("not_run", []), f"{path}: the ir check was not run")
    check = report.get("checks", {}).get("ir")
    need(isinstance(check, dict), f"{path}: no ir check")
    items = {item.get("name"): item for item in check.get("items", [])}

    limits_path = f"signoff/{name}.limits.toml"
    need(os.path.isfile(limits_path), f"no file {limits_path}")
    with open(limits_path, "rb") as file:
        share = tomllib.load(file).get("limits", {}).get("ir_drop_pct")
    need(share is not None, f"{limits_path}: no ir_drop_pct")

    level = {"name": name, "share": float(share), "drops": {}}
    for rail in rails:
        item = items.get(f"drop/{rail}")
        need(item, f"{path}: no item drop/{rail} (ir check {check.get('status')})")
        need(item.get("status") in ("pass", "fail"), f"{path}: drop/{rail} could not be measured: {item.get('text')}")
        match = DROP_TEXT.match(item.get("text", ""))
        need(match, f"{path}: drop/{rail} reads {item.get('text')!r}")
        percent = number(match.group(1), f"{path} drop/{rail}")
        bar = number(match.group(2), f"{path} drop/{rail}")
        millivolts = number(match.group(3), f"{path} drop/{rail}")
        need(abs(bar - level["share"]) < 1e-6,
             f"{path}: drop/{rail} was judged against {bar:g}%, {limits_path} gives {level['share']:g}%")
        level["drops"][rail] = (percent, millivolts)
    return level


def supply_volts(drop):
    percent, millivolts = drop
    return millivolts / percent / 10.0 if percent > 0 else None


def main():
    parser = argparse.ArgumentParser(
        description="Flat static IR drop per rail: the top level's worst drop plus the worst partition's.")
    parser.add_argument("top", help="signoff output folder of the top level")
    parser.add_argument("partitions", nargs="+", help="signoff output folders of the partitions")
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()

    try:
        top = read_level(args.top, args.rails)
        partitions = [read_level(folder, args.rails) for folder in args.partitions]
        names = [level["name"] for level in partitions]
        need(len(set(names)) == len(names), f"a partition is given twice: {names}")
        need(top["name"] not in names, f"{top['name']} is given as top and as partition")
        worst_share = max(level["share"] for level in partitions)
        need(top["share"] + worst_share <= FLAT_LIMIT_PCT + 1e-9,
             f"the shares {top['share']:g}% and {worst_share:g}% add to more than {FLAT_LIMIT_PCT:g}%")

        # percentages add only when every level was analysed at one supply
        for rail in args.rails:
            volts = [(level["name"], supply_volts(level["drops"][rail])) for level in [top] + partitions]
            known = [(name, value) for name, value in volts if value is not None]
            for name, value in known:
                need(abs(value - known[0][1]) <= 0.02 * known[0][1],
                     f"{rail}: {name} was analysed at {value:.3f} V, {known[0][0]} at {known[0][1]:.3f} V")
    except Failure as error:
        print(f"FAIL ir sum: {error}")
        return 2

    results = []
    print(f"{'rail':<6}{'level':<14}{'drop %':>9}{'drop mV':>10}{'limit %':>10}")
    for rail in args.rails:
        for level in [top] + partitions:
            percent, millivolts = level["drops"][rail]
            results.append(percent <= level["share"])
            print(f"{rail:<6}{level['name']:<14}{percent:>9.3f}{millivolts:>10.2f}{level['share']:>10.2f}"
                  f"  {'pass' if results[-1] else 'FAIL'}")
        worst = max(partitions, key=lambda level: level["drops"][rail][0])
        percent = top["drops"][rail][0] + worst["drops"][rail][0]
        millivolts = top["drops"][rail][1] + worst["drops"][rail][1]
        results.append(percent <= FLAT_LIMIT_PCT)
        print(f"{rail:<6}{'flat':<14}{percent:>9.3f}{millivolts:>10.2f}{FLAT_LIMIT_PCT:>10.2f}"
              f"  {'pass' if results[-1] else 'FAIL'}  ({top['name']} + {worst['name']})")
    print("flat: the top level's worst drop plus the worst drop inside any partition, an upper bound")

    missed = results.count(False)
    if missed:
        print(f"FAIL ir sum: {missed} of {len(results)} limits missed")
        return 1
    print(f"PASS ir sum: {len(results)} limits met")
    return 0


if __name__ == "__main__":
    sys.exit(main())

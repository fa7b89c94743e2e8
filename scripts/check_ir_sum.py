#!/usr/bin/env python3

import argparse
import json
import os
import re
import sys
import time

NUMBER = r"([0-9]+(?:\.[0-9]+)?)"


class SourceError(Exception):
    pass


def from_report(path, rails):
    """Per-rail drops of a sign-off run, from its ir items where they name a rail, else its worst figure on every rail."""
    with open(path) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise SourceError(f"{path}: the run has no ir check")
    if check.get("status") not in ("pass", "fail"):
        raise SourceError(f"{path}: the ir check ended as '{check.get('status')}'")
    drops = {}
    for item in check.get("items", []):
        text = f"{item.get('name', '')} {item.get('text', '')}"
        for rail in rails:
            if re.search(rf"\b{rail}\b", item.get("name", "")):
                match = re.search(NUMBER + r"\s*%", text)
                if not match:
                    raise SourceError(f"{path}: ir item '{item.get('name')}' gives no percentage: {item.get('text')}")
                drops[rail] = max(drops.get(rail, 0.0), float(match.group(1)))
    note = "sign-off, per rail"
    if len(drops) < len(rails):
        figure = report.get("figures", {}).get("ir_drop_pct", check.get("figures", {}).get("ir_drop_pct"))
        if figure is None:
            raise SourceError(f"{path}: neither the ir items nor the figures give ir_drop_pct")
        for rail in rails:
            drops.setdefault(rail, float(figure))
        note = "sign-off, worst rail for each rail not named"
    return drops, note


# ir_drop_VDD_pct 0.29 (partition stage summary) or
# VDD: 151 bumps, worst drop 3.23 mV, 0.51 % (top drop report)
def from_flow(path, rails):
    drops = {}
    with open(path) as handle:
        for line in handle:
            if "drop" not in line.lower():
                continue
            summary = re.match(r"^ir_drop_(\w+)_pct\s+" + NUMBER + r"\s*$", line)
            report = re.match(r"^(\w+):.*worst drop.*?,\s*" + NUMBER + r"\s*%\s*$", line)
            match = summary or report
            if not match:
                raise SourceError(f"{path}: unparsed drop line: {line.rstrip()}")
            drops[match.group(1)] = float(match.group(2))
    return drops, "flow estimate"


# A source that lacks a rail fails, and so does a drop line that cannot be read.
def read_source(path, rails):
    if not os.path.isfile(path):
        raise SourceError(f"{path}: missing")
    drops, note = from_report(path, rails) if path.endswith(".json") else from_flow(path, rails)
    missing = [rail for rail in rails if rail not in drops]
    if missing:
        raise SourceError(f"{path}: no drop for {', '.join(missing)}")
    stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(path)))
    return drops, f"{note}, {path} of {stamp}"


def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, required=True, help="largest sum, percent of the supply")
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--partition", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args(argv)

    try:
        partitions = [read_source(path, args.rails) for path in args.partition]
        top, top_note = read_source(args.top, args.rails)
    except (SourceError, OSError, ValueError) as error:
        print(f"FAIL {error}")
        print("check-ir-sum: FAIL")
        return 1

    for drops, note in partitions:
        print(f"     partition: {note}")
    print(f"     top: {top_note}")
    failed = False
    print(f"     {'rail':6} {'partition':>10} {'top':>8} {'sum':>8}   limit {args.limit:.2f} %")
    # worst partition source on each rail
    for rail in args.rails:
        partition = max(drops[rail] for drops, _ in partitions)
        total = partition + top[rail]
        verdict = "PASS" if total <= args.limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} {rail:6} {partition:9.2f}% {top[rail]:7.2f}% {total:7.2f}%")
    print("check-ir-sum: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

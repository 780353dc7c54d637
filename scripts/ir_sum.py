#!/usr/bin/env python3
import argparse
import json
import re
import sys

RAILS = ("VDD", "VSS")
DROP_TEXT = re.compile(r"^\s*([0-9.]+(?:[eE][-+]?[0-9]+)?) % .*?, ([0-9.]+(?:[eE][-+]?[0-9]+)?) mV\b")
CORNER_TEXT = re.compile(r"\bcorner (\S+)")

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL {text}")


def read_drops(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"ir_report: cannot read {path} ({error})")
        return None
    checks = report.get("checks") or {}
    if "ir" in (report.get("not_run") or []) or "ir" not in checks:
        fail(f"ir_report: {path} has no ir check (verdict {report.get('verdict')})")
        return None

    # Each rail's item reads like "0.14014 % (at most 0.8), 0.981 mV at u_x (5.1, 4.0)".
    items = {item.get("name"): item for item in checks["ir"].get("items") or []}
    drops = {}
    for rail in RAILS:
        item = items.get(f"drop/{rail}")
        match = DROP_TEXT.match(item.get("text", "")) if item else None
        if not match:
            fail(f"ir_report: {path} has no figure for {rail}" + (f" in '{item.get('text')}'" if item else ""))
            return None
        drops[rail] = (float(match.group(1)), float(match.group(2)))

    corner = "not stated"
    for item in (checks.get("power") or {}).get("items") or []:
        found = CORNER_TEXT.search(item.get("text", ""))
        if found:
            corner = found.group(1)
    return {"name": report.get("name", path), "corner": corner, "drops": drops}


# The report gives each drop as a share and in mV, so the supply of the
# corner that the check used follows from the two. The largest drop has the
# most digits and gives the supply.
def supply_mv(levels):
    pairs = [(mv, mv / pct * 100) for level in levels for pct, mv in level["drops"].values() if pct > 0]
    if not pairs:
        fail("supply: no rail has a drop from which the supply can be read")
        return None
    supplies = [supply for _, supply in pairs]
    if max(supplies) > 1.02 * min(supplies):
        fail("supply: the reports imply supplies from %.0f to %.0f mV" % (min(supplies), max(supplies)))
        return None
    return max(pairs)[1]


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of the top and each partition added per rail, from the sign-off "
                                     "reports. Exits 1 on a failure or on anything that it cannot read.")
    parser.add_argument("--top", default="build/signoff/xbar_top/report.json")
    parser.add_argument("--partition", action="append",
                        help="a partition's report.json (default: the slice's and the scheduler's)")
    parser.add_argument("--limit-pct", type=float, default=2.0, help="top plus partition, share of the supply")
    arguments = parser.parse_args()
    partitions = arguments.partition or ["build/signoff/xbar_slice/report.json",
                                         "build/signoff/xbar_sched/report.json"]

    top = read_drops(arguments.top)
    levels = [read_drops(path) for path in partitions]
    if top is None or None in levels:
        print(f"IR SUM FAILED ({len(failures)})")
        return 1

    supply = supply_mv([top] + levels)
    if supply is not None:
        corners = sorted({level["corner"] for level in [top] + levels})
        print("INFO supply: %.0f mV, corner %s" % (supply, " ".join(corners)))
        limit = arguments.limit_pct / 100 * supply
        for level in levels:
            for rail in RAILS:
                top_mv = top["drops"][rail][1]
                level_mv = level["drops"][rail][1]
                total = top_mv + level_mv
                text = "%s %s: top %.3f mV + %s %.3f mV = %.3f mV (%.2f%%), at most %.2f mV (%.1f%%)" % (
                    level["name"], rail, top_mv, level["name"], level_mv, total, 100 * total / supply,
                    limit, arguments.limit_pct)
                if total <= limit:
                    print(f"PASS ir_sum {text}")
                else:
                    fail(f"ir_sum {text}")

    print(f"IR SUM FAILED ({len(failures)})" if failures else "IR SUM PASSED")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================
# ir_sum.py  Static IR drop of engine and top summed
# ============================================================

import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--engine", default="build/signoff/tdec_engine/report.json")
parser.add_argument("--cluster", default="build/signoff/tdec_cluster/report.json")
parser.add_argument("--limit", type=float, default=2.5)
parser.add_argument("--engine-share", type=float, default=1.0)
parser.add_argument("--cluster-share", type=float, default=1.5)
args = parser.parse_args()

fails = 0


def line(status, name, figure):
    global fails
    print(f"{status:<4}  {name:<22} {figure}")
    if status == "FAIL":
        fails += 1


# The ir check gives one item for each supply net, named drop/NET, whose
# text begins with the drop in percent of the supply.
def drops(path):
    with open(path) as stream:
        report = json.load(stream)
    if report.get("early"):
        raise ValueError(f"{path} is from an early run, which has no IR analysis")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise ValueError(f"{path} has no ir check (not run: {', '.join(report.get('not_run', [])) or 'none'})")
    found = {}
    for item in check.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        net = item["name"][len("drop/"):]
        match = re.match(r"([-+0-9.eE]+) % \(at most ", item.get("text", ""))
        if item.get("status") == "error" or not match:
            raise ValueError(f"{path}: no drop for {net}: {item.get('text', '')}")
        found[net] = float(match.group(1))
    if not found:
        raise ValueError(f"{path}: the ir check holds no drop/NET item")
    worst = report.get("figures", {}).get("ir_drop_pct")
    if worst is None:
        raise ValueError(f"{path} has no figure ir_drop_pct")
    if abs(worst - max(found.values())) > 1e-3 * max(1.0, worst):
        raise ValueError(f"{path}: ir_drop_pct {worst:.4g} is not the worst net's drop {max(found.values()):.4g}")
    return found


try:
    levels = {"tdec_engine": (args.engine, args.engine_share), "tdec_cluster": (args.cluster, args.cluster_share)}
    found = {}
    for level, (path, share) in levels.items():
        found[level] = drops(path)
        for net, drop in sorted(found[level].items()):
            line("info", f"{level} {net}", f"{drop:.3f}% ({'within' if drop <= share else 'above'} its share of {share:.1f}%), {path}")
    nets = set(found["tdec_engine"]) | set(found["tdec_cluster"])
    for net in sorted(nets):
        if net not in found["tdec_engine"] or net not in found["tdec_cluster"]:
            line("FAIL", f"sum {net}", "the net has a drop at one level only")
            continue
        total = found["tdec_engine"][net] + found["tdec_cluster"][net]
        line("PASS" if total <= args.limit else "FAIL", f"sum {net}",
             f"{total:.3f}% = engine {found['tdec_engine'][net]:.3f}% + top {found['tdec_cluster'][net]:.3f}%, limit {args.limit:.1f}%")
except (OSError, ValueError, KeyError, TypeError) as error:
    line("FAIL", "IR sum", f"could not run: {error}")

print(f"ir_sum: {fails} failed")
sys.exit(1 if fails else 0)

#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# level_figures.py  IR sum, utilization, skew and insertion of both levels
# ----------------------------------------------------------------------------
# Usage: level_figures.py LANE_REPORT TOP_REPORT
# Each REPORT is the report.json of a full sign-off run; the run's ir/ folder
# beside it holds one NET.log for each supply net.
import json
import re
import sys
from pathlib import Path

IR_LIMIT_PCT = 3.0
FIGURES = ("utilisation_pct", "clock_latency_ns", "clock_skew_ns", "setup_slack_ns", "hold_slack_ns")


def fail(text):
    print(f"FAIL  level_figures  {text}")
    sys.exit(1)


def worst_drops(run):
    drops = {}
    logs = sorted((run / "ir").glob("*.log"))
    if not logs:
        fail(f"no IR report in {run / 'ir'}")
    for log in logs:
        text = log.read_text()
        net = re.search(r"^Net\s*:\s*(\S+)", text, re.M)
        drop = re.search(r"^Percentage drop\s*:\s*([\d.]+)\s*%", text, re.M)
        if not net or not drop:
            fail(f"no net or percentage drop in {log}")
        drops[net.group(1)] = float(drop.group(1))
    return drops


if len(sys.argv) != 3:
    sys.exit("usage: level_figures.py LANE_REPORT TOP_REPORT")

levels = {}
for name, path in zip(("swt_lane", "swt_top"), map(Path, sys.argv[1:3])):
    if not path.is_file():
        fail(f"missing {path}")
    figures = json.loads(path.read_text()).get("figures", {})
    missing = [key for key in FIGURES if key not in figures]
    if missing:
        fail(f"{path} lacks the figures {', '.join(missing)}")
    levels[name] = (figures, worst_drops(path.parent))

# Figures of each level
print(f"{'level':10s} " + " ".join(f"{key:>18s}" for key in FIGURES))
for name, (figures, drops) in levels.items():
    print(f"{name:10s} " + " ".join(f"{float(figures[key]):18.3f}" for key in FIGURES))

# The levels' drops add on each rail
ok = True
lane_drops = levels["swt_lane"][1]
top_drops = levels["swt_top"][1]
nets = sorted(set(lane_drops) | set(top_drops))
for net in nets:
    if net not in lane_drops or net not in top_drops:
        fail(f"rail {net} is not in both levels' IR reports")
    total = lane_drops[net] + top_drops[net]
    verdict = "PASS" if total <= IR_LIMIT_PCT else "FAIL"
    ok = ok and verdict == "PASS"
    print(f"{verdict}  ir_sum_{net}  lane {lane_drops[net]:.2f} % + top {top_drops[net]:.2f} % = {total:.2f} %, limit {IR_LIMIT_PCT:.1f} %")

print(f"{'PASS' if ok else 'FAIL'}  level_figures  IR sum on {len(nets)} rails")
sys.exit(0 if ok else 1)

#!/usr/bin/env python3
# ============================================================================
# flow_gate.py : flow logs and reports against the CI gate
# ============================================================================

import argparse
import fnmatch
import os
import re
import sys

CHECK = "flow_gate"

STAGES = ["floorplan", "place", "cts", "grt", "route", "finish"]

# Files that each stage leaves in logs/ and reports/
STAGE_LOGS = {
    "floorplan": ["2_1_floorplan.log", "2_4_floorplan_pdn.log"],
    "place":     ["3_3_place_gp.log", "3_5_place_dp.log"],
    "cts":       ["4_1_cts.log"],
    "grt":       ["5_1_grt.log"],
    "route":     ["5_2_route.log"],
    "finish":    ["6_report.log"],
}
STAGE_REPORTS = {
    "floorplan": ["2_floorplan_final.rpt"],
    "place":     ["3_detailed_place.rpt"],
    "cts":       ["4_cts_final.rpt"],
    "grt":       ["5_global_route.rpt"],
    "route":     ["5_route_drc.rpt"],
    "finish":    ["6_finish.rpt"],
}

# Slack is read from the report of the last stage judged. Hold is judged
# from the clock tree on, since before it the clocks are ideal and hold is
# not yet repaired.
SLACK_REPORT = {
    "floorplan": "2_floorplan_final.rpt",
    "place":     "3_detailed_place.rpt",
    "cts":       "4_cts_final.rpt",
    "grt":       "5_global_route.rpt",
    "route":     "5_global_route.rpt",
    "finish":    "6_finish.rpt",
}

ITEMS = ["reports", "unconstrained", "unmatched", "placement", "supply", "routed", "drc", "setup", "hold"]

# First stage at which an item is judged
ITEM_FROM = {
    "placement": "place",
    "setup":     "place",
    "hold":      "cts",
}

# Items read from one stage's files alone are judged only with that stage
ITEM_ONLY = {"unconstrained": "floorplan", "routed": "route", "drc": "route"}

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True, help="design name, as in signoff/pending")
parser.add_argument("--logs", required=True, help="the level's logs/ folder of the flow")
parser.add_argument("--reports", required=True, help="the level's reports/ folder of the flow")
parser.add_argument("--through", default="finish", choices=STAGES, help="last stage that the flow ran")
parser.add_argument("--stages", nargs="+", choices=STAGES, help="judge only these stages")
parser.add_argument("--messages", required=True, help="router message table")
parser.add_argument("--pending", required=True, help="signoff/pending")
arguments = parser.parse_args()


def fail_now(text):
    print(f"FAIL  {CHECK} {arguments.level}: {text}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Message table
# ----------------------------------------------------------------------------

def read_messages(path):
    rows = []
    try:
        with open(path) as stream:
            lines = stream.readlines()
    except OSError as error:
        fail_now(f"message table not read: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = re.split(r"\s{2,}", line.strip(), maxsplit=5)
        if len(fields) != 6 or fields[1] not in ("fault", "pass", "count", "slack") or fields[0] not in ITEMS:
            fail_now(f"{path}:{number}: not a row of item, kind, where, severity, code, text")
        item, kind, where, severity, code, text = fields
        try:
            pattern = re.compile(text)
        except re.error as error:
            fail_now(f"{path}:{number}: {error}")
        rows.append({"item": item, "kind": kind, "where": where,
                     "severity": severity, "code": code, "pattern": pattern})
    return rows


MESSAGE_CODE = re.compile(r"\[(INFO|WARNING|ERROR|CRITICAL) ([A-Z]+-[0-9]+)\]")


def matches(row, line):
    found = MESSAGE_CODE.search(line)
    if row["code"] == "-":
        if found and row["severity"] != "-":
            return None
    else:
        if not found or found.group(1) != row["severity"] or not fnmatch.fnmatchcase(found.group(2), row["code"]):
            return None
    return row["pattern"].search(line)


# ----------------------------------------------------------------------------
# Pending rows
# ----------------------------------------------------------------------------

def read_pending(path):
    rows = []
    try:
        with open(path) as stream:
            lines = stream.readlines()
    except OSError as error:
        fail_now(f"pending list not read: {error}")
    for line in lines:
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        parts = line.split(None, 1)
        rows.append((parts[0], parts[1].strip() if len(parts) > 1 else ""))
    return rows


# Rows of this check read flow_gate LEVEL ITEM REASON, where LEVEL and ITEM
# may hold *. Sign-off keeps keys with a colon for its own checks.
def pending_rows():
    rows = []
    for key, rest in pending:
        if key != "flow_gate":
            continue
        fields = rest.split(None, 2)
        if len(fields) < 3:
            fail_now(f"pending row without level, item and reason: {key} {rest}")
        rows.append((fields[0], fields[1], fields[2]))
    return rows


def pending_reason(item):
    for level, pattern, reason in pending_rows():
        if fnmatch.fnmatchcase(arguments.level, level) and fnmatch.fnmatchcase(item, pattern):
            return f"flow_gate {level} {pattern} {reason}"
    return None


# ----------------------------------------------------------------------------
# Logs and reports
# ----------------------------------------------------------------------------

messages = read_messages(arguments.messages)
pending = read_pending(arguments.pending)

last = STAGES.index(arguments.through)
judged = arguments.stages or STAGES[:last + 1]
judged = [stage for stage in STAGES if stage in judged]
findings = {item: [] for item in ITEMS}
figures = {}
texts = {}


def read_text(path):
    try:
        with open(path, errors="replace") as stream:
            return stream.read().splitlines()
    except OSError as error:
        findings["reports"].append(f"{path} not read: {error.strerror}")
        return None


# A stage run again leaves the logs of later stages behind, so each judged
# stage must be newer than the one before it.
previous = None
for stage in judged:
    for name in STAGE_LOGS[stage]:
        path = os.path.join(arguments.logs, name)
        texts[name] = read_text(path)
    for name in STAGE_REPORTS[stage]:
        path = os.path.join(arguments.reports, name)
        texts[name] = read_text(path)
    newest = STAGE_LOGS[stage][-1]
    path = os.path.join(arguments.logs, newest)
    if os.path.isfile(path):
        if previous and os.path.getmtime(path) < os.path.getmtime(previous):
            findings["reports"].append(f"{newest} is older than {os.path.basename(previous)}")
        previous = path

def stage_of(name):
    for prefix, stage in (("2_", "floorplan"), ("3_", "place"), ("4_", "cts"), ("5_1", "grt"),
                          ("5_", "route"), ("6_", "finish")):
        if name.startswith(prefix):
            return stage
    return None


# The other logs of a judged stage are searched for faults too
logs = {name: lines for name, lines in texts.items() if name.endswith(".log") and lines is not None}
for name in sorted(os.listdir(arguments.logs)) if os.path.isdir(arguments.logs) else []:
    if name.endswith(".log") and name not in logs and stage_of(name) in judged:
        lines = read_text(os.path.join(arguments.logs, name))
        if lines is not None:
            logs[name] = lines


def stage_reached(item):
    if item in ITEM_ONLY:
        return ITEM_ONLY[item] in judged
    return any(STAGES.index(stage) >= STAGES.index(ITEM_FROM.get(item, "floorplan")) for stage in judged)


# ----------------------------------------------------------------------------
# Faults, passes and counts
# ----------------------------------------------------------------------------

for row in messages:
    item = row["item"]
    if row["kind"] == "fault":
        for name, lines in logs.items():
            if row["where"] != "*" and name != row["where"]:
                continue
            for line in lines:
                if matches(row, line):
                    findings[item].append(f"{name}: {line.strip()[:160]}")

    elif row["kind"] == "pass":
        if row["where"] not in texts:
            continue
        if texts[row["where"]] is None:
            findings[item].append(f"{row['where']} not read")
            continue
        if not any(matches(row, line) for line in texts[row["where"]]):
            findings[item].append(f"{row['where']}: no line '{row['pattern'].pattern}'")

    elif row["kind"] == "count":
        if row["where"] not in texts:
            continue
        if texts[row["where"]] is None:
            findings[item].append(f"{row['where']} not read")
            continue
        hits = [found for found in (matches(row, line) for line in texts[row["where"]]) if found]
        if row["pattern"].groups:
            if not hits:
                findings[item].append(f"{row['where']}: no line '{row['pattern'].pattern}'")
                continue
            count = int(hits[-1].group(1))
        else:
            count = len(hits)
        figures.setdefault(item, []).append(f"{count} in {row['where']}")
        if count > 0:
            findings[item].append(f"{row['where']}: {count} violations")

# Slack of the last stage judged, from its report section
slack_report = SLACK_REPORT[judged[-1]]
for row in (row for row in messages if row["kind"] == "slack"):
    item = row["item"]
    if not stage_reached(item):
        continue
    lines = texts.get(slack_report)
    if lines is None:
        findings[item].append(f"{slack_report} not read")
        continue
    inside = False
    value = None
    for line in lines:
        if line.startswith("=" * 20):
            inside = False
        elif re.match(r"^[a-z ]+ " + re.escape(row["where"]) + r"\s*$", line):
            inside = True
        elif inside and value is None:
            found = matches(row, line)
            if found:
                value = found.group(1)
    if value is None:
        findings[item].append(f"{slack_report}: no '{row['where']}' slack")
        continue
    try:
        slack = float(value)
    except ValueError:
        findings[item].append(f"{slack_report}: slack '{value}' is not a number")
        continue
    figures.setdefault(item, []).append(f"{slack:.2f} ps in {slack_report}")
    if slack < 0:
        findings[item].append(f"{slack_report}: {item} slack {slack:.2f} ps")

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

failed = []
open_items = []
used_rows = set()
for item in ITEMS:
    key = f"{arguments.level} {item}"
    if not stage_reached(item):
        print(f"  {'-':<6} {key:<32} not judged: its stage was not read")
        continue
    figure = "; ".join(figures.get(item, []))
    if item == "supply" and "finish" not in judged:
        figure = "no fault lines; the grid is proven connected at finish"
    if not findings[item]:
        print(f"  {'pass':<6} {key:<32} {figure}")
        continue
    reason = pending_reason(item)
    verdict = "open" if reason else "FAIL"
    print(f"  {verdict:<6} {key:<32} {figure or str(len(findings[item])) + ' found'}")
    for finding in findings[item][:10]:
        print(f"           {finding}")
    if len(findings[item]) > 10:
        print(f"           and {len(findings[item]) - 10} more")
    if reason:
        print(f"           pending: {reason}")
        open_items.append(item)
        used_rows.add(" ".join(reason.split()[:3]))
    else:
        failed.append(item)

for level, pattern, reason in pending_rows():
    row = f"flow_gate {level} {pattern}"
    if fnmatch.fnmatchcase(arguments.level, level) and row not in used_rows:
        print(f"  note   pending row {row} excuses nothing at {arguments.level}")

stages = ", ".join(judged)
if failed:
    print(f"FAIL  {CHECK} {arguments.level}: {', '.join(failed)} (stages {stages})")
    sys.exit(1)
if open_items:
    print(f"PASS  {CHECK} {arguments.level}: stages {stages}, open as pending: {', '.join(open_items)}")
else:
    print(f"PASS  {CHECK} {arguments.level}: stages {stages}")

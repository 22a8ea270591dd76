#!/usr/bin/env python3
# ============================================================================
# correlate.py : flow slack against sign-off slack, endpoint by endpoint
# ============================================================================

import argparse
import statistics
import sys

parser = argparse.ArgumentParser()
sub = parser.add_subparsers(dest="command", required=True)

pick = sub.add_parser("endpoints", help="worst endpoints of a sign-off timing table")
pick.add_argument("--tsv", required=True, action="append", help="sign-off timing table of one corner")
pick.add_argument("--side", required=True, choices=["setup", "hold"])
pick.add_argument("--count", type=int, default=100)
pick.add_argument("--out", required=True)

join = sub.add_parser("join", help="sign-off against flow slack")
join.add_argument("--tsv", required=True, help="sign-off timing table of one corner")
join.add_argument("--side", required=True, choices=["setup", "hold"])
join.add_argument("--count", type=int, default=100)
join.add_argument("--flow", required=True, help="flow slack per endpoint, in ps")
join.add_argument("--label", required=True)

args = parser.parse_args()


# Worst slack in ps of each endpoint on one side of a sign-off table
def signoff_slacks(path, side):
    wanted = "max" if side == "setup" else "min"
    slacks = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != wanted or fields[2] == "recovery":
                continue
            if len(fields) < 6:
                sys.exit(f"correlate: unparsed line in {path}: {line.strip()}")
            endpoint = fields[5]
            slack = float(fields[4]) * 1000.0
            slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
    if not slacks:
        sys.exit(f"correlate: no {side} slack in {path}")
    return slacks


def worst(slacks, count):
    return sorted(slacks, key=lambda endpoint: (slacks[endpoint], endpoint))[:count]


if args.command == "endpoints":
    merged = {}
    for path in args.tsv:
        for endpoint, slack in signoff_slacks(path, args.side).items():
            merged[endpoint] = min(slack, merged.get(endpoint, slack))
    with open(args.out, "w") as out:
        out.write("\n".join(worst(merged, args.count)) + "\n")
    sys.exit(0)

signoff = signoff_slacks(args.tsv, args.side)
wanted = "max" if args.side == "setup" else "min"
flow = {}
with open(args.flow) as table:
    for line in table:
        fields = line.rstrip("\n").split("\t")
        if len(fields) == 2 and fields[1] == "missing":
            sys.exit(f"correlate: {fields[0]} is not in the flow's layout")
        if len(fields) != 3:
            sys.exit(f"correlate: unparsed line in {args.flow}: {line.strip()}")
        if fields[1] == wanted:
            flow[fields[0]] = float(fields[2])

rows = []
for endpoint in worst(signoff, args.count):
    if endpoint not in flow:
        sys.exit(f"correlate: no flow slack for {endpoint}")
    rows.append((endpoint, signoff[endpoint], flow[endpoint], flow[endpoint] - signoff[endpoint]))

gaps = [row[3] for row in rows]
print(f"{args.label}: {args.side}, worst {len(rows)} sign-off endpoints")
print(f"  flow minus sign-off: mean {statistics.mean(gaps):+.1f} ps, "
      f"from {min(gaps):+.1f} to {max(gaps):+.1f} ps")
print(f"  worst slack: sign-off {rows[0][1]:+.1f} ps, flow {min(row[2] for row in rows):+.1f} ps")
print(f"  {'endpoint':60s} {'sign-off':>9s} {'flow':>9s} {'gap':>7s}")
for endpoint, signed, flowed, gap in rows[:10]:
    print(f"  {endpoint:60s} {signed:+9.1f} {flowed:+9.1f} {gap:+7.1f}")

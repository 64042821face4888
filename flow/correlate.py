#!/usr/bin/env python3
"""Compares the flow's endpoint slacks after extraction with a sign-off run's."""

import argparse
import sys
from pathlib import Path

SIDES = {"setup": "max", "hold": "min"}


def read_flow(path):
    slacks = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 4:
            sys.exit(f"correlate: {path}:{number} is not corner, check, slack, endpoint")
        corner, check, slack, endpoint = fields
        key = (corner, check, endpoint)
        slacks[key] = min(float(slack), slacks.get(key, float("inf")))
    return slacks


def read_signoff(run, mode, corner, check):
    folders = sorted(Path(run, "timing", mode).glob(f"{corner}_*"))
    if len(folders) != 1:
        sys.exit(f"correlate: {run} has no single timing folder for {mode} at {corner}")
    table = folders[0] / "sta.tsv"
    slacks = {}
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != SIDES[check]:
            continue
        slack, endpoint = float(fields[4]), fields[5]
        slacks[endpoint] = min(slack, slacks.get(endpoint, float("inf")))
    if not slacks:
        sys.exit(f"correlate: {table} holds no {check} slack")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", required=True, help="endpoint table of the finish stage")
    parser.add_argument("--signoff", required=True, help="folder of a sign-off run")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    flow = read_flow(args.flow)
    rows = []
    for corner, check in (("slow", "setup"), ("slow", "hold"), ("fast", "setup"), ("fast", "hold")):
        signoff = read_signoff(args.signoff, args.mode, corner, check)
        ours = {endpoint: slack for (c, k, endpoint), slack in flow.items() if (c, k) == (corner, check)}
        common = sorted(set(signoff) & set(ours), key=lambda endpoint: signoff[endpoint])
        if not common:
            sys.exit(f"correlate: no endpoint in common at {corner} {check}")
        flow_worst = min(ours.values())
        signoff_worst = min(signoff.values())
        near = [endpoint for endpoint in common if signoff[endpoint] < signoff_worst + 1.0]
        optimism = max(ours[endpoint] - signoff[endpoint] for endpoint in near)
        print(f"{corner} {check}: flow {flow_worst:+.4f}, sign-off {signoff_worst:+.4f}, "
              f"difference {flow_worst - signoff_worst:+.4f}; most optimistic endpoint within 1 ns "
              f"of the worst {optimism:+.4f} ({len(near)} endpoints, {len(common)} in common)")
        rows.append((corner, check, flow_worst, signoff_worst, common[:args.count], ours, signoff))

    # TABLE OF THE WORST ENDPOINTS
    print()
    if args.title:
        print(f".. list-table:: {args.title}")
    else:
        print(".. list-table::")
    print("   :header-rows: 1\n")
    print("   * - corner, check\n     - endpoint\n     - flow (ns)\n     - sign-off (ns)\n     - flow - sign-off (ps)")
    for corner, check, flow_worst, signoff_worst, worst, ours, signoff in rows:
        print(f"   * - {corner} {check}\n     - WNS\n     - {flow_worst:+.4f}\n     - {signoff_worst:+.4f}\n"
              f"     - {1000 * (flow_worst - signoff_worst):+.1f}")
        if check == "setup" and corner == "fast" or check == "hold" and corner == "slow":
            continue
        for endpoint in worst:
            print(f"   * -\n     - ``{endpoint}``\n     - {ours[endpoint]:+.4f}\n     - {signoff[endpoint]:+.4f}\n"
                  f"     - {1000 * (ours[endpoint] - signoff[endpoint]):+.1f}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ==============================================================================
# scan_lengths.py
# Chain lengths of the stitch reports as plusargs
# ==============================================================================

import re
import sys


def read_report(path):
    """Rows of a stitch report: chain number, flop count or 'lane', the rest."""
    with open(path) as handle:
        lines = [line.split() for line in handle if line.strip()]
    if not lines or lines[0][:2] != ["chain", "flops"]:
        sys.exit(f"scan_lengths: {path} has no chain table")
    rows = []
    for words in lines[1:]:
        if len(words) < 2 or not re.fullmatch(r"\d+", words[0]) or not re.fullmatch(r"\d+|lane", words[1]):
            sys.exit(f"scan_lengths: unparsed line in {path}: {' '.join(words)}")
        rows.append((int(words[0]), words[1], words[2:]))
    if not rows:
        sys.exit(f"scan_lengths: {path} lists no chain")
    return rows


def main():
    # scan_lengths.py LANE_REPORT
    # scan_lengths.py TOP_REPORT LANE_REPORT
    if len(sys.argv) not in (2, 3):
        sys.exit("scan_lengths.py [TOP_REPORT] LANE_REPORT")
    lane_rows = read_report(sys.argv[-1])
    if any(flops == "lane" for _, flops, _ in lane_rows):
        sys.exit(f"scan_lengths: {sys.argv[-1]} is a top report, the lane report must follow it")
    lane = {chain: int(flops) for chain, flops, _ in lane_rows}
    rows = read_report(sys.argv[1]) if len(sys.argv) == 3 else lane_rows

    # A top chain that runs through a lane names it as "u_laneL chain C".
    lengths = {}
    for chain, flops, rest in rows:
        if flops != "lane":
            lengths[chain] = int(flops)
            continue
        match = re.search(r"u_lane\d+ chain (\d+)", " ".join(rest))
        if len(sys.argv) != 3 or not match or int(match.group(1)) not in lane:
            sys.exit(f"scan_lengths: chain {chain} names no lane chain")
        lengths[chain] = lane[int(match.group(1))]
    print(" ".join(f"+length{chain}={flops}" for chain, flops in sorted(lengths.items())))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

SWAP = re.compile(r"PROBE swap at clk cycle (\d+): lookup ([01]{4}) compare ([01]{4}) decide ([01]{4}), "
                  r"markers ([01]) ([01]) ([01]) ([01]), full ([0-9a-f]{4})$")
VOTE = re.compile(r"PROBE vote of engine ([0-3]) in the compare stage at the swap: joint (\d+), full flag ([01])$")
LEAF = re.compile(r"PROBE leaf records ([01]{4}) at clk cycle (\d+)$")
ERROR = re.compile(r"BENCH FAIL|%Error|%Fatal|Assertion failed|Segmentation fault")


def main():
    parser = argparse.ArgumentParser(description="Read the swap probe's log and fail unless a vote of a full "
                                                 "joint was in the filter's compare stage at a swap.")
    parser.add_argument("log", type=pathlib.Path)
    parser.add_argument("--status", type=int, required=True, help="exit status of the simulation")
    args = parser.parse_args()

    failures = []
    if not args.log.is_file():
        print(f"FAIL log {args.log} is missing")
        return 1
    lines = args.log.read_text(errors="replace").splitlines()
    if not lines:
        failures.append(f"log {args.log} is empty")
    if args.status != 0:
        failures.append(f"simulation exited with status {args.status}")

    swaps = 0
    hits = []
    last_swap = None
    passed = False
    for number, line in enumerate(lines, 1):
        if ERROR.search(line):
            failures.append(f"line {number}: {line.strip()}")
        if line.strip() == "BENCH PASS":
            passed = True
        if not line.startswith("PROBE"):
            continue
        swap = SWAP.match(line)
        vote = VOTE.match(line)
        if swap:
            swaps += 1
            last_swap = int(swap.group(1))
        elif vote:
            if last_swap is None:
                failures.append(f"line {number}: vote reported before any swap")
            elif vote.group(3) == "1":
                hits.append((last_swap, int(vote.group(1)), int(vote.group(2))))
        elif not LEAF.match(line):
            failures.append(f"line {number}: unparsed probe line: {line.strip()}")

    if not passed:
        failures.append("no BENCH PASS line")
    bench = "passed" if not failures else "failed"
    if swaps == 0:
        failures.append("no swap of the vote halves was reported")
    if not hits:
        failures.append(f"no vote of a full joint in the compare stage at any of {swaps} swaps")

    print(f"bench: {bench}")
    print(f"swaps of the vote halves: {swaps}")
    for cycle, engine, joint in hits:
        print(f"vote of engine {engine} for full joint {joint} in the compare stage at the swap at clk cycle {cycle}")
    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "model"))
import gen_cases as cases


def snr(case):
    return 15.0 + 10.0 * case.source.uniform()


# one kind of packets of other slots between every two groups of slot 0
def between(name, pattern, rounds=15):
    case = cases.Case(name, 300)
    blocks = [case.block(snr(case)) for _ in range(8)]
    for slot in range(8):
        case.configure(slot, blocks[slot]["noise"], blocks[slot]["modulations"])
        case.load(slot, blocks[slot]["columns"])
    case.gap(6000)
    tag = 0
    for index in range(rounds + 1):
        case.group(0, 4, [tag + k for k in range(4)], blocks[0])
        tag += 4
        if index == rounds:
            break
        first = 1 + (2 * index) % 7
        second = 1 + (2 * index + 1) % 7
        for kind, slot in pattern(first, second):
            if kind == "channel":
                case.load(slot, blocks[slot]["columns"])
            else:
                case.configure(slot, blocks[slot]["noise"], blocks[slot]["modulations"])
    return case


# the workload's loads, with the headers of a number of blocks sent together,
# block by block or kind by kind
def together(name, count, order, by_block):
    case = cases.Case(name, 301)
    blocks = [case.block(snr(case)) for _ in range(12)]
    loads = [(symbol, b) for symbol in (4, 5) for b in range(12)]
    for first in range(0, len(loads), count):
        batch = [(b, (12 * (symbol - 4) + b) % 8, symbol) for symbol, b in loads[first:first + count]]
        if by_block:
            headers = [(kind, b, slot) for b, slot, _ in batch for kind in order]
        else:
            headers = [(kind, b, slot) for kind in order for b, slot, _ in batch]
        for kind, b, slot in headers:
            if kind == "channel":
                case.load(slot, blocks[b]["columns"])
            else:
                case.configure(slot, blocks[b]["noise"], blocks[b]["modulations"])
        for b, slot, symbol in batch:
            for start in range(0, 12, 4):
                case.group(slot, symbol, [b * 12 + start + k for k in range(4)], blocks[b])
    return case


PATTERNS = {
    "two_channels": lambda a, b: [("channel", a), ("channel", b)],
    "channel_config": lambda a, b: [("channel", a), ("config", a)],
    "config_channel": lambda a, b: [("config", a), ("channel", a)],
    "channel_other_config": lambda a, b: [("channel", a), ("config", b)],
    "other_config_channel": lambda a, b: [("config", b), ("channel", a)],
    "channel": lambda a, b: [("channel", a)],
    "config": lambda a, b: [("config", a)],
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/orders")
    parser.add_argument("--bench", help="bench binary to run on every case")
    args = parser.parse_args()
    made = [between(name, pattern) for name, pattern in PATTERNS.items()]
    for count in (1, 3, 6, 8):
        made.append(together(f"config_channel_{count}", count, ("config", "channel"), True))
        made.append(together(f"channel_config_{count}", count, ("channel", "config"), True))
        made.append(together(f"configs_first_{count}", count, ("config", "channel"), False))
        made.append(together(f"channels_first_{count}", count, ("channel", "config"), False))
    for case in made:
        case.write(os.path.join(args.out, "tests", "cases"))
    if not args.bench:
        return 0

    # cycles a subcarrier-symbol; a run without a verdict fails the probe
    status = 0
    for case in made:
        run = subprocess.run([os.path.abspath(args.bench), f"+case={case.name}", "+max_cycles_per_re=1000",
                              "+period_ns=1"], cwd=args.out, capture_output=True, text=True, timeout=600)
        rate = re.search(r"^FIGURE cycles_per_re (\S+)$", run.stdout, re.M)
        passed = run.stdout.rstrip().endswith("BENCH PASS") or "\nBENCH PASS\n" in run.stdout
        if not rate or not passed:
            print(f"{case.name:22} no figure or no BENCH PASS")
            status = 1
            continue
        print(f"{case.name:22} {float(rate[1]):7.2f} cycles a subcarrier-symbol, {4 * float(rate[1]):7.1f} a group")
    return status


if __name__ == "__main__":
    sys.exit(main())

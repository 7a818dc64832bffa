#!/usr/bin/env python3
import re
import sys
from collections import defaultdict

# DEF distances are in nm
units = 1000.0


def read_def(path):
    masters = {}
    nets = {}
    section = None
    lines = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
                continue
            if words[0] == "END":
                section = None
                continue
            if section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    masters[match.group(1)] = match.group(2)
            elif section == "NETS":
                if words[0] == "-":
                    lines = [line]
                else:
                    lines.append(line)
                if line.rstrip().endswith(";"):
                    body = "".join(lines)
                    if "+ USE CLOCK" in body:
                        nets[body.split()[1]] = body
    return masters, nets


def layer_lengths(body):
    lengths = defaultdict(float)
    if "+ ROUTED" not in body:
        return lengths
    routed = body.split("+ ROUTED", 1)[1]
    point = r"\(\s*(\S+)\s+(\S+)(?:\s+\d+)?\s*\)"
    for match in re.finditer(r"(M\d)\s+(?:\S+\s+)?" + point + r"\s*" + point, routed):
        layer, x0, y0, x1, y1 = match.groups()
        x0, y0 = int(x0), int(y0)
        x1 = x0 if x1 == "*" else int(x1)
        y1 = y0 if y1 == "*" else int(y1)
        lengths[layer] += (abs(x1 - x0) + abs(y1 - y0)) / units
    return lengths


def main(path, lowest_clock_layer=6):
    masters, nets = read_def(path)
    if not masters or not nets:
        sys.exit(f"{path}: no components or no clock nets")
    rows = []
    for name, body in nets.items():
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+ ROUTED")[0])
        loads = [inst for inst, pin in pins if inst != "PIN" and pin in ("A", "CLK")]
        unknown = [inst for inst in loads if inst not in masters]
        if unknown:
            sys.exit(f"{name}: no component {unknown[0]}")
        if not loads or any(not re.match(r"(BUF|INV|HB)", masters[inst]) for inst in loads):
            continue
        lengths = layer_lengths(body)
        if not lengths:
            sys.exit(f"{name}: no routed wire")
        below = sum(length for layer, length in lengths.items() if int(layer[1:]) < lowest_clock_layer)
        above = sum(lengths.values()) - below
        rows.append((below, above, name, len(loads), lengths))

    print(f"{len(nets)} clock nets, {len(rows)} of them clock no register")
    print("below M6 (um)  M6 and M7 (um)  net  loads  per layer (um)")
    for below, above, name, count, lengths in sorted(rows, reverse=True):
        layers = " ".join(f"{layer} {length:.2f}" for layer, length in sorted(lengths.items()))
        print(f"{below:8.2f} {above:9.2f}  {name}  {count}  {layers}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: clock_layers.py FINAL.def")
    main(sys.argv[1])

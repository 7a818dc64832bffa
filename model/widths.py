#!/usr/bin/env python3
import argparse
import math
import sys
import time

import numpy

from mud_model import (ANTENNAS, USERS, PAIRS, ITERATIONS, WIDTH, Probe,
                       SlotTerms, detect, demap)
from traffic import Source, noise_field, quantize_channel, quantize_samples

SATURATING = ("r", "z'", "v", "s", "u", "LLR")
UNSIGNED = ("g11",)
ORDER = ("r", "z", "z'", "w", "v", "s", "d", "u", "D", "LLR",
         "g11", "g12", "A", "B", "gn")


def mmse(channel, received, sigma2):
    gram = channel.conj().T @ channel + sigma2 * numpy.eye(channel.shape[1])
    return numpy.linalg.solve(gram, channel.conj().T @ received)


def two_coordinate_descent(channel, received, sigma2):
    residual = received.copy()
    estimate = numpy.zeros(channel.shape[1], dtype=complex)
    for _ in range(ITERATIONS):
        for t in range(PAIRS):
            block = channel[:, 2 * t:2 * t + 2]
            gram = block.conj().T @ block
            z = block.conj().T @ residual + gram @ estimate[2 * t:2 * t + 2]
            new = numpy.linalg.solve(gram + sigma2 * numpy.eye(2), z)
            residual -= block @ (new - estimate[2 * t:2 * t + 2])
            estimate[2 * t:2 * t + 2] = new
    return estimate


def columns_to_matrix(columns):
    matrix = numpy.zeros((ANTENNAS, USERS), dtype=complex)
    for t, column in enumerate(columns):
        for a, (a_i, a_q, b_i, b_q) in enumerate(column):
            matrix[a, 2 * t] = complex(a_i, a_q)
            matrix[a, 2 * t + 1] = complex(b_i, b_q)
    return matrix / 512.0


def decibels(value):
    return 10.0 * math.log10(value) if value > 0 else -math.inf


def accuracy(source, snrs, channels, vectors, probe):
    rows = []
    for snr in snrs:
        sigma2 = 10.0 ** (-snr / 10.0)
        noise = noise_field(sigma2)
        error = {"mmse": 0.0, "2cd": 0.0, "quantized": 0.0, "2cd quantized": 0.0,
                 "integer": 0.0, "gap": 0.0}
        point = Probe()
        clipped = 0
        count = 0
        for _ in range(channels):
            channel = source.channel()
            modulations = [source.below(3) for _ in range(USERS)]
            columns = quantize_channel(channel)
            slot = SlotTerms(columns, noise, modulations, point)
            matrix = numpy.array(channel)
            quantized = columns_to_matrix(columns)
            for _ in range(vectors):
                points = source.symbols(modulations)
                received = source.receive(channel, points, sigma2)
                samples = quantize_samples(received)
                clipped += sum((abs(y_i) >= 2047) + (abs(y_q) >= 2047) for y_i, y_q in samples)

                estimate = detect(slot, samples, point)
                for user in range(USERS):
                    scale, weight = slot.factors[user]
                    demap(estimate[user], scale, weight, modulations[user], point)

                sent = numpy.array(points)
                ideal = mmse(matrix, numpy.array(received), sigma2)
                integer = numpy.array([complex(i, q) for i, q in estimate]) / 2048.0
                samples_float = numpy.array([complex(i, q) for i, q in samples]) / 256.0
                error["mmse"] += numpy.sum(numpy.abs(ideal - sent) ** 2)
                error["2cd"] += numpy.sum(numpy.abs(
                    two_coordinate_descent(matrix, numpy.array(received), sigma2) - sent) ** 2)
                error["quantized"] += numpy.sum(numpy.abs(
                    mmse(quantized, samples_float, noise / 1024.0) - sent) ** 2)
                error["2cd quantized"] += numpy.sum(numpy.abs(
                    two_coordinate_descent(quantized, samples_float, noise / 1024.0) - sent) ** 2)
                error["integer"] += numpy.sum(numpy.abs(integer - sent) ** 2)
                error["gap"] += numpy.sum(numpy.abs(integer - ideal) ** 2)
                count += USERS
        probe.merge(point)
        rows.append((snr, noise, {key: value / count for key, value in error.items()},
                     clipped / (count * ANTENNAS * 2 / USERS),
                     point.saturated["LLR"] / point.count["LLR"]))
    return rows


def full_scale(source, count, probe):
    draw = lambda: source.below(4096) - 2048
    edge = lambda: (-2048, 2047)[source.below(2)]
    near = lambda value: max(-2048, min(2047, value + source.below(5) - 2))
    weak = lambda: (-37, 37)[source.below(2)]
    for index in range(count):
        pattern = index % 4
        noise = 0
        if index < 4:
            value = (-2048, 2047, -2048, 2047)[index]
            columns = [[(value,) * 4 for _ in range(ANTENNAS)] for _ in range(PAIRS)]
            samples = [(value, -value - 1) for _ in range(ANTENNAS)]
            noise = (0, 0, 65535, 65535)[index]
        elif pattern == 0:
            columns = [[tuple(draw() for _ in range(4)) for _ in range(ANTENNAS)]
                       for _ in range(PAIRS)]
            samples = [(draw(), draw()) for _ in range(ANTENNAS)]
            noise = int(2.0 ** (16.0 * source.uniform())) - 1
        elif pattern == 1:
            columns = []
            for _ in range(PAIRS):
                column = []
                for _ in range(ANTENNAS):
                    first = (draw(), draw())
                    column.append(first + (near(first[0]), near(first[1])))
                columns.append(column)
            samples = [(edge(), edge()) for _ in range(ANTENNAS)]
        else:
            columns = [[tuple(weak() for _ in range(4)) for _ in range(ANTENNAS)]
                       for _ in range(PAIRS)]
            samples = [(2047 if h_i > 0 else -2048, 2047 if h_q > 0 else -2048)
                       for h_i, h_q, _, _ in columns[source.below(PAIRS)]]
            noise = (0, 1027)[pattern - 2]
        modulations = [source.below(3) for _ in range(USERS)]
        slot = SlotTerms(columns, noise, modulations, probe)
        estimate = detect(slot, samples, probe)
        for user in range(USERS):
            scale, weight = slot.factors[user]
            demap(estimate[user], scale, weight, modulations[user], probe)


def limit(name):
    width = WIDTH[name]
    return (1 << width) - 1 if name in UNSIGNED else (1 << (width - 1)) - 1


def peak_table(title, probe):
    print(title)
    print(f"  {'value':6} {'width':>5} {'peak':>14} {'bits':>5} {'saturated':>20}")
    excess = []
    for name in ORDER:
        if name not in probe.peak:
            continue
        peak = probe.peak[name]
        bits = peak.bit_length() + (0 if name in UNSIGNED else 1)
        if name in SATURATING:
            note = f"{probe.saturated.get(name, 0)} of {probe.count[name]}"
        else:
            note = "-"
            if peak > limit(name):
                excess.append(name)
        print(f"  {name:6} {WIDTH[name]:5d} {peak:14d} {bits:5d} {note:>20}")
    return excess


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--channels", type=int, default=16)
    parser.add_argument("--vectors", type=int, default=12)
    parser.add_argument("--step", type=int, default=2, help="SNR step in dB")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    start = time.time()
    source = Source(args.seed)
    probe = Probe()
    snrs = list(range(0, 31, args.step))
    if snrs[-1] != 30:
        snrs.append(30)

    rows = accuracy(source, snrs, args.channels, args.vectors, probe)
    print(f"{args.channels} channels x {args.vectors} vectors per point, "
          "SNR = 1 / sigma2 with unit-energy users and channel entries")
    print("mean squared error of the estimates against the sent symbols, dB")
    print(f"{'SNR':>4} {'N':>5} {'MMSE':>7} {'2CD':>7} {'MMSE q':>7} {'2CD q':>7} {'model':>7} "
          f"{'loss':>6} {'vs MMSE':>8} {'y clip':>7} {'LLR sat':>8}")
    worst = -math.inf
    for snr, noise, error, clipped, llr in rows:
        loss = decibels(error["integer"]) - decibels(error["2cd"])
        worst = max(worst, loss)
        print(f"{snr:4d} {noise:5d} {decibels(error['mmse']):7.2f} {decibels(error['2cd']):7.2f} "
              f"{decibels(error['quantized']):7.2f} {decibels(error['2cd quantized']):7.2f} "
              f"{decibels(error['integer']):7.2f} {loss:6.2f} {decibels(error['gap']):8.2f} "
              f"{100 * clipped:6.2f}% {100 * llr:7.1f}%")
    print("MMSE: equation 4 on the float inputs. 2CD: four float iterations. "
          "q: the same on the 12-bit inputs and N. model: the integer model. "
          "loss: model less 2CD. vs MMSE: model against the MMSE estimates.")
    print()

    excess = peak_table("random channels", probe)
    stress = Probe()
    full_scale(source, 200, stress)
    excess += peak_table("full-scale inputs (uniform, equal, near-singular and weak aligned "
                         "channels, N 0 to 65535)", stress)
    print(f"worst loss {worst:.2f} dB, {time.time() - start:.1f} s")

    if not args.check:
        return 0
    failed = False
    if worst > 0.5:
        print(f"FAIL loss {worst:.2f} dB exceeds 0.5 dB")
        failed = True
    for name in sorted(set(excess)):
        print(f"FAIL {name} exceeds {WIDTH[name]} bits")
        failed = True
    print("widths check:", "FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

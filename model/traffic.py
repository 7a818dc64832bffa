import math
import random

from mud_model import ANTENNAS, USERS, BITS, ENERGY


def quantize(value, shift=9, width=12):
    top = (1 << (width - 1)) - 1
    level = math.floor(value * (1 << shift) + 0.5)
    return max(-top - 1, min(top, level))


def noise_field(sigma2):
    return max(0, min(65535, math.floor(sigma2 * 1024 + 0.5)))


def constellation_point(modulation, bits):
    def axis(own):
        sign = 1 - 2 * own[0]
        if len(own) == 1:
            return sign
        if len(own) == 2:
            return sign * (2 - (1 - 2 * own[1]))
        return sign * (4 - (1 - 2 * own[1]) * (2 - (1 - 2 * own[2])))
    return complex(axis(bits[0::2]), axis(bits[1::2])) / math.sqrt(ENERGY[modulation])


# Gaussian values are drawn by Box-Muller from random(), whose sequence Python
# keeps stable across versions, so the generated cases do not depend on the
# interpreter.
class Source:
    def __init__(self, seed):
        self.random = random.Random(seed)

    def uniform(self):
        return self.random.random()

    def below(self, count):
        return min(count - 1, int(self.random.random() * count))

    def complex_normal(self, variance=1.0):
        radius = math.sqrt(-math.log(1.0 - self.random.random()) * variance)
        angle = 2.0 * math.pi * self.random.random()
        return complex(radius * math.cos(angle), radius * math.sin(angle))

    def channel(self):
        return [[self.complex_normal() for _ in range(USERS)] for _ in range(ANTENNAS)]

    def symbols(self, modulations):
        points = []
        for modulation in modulations:
            bits = [self.below(2) for _ in range(BITS[modulation])]
            points.append(constellation_point(modulation, bits))
        return points

    def receive(self, channel, points, sigma2):
        received = []
        for row in channel:
            value = sum(h * s for h, s in zip(row, points))
            received.append(value + self.complex_normal(sigma2))
        return received


def quantize_channel(channel):
    columns = []
    for t in range(USERS // 2):
        column = []
        for row in channel:
            first, second = row[2 * t], row[2 * t + 1]
            column.append((quantize(first.real), quantize(first.imag),
                           quantize(second.real), quantize(second.imag)))
        columns.append(column)
    return columns


def quantize_samples(received):
    return [(quantize(y.real, 8), quantize(y.imag, 8)) for y in received]

#!/usr/bin/env python3
import argparse
import sys

USERS = 8
PAIRS = 4
ANTENNAS = 32
ITERATIONS = 4

QPSK, QAM16, QAM64 = 0, 1, 2
SCALE = (5793, 12953, 26545)
ENERGY = (2, 10, 42)
BITS = (2, 4, 6)

CONFIGURATION, CHANNEL, SYMBOLS = 1, 2, 3
LENGTH = {CONFIGURATION: 2, CHANNEL: 129, SYMBOLS: 17}

WIDTH = {
    "r": 16, "z": 38, "z'": 24, "w": 43, "v": 26, "s": 16, "d": 17,
    "u": 16, "D": 22, "LLR": 6, "g11": 29, "g12": 30, "A": 18, "B": 18,
    "gn": 34,
}


def rnd(x, n):
    if n == 0:
        return x
    half = 1 << (n - 1)
    if x >= 0:
        return (x + half) >> n
    return -((half - x) >> n)


def sat(x, w):
    top = (1 << (w - 1)) - 1
    if x > top:
        return top
    if x < -top:
        return -top
    return x


def divr(a, b):
    return (2 * a + b) // (2 * b)


def rs(x, n, w):
    return sat(rnd(x, n), w)


def field(word, low, width):
    value = (word >> low) & ((1 << width) - 1)
    if value >> (width - 1):
        value -= 1 << width
    return value


class Probe:
    def __init__(self):
        self.peak = {}
        self.count = {}
        self.saturated = {}

    def note(self, name, values):
        peak = max(abs(value) for value in values)
        if peak > self.peak.get(name, 0):
            self.peak[name] = peak
        self.count[name] = self.count.get(name, 0) + len(values)

    def narrow(self, name, values, width):
        self.note(name, values)
        top = (1 << (width - 1)) - 1
        over = sum(1 for value in values if abs(value) > top)
        self.saturated[name] = self.saturated.get(name, 0) + over

    def merge(self, other):
        for name, peak in other.peak.items():
            if peak > self.peak.get(name, 0):
                self.peak[name] = peak
        for name, count in other.count.items():
            self.count[name] = self.count.get(name, 0) + count
        for name, count in other.saturated.items():
            self.saturated[name] = self.saturated.get(name, 0) + count


# gram terms

def gram(column):
    g11 = g22 = g12_i = g12_q = 0
    for a_i, a_q, b_i, b_q in column:
        g11 += a_i * a_i + a_q * a_q
        g22 += b_i * b_i + b_q * b_q
        g12_i += a_i * b_i + a_q * b_q
        g12_q += a_i * b_q - a_q * b_i
    return g11, g22, g12_i, g12_q


class PairTerms:
    def __init__(self, g11, g22, g12_i, g12_q, noise, probe=None):
        sr = noise << 8
        c11 = g11 + sr
        c22 = g22 + sr
        e = max(0, max(c11, c22).bit_length() - 16)
        a11 = rnd(c22, e)
        a22 = rnd(c11, e)
        b_i = -rnd(g12_i, e)
        b_q = -rnd(g12_q, e)
        gn = a11 * a22 - (b_i * b_i + b_q * b_q)
        if gn <= 0:
            gn = 1
        p = gn.bit_length()
        m = min((1 << 18) - 1, divr(1 << (p + 17), gn))

        self.g11, self.g22, self.g12_i, self.g12_q = g11, g22, g12_i, g12_q
        self.e, self.a11, self.a22, self.b_i, self.b_q = e, a11, a22, b_i, b_q
        self.gn, self.p, self.m = gn, p, m

        if probe is not None:
            probe.note("g11", [g11, g22])
            probe.note("g12", [g12_i, g12_q])
            probe.note("A", [a11, a22])
            probe.note("B", [b_i, b_q])
            probe.note("gn", [gn])


def user_factors(g, noise, modulation):
    sr = noise << 8
    if g == 0:
        scale = 65535
    else:
        scale = min(65535, divr(SCALE[modulation] * (g + sr), 2 * g))
    if sr == 0:
        weight = 65535
    else:
        weight = min(65535, divr(g << 9, sr * ENERGY[modulation]))
    return scale, weight


class SlotTerms:
    def __init__(self, columns, noise, modulations, probe=None):
        self.columns = columns
        self.modulations = list(modulations)
        self.pairs = []
        self.factors = []
        for t in range(PAIRS):
            g11, g22, g12_i, g12_q = gram(columns[t])
            self.pairs.append(PairTerms(g11, g22, g12_i, g12_q, noise, probe))
            for user, g in ((2 * t, g11), (2 * t + 1, g22)):
                self.factors.append(user_factors(g, noise, modulations[user]))


# pair step

def pair_step(terms, column, r_i, r_q, s1, s2, update=True, probe=None):
    q1_i = q1_q = q2_i = q2_q = 0
    for (a_i, a_q, b_i, b_q), x_i, x_q in zip(column, r_i, r_q):
        q1_i += a_i * x_i + a_q * x_q
        q1_q += a_i * x_q - a_q * x_i
        q2_i += b_i * x_i + b_q * x_q
        q2_q += b_i * x_q - b_q * x_i

    g11, g22, g_i, g_q = terms.g11, terms.g22, terms.g12_i, terms.g12_q
    s1_i, s1_q = s1
    s2_i, s2_q = s2
    z = (
        q1_i + rnd(g11 * s1_i + g_i * s2_i - g_q * s2_q, 10),
        q1_q + rnd(g11 * s1_q + g_i * s2_q + g_q * s2_i, 10),
        q2_i + rnd(g_i * s1_i + g_q * s1_q + g22 * s2_i, 10),
        q2_q + rnd(g_i * s1_q - g_q * s1_i + g22 * s2_q, 10),
    )

    e = terms.e
    shifted = [rnd(value, e) for value in z]
    z1_i, z1_q, z2_i, z2_q = [sat(value, 24) for value in shifted]

    a11, a22, b_i, b_q = terms.a11, terms.a22, terms.b_i, terms.b_q
    w = (
        a11 * z1_i + b_i * z2_i - b_q * z2_q,
        a11 * z1_q + b_i * z2_q + b_q * z2_i,
        b_i * z1_i + b_q * z1_q + a22 * z2_i,
        b_i * z1_q - b_q * z1_i + a22 * z2_q,
    )

    p = terms.p
    if p >= 20:
        scaled = [rnd(value, p - 20) for value in w]
    else:
        scaled = [value << (20 - p) for value in w]
    v = [sat(value, 26) for value in scaled]

    products = [rnd(value * terms.m, 27) for value in v]
    s_new = [sat(value, 16) for value in products]
    d = [s_new[0] - s1_i, s_new[1] - s1_q, s_new[2] - s2_i, s_new[3] - s2_q]

    if probe is not None:
        probe.note("z", z)
        probe.narrow("z'", shifted, 24)
        probe.note("w", w)
        probe.narrow("v", scaled, 26)
        probe.narrow("s", products, 16)
        probe.note("d", d)

    if update:
        d1_i, d1_q, d2_i, d2_q = d
        before = []
        for k, (a_i, a_q, b_i, b_q) in enumerate(column):
            x_i = r_i[k] - rnd(a_i * d1_i - a_q * d1_q + b_i * d2_i - b_q * d2_q, 10)
            x_q = r_q[k] - rnd(a_i * d1_q + a_q * d1_i + b_i * d2_q + b_q * d2_i, 10)
            if probe is not None:
                before.append(x_i)
                before.append(x_q)
            r_i[k] = sat(x_i, 16)
            r_q[k] = sat(x_q, 16)
        if probe is not None:
            probe.narrow("r", before, 16)

    return (s_new[0], s_new[1]), (s_new[2], s_new[3])


def detect(slot, samples, probe=None):
    r_i = [4 * y_i for y_i, _ in samples]
    r_q = [4 * y_q for _, y_q in samples]
    if probe is not None:
        probe.narrow("r", r_i + r_q, 16)
    r_i = [sat(x, 16) for x in r_i]
    r_q = [sat(x, 16) for x in r_q]

    s = [(0, 0)] * USERS
    for iteration in range(ITERATIONS):
        for t in range(PAIRS):
            update = not (iteration == ITERATIONS - 1 and t == PAIRS - 1)
            s[2 * t], s[2 * t + 1] = pair_step(
                slot.pairs[t], slot.columns[t], r_i, r_q,
                s[2 * t], s[2 * t + 1], update, probe)
    return s


# demapper

def level(bits):
    sign = 1 - 2 * bits[0]
    if len(bits) == 1:
        return sign
    if len(bits) == 2:
        return sign * (2 - (1 - 2 * bits[1]))
    return sign * (4 - (1 - 2 * bits[1]) * (2 - (1 - 2 * bits[2])))


def dimension_levels(modulation):
    count = BITS[modulation] // 2
    table = []
    for label in range(1 << count):
        bits = [(label >> (count - 1 - k)) & 1 for k in range(count)]
        table.append((level(bits), bits))
    return table


LEVELS = [dimension_levels(modulation) for modulation in (QPSK, QAM16, QAM64)]


def demap(estimate, scale, weight, modulation, probe=None):
    llr = [0] * 6
    table = LEVELS[modulation]
    for dimension, value in enumerate(estimate):
        product = rnd(value * scale, 14)
        u = sat(product, 16)
        if probe is not None:
            probe.narrow("u", [product], 16)
        for k in range(BITS[modulation] // 2):
            l0 = min((abs(256 * lv - u), lv) for lv, bits in table if bits[k] == 0)[1]
            l1 = min((abs(256 * lv - u), lv) for lv, bits in table if bits[k] == 1)[1]
            distance = (l1 - l0) * (2 * u - 256 * (l0 + l1))
            value_llr = rnd(weight * distance, 20)
            if probe is not None:
                probe.note("D", [distance])
                probe.narrow("LLR", [value_llr], 6)
            llr[2 * k + dimension] = sat(value_llr, 6)
    return llr


def output_word(llr, modulation, user, slot, symbol, tag):
    word = 0
    for bit, value in enumerate(llr):
        word |= (value & 0x3F) << (6 * bit)
    word |= modulation << 36
    word |= user << 38
    word |= slot << 41
    word |= symbol << 44
    word |= tag << 48
    return word


# stream level

class Slot:
    def __init__(self):
        self.loaded = False
        self.columns = None
        self.noise = 0
        self.modulations = [QPSK] * USERS
        self.terms = None

    def current_terms(self, probe=None):
        if self.terms is None:
            self.terms = SlotTerms(self.columns, self.noise, self.modulations, probe)
        return self.terms


class Group:
    def __init__(self, slot, symbol):
        self.slot = slot
        self.symbol = symbol
        self.packets = []


class Detector:
    def __init__(self, probe=None):
        self.output = []
        self.probe = probe
        self.reset()

    def reset(self):
        self.slots = [Slot() for _ in range(8)]
        self.packet = []
        self.group = None
        self.packet_error = 0

    def beat(self, last, data):
        if not self.packet:
            self.header(data)
        self.packet.append(data)
        if last:
            packet = self.packet
            self.packet = []
            self.judge(packet)

    def header(self, data):
        if self.group is None:
            return
        kind = data >> 62
        slot = (data >> 59) & 7
        symbol = (data >> 55) & 15
        same = kind == SYMBOLS and slot == self.group.slot and symbol == self.group.symbol
        if not same:
            self.close()

    # A dropped symbol packet neither joins nor closes the open group, whatever
    # its close flag, because the interface drops it whole.
    def judge(self, packet):
        header = packet[0]
        kind = header >> 62
        slot = self.slots[(header >> 59) & 7]
        if kind == 0 or len(packet) != LENGTH[kind]:
            self.packet_error = 1
            if kind == CHANNEL:
                slot.loaded = False
                slot.columns = None
                slot.terms = None
            return

        if kind == CONFIGURATION:
            payload = packet[1]
            modulations = [(payload >> (16 + 2 * user)) & 3 for user in range(USERS)]
            if 3 in modulations:
                self.packet_error = 1
                return
            slot.noise = payload & 0xFFFF
            slot.modulations = modulations
            slot.terms = None
        elif kind == CHANNEL:
            columns = []
            for t in range(PAIRS):
                column = []
                for a in range(ANTENNAS):
                    word = packet[1 + 32 * t + a]
                    column.append(tuple(field(word, 12 * n, 12) for n in range(4)))
                columns.append(column)
            slot.loaded = True
            slot.columns = columns
            slot.terms = None
        else:
            self.symbols(packet)

    def symbols(self, packet):
        header = packet[0]
        number = (header >> 59) & 7
        if not self.slots[number].loaded:
            self.packet_error = 1
            return
        samples = []
        for word in packet[1:]:
            samples.append((field(word, 0, 12), field(word, 12, 12)))
            samples.append((field(word, 32, 12), field(word, 44, 12)))
        if self.group is None:
            self.group = Group(number, (header >> 55) & 15)
        self.group.packets.append((header & 0xFFFF, samples))
        if len(self.group.packets) == 4 or (header >> 54) & 1:
            self.close()

    def close(self):
        group = self.group
        self.group = None
        slot = self.slots[group.slot]
        terms = slot.current_terms(self.probe)
        for tag, samples in group.packets:
            estimate = detect(terms, samples, self.probe)
            for user in range(USERS):
                modulation = terms.modulations[user]
                scale, weight = terms.factors[user]
                llr = demap(estimate[user], scale, weight, modulation, self.probe)
                word = output_word(llr, modulation, user, group.slot, group.symbol, tag)
                self.output.append(("beat", int(user == USERS - 1), word))


# events are ("beat", tlast, tdata) and ("reset",); the output also holds
# ("error", packet_error) at the end of every segment but the last
def run(events, probe=None):
    detector = Detector(probe)
    for event in events:
        if event[0] == "reset":
            detector.output.append(("error", detector.packet_error))
            detector.output.append(("reset",))
            detector.reset()
        elif event[0] == "beat":
            detector.beat(event[1], event[2])
    return detector.output, detector.packet_error


def read_stimulus(path):
    events = []
    with open(path) as stream:
        for line in stream:
            text = line.split("//")[0].strip()
            if not text:
                continue
            word = int(text, 16)
            kind = word >> 68
            if kind == 15:
                break
            if kind == 0:
                events.append(("beat", (word >> 64) & 1, word & ((1 << 64) - 1)))
            elif kind == 1:
                events.append(("reset",))
    return events


# self test

def selftest():
    failures = []

    def expect(name, got, want):
        if got != want:
            failures.append(f"{name}: got {got}, expected {want}")

    expect("rnd(5, 1)", rnd(5, 1), 3)
    expect("rnd(-5, 1)", rnd(-5, 1), -3)
    expect("rnd(6, 2)", rnd(6, 2), 2)
    expect("rnd(-6, 2)", rnd(-6, 2), -2)
    expect("rnd(7, 2)", rnd(7, 2), 2)
    expect("rnd(-9, 2)", rnd(-9, 2), -2)
    expect("rnd(-10, 2)", rnd(-10, 2), -3)
    expect("rnd(3, 0)", rnd(3, 0), 3)
    expect("sat(40000, 16)", sat(40000, 16), 32767)
    expect("sat(-32768, 16)", sat(-32768, 16), -32767)
    expect("sat(-100, 6)", sat(-100, 6), -31)
    expect("sat(31, 6)", sat(31, 6), 31)
    expect("divr(7, 2)", divr(7, 2), 4)
    expect("divr(1, 2)", divr(1, 2), 1)
    expect("divr(5, 3)", divr(5, 3), 2)
    expect("divr(4, 3)", divr(4, 3), 1)
    expect("divr(0, 5)", divr(0, 5), 0)

    # user 0 sees only antenna 0 at (256, 0), user 1 only antenna 1 at (0, 256)
    column = [(0, 0, 0, 0)] * ANTENNAS
    column[0] = (256, 0, 0, 0)
    column[1] = (0, 0, 0, 256)
    terms = PairTerms(*gram(column), noise=256)
    expect("pair terms", (terms.e, terms.a11, terms.a22, terms.b_i, terms.b_q, terms.gn, terms.p, terms.m),
           (2, 32768, 32768, 0, 0, 1 << 30, 31, 262143))
    r_i = [0] * ANTENNAS
    r_q = [0] * ANTENNAS
    r_i[0], r_q[0] = 400, -200
    r_i[1], r_q[1] = 120, 160
    probe = Probe()
    s1, s2 = pair_step(terms, column, r_i, r_q, (0, 0), (0, 0), True, probe)
    expect("z", probe.peak["z"], 102400)
    expect("w", probe.peak["w"], 838860800)
    expect("v", probe.peak["v"], 409600)
    expect("s1", s1, (800, -400))
    expect("s2", s2, (320, -240))
    expect("r0", (r_i[0], r_q[0]), (200, -100))
    expect("r1", (r_i[1], r_q[1]), (60, 80))

    scale, weight = user_factors(terms.g11, 256, QPSK)
    expect("factors", (scale, weight), (5793, 256))
    expect("llr", demap(s1, scale, weight, QPSK), [0, 0, 0, 0, 0, 0])

    # u is (283, -141) for QPSK and (1296, -648) for 64-QAM
    expect("llr qpsk", demap(s1, 5793, 4096, QPSK), [-4, 2, 0, 0, 0, 0])
    expect("llr 64-qam", demap(s1, 26545, 4096, QAM64), [-31, 12, 4, -6, -4, -2])

    for failure in failures:
        print("FAIL", failure)
    print(f"selftest: {len(failures)} failed")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("stimulus", nargs="?", help="in.hex to run; prints the expected beats")
    args = parser.parse_args()
    if args.selftest:
        return selftest()
    if not args.stimulus:
        parser.error("give --selftest or a stimulus file")
    output, error = run(read_stimulus(args.stimulus))
    for event in output:
        if event[0] == "reset":
            print("reset")
        elif event[0] == "error":
            print(f"packet_error {event[1]}")
        else:
            print(f"{event[1]} {event[2]:016x}")
    print(f"packet_error {error}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

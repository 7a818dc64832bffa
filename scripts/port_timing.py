#!/usr/bin/env python3
import argparse
import os
import re
import sys

period = 1000.0
setup_uncertainty = 30.0
hold_uncertainty = 10.0

# ports and budgets in ps, with the output loads in fF
inputs = [
    ("s_axis_tdata", 400.0),
    ("s_axis_tvalid", 400.0),
    ("s_axis_tlast", 400.0),
    ("m_axis_tready", 500.0),
]
outputs = [
    ("m_axis_tdata", 500.0, 10.0),
    ("m_axis_tvalid", 500.0, 10.0),
    ("m_axis_tlast", 500.0, 10.0),
    ("s_axis_tready", 400.0, 4.0),
]

# compared with sign-off only
status_outputs = [
    ("packet_error", 500.0, 4.0),
]


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


token_pattern = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|\n|[^\s(){}:;,"]+')


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = []
    for match in token_pattern.finditer(text):
        token = match.group(0)
        if token.startswith('"'):
            token = ("string", token[1:-1])
        tokens.append(token)
    return tokens


def word(token):
    if isinstance(token, tuple):
        return token[1]
    return token


def parse(text, path):
    tokens = tokenize(text)
    position = 0

    def fail(message):
        line = 1 + sum(1 for token in tokens[:position] if token == "\n")
        raise LibertyError("%s: line %d: %s" % (path, line, message))

    def skip_newlines():
        nonlocal position
        while position < len(tokens) and tokens[position] == "\n":
            position += 1

    def statement(parent):
        nonlocal position
        name = tokens[position]
        if isinstance(name, tuple) or name in "(){}:;,":
            fail("unexpected %r" % word(name))
        position += 1
        skip_newlines()
        if position >= len(tokens):
            fail("file ends after %r" % name)

        # simple attribute, ended by a semicolon or the end of the line
        if tokens[position] == ":":
            position += 1
            value = []
            while position < len(tokens) and tokens[position] not in (";", "\n", "}"):
                value.append(word(tokens[position]))
                position += 1
            if not value:
                fail("attribute %s has no value" % name)
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            parent.attributes[name] = " ".join(value)
            return

        if tokens[position] != "(":
            fail("expected ':' or '(' after %r" % name)
        position += 1
        args = []
        while position < len(tokens) and tokens[position] != ")":
            if tokens[position] not in (",", "\n"):
                args.append(word(tokens[position]))
            position += 1
        if position >= len(tokens):
            fail("unclosed '(' after %r" % name)
        position += 1
        skip_newlines()

        # complex attribute or group
        if position < len(tokens) and tokens[position] == "{":
            position += 1
            group = Group(name, args)
            body(group)
            parent.groups.append(group)
        else:
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            parent.attributes[name] = args

    def body(group):
        nonlocal position
        while True:
            skip_newlines()
            if position >= len(tokens):
                fail("unclosed group %s(%s)" % (group.kind, ", ".join(group.args)))
            if tokens[position] == "}":
                position += 1
                return
            if tokens[position] == ";":
                position += 1
                continue
            statement(group)

    top = Group("file", [])
    while True:
        skip_newlines()
        if position >= len(tokens):
            break
        statement(top)
    libraries = top.children("library")
    if len(libraries) != 1:
        raise LibertyError("%s: expected one library group, found %d" % (path, len(libraries)))
    return libraries[0]


def numbers(text, where):
    try:
        return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]
    except ValueError:
        raise LibertyError("%s: bad number in %r" % (where, text))


class Model:
    def __init__(self, path):
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise LibertyError("%s: %s" % (path, error.strerror))
        self.path = path
        self.library = parse(text, path)
        self.check_units()

        cells = [cell for cell in self.library.children("cell") if cell.args == ["mud_top"]]
        if len(cells) != 1:
            raise LibertyError("%s: expected one cell mud_top, found %d" % (path, len(cells)))
        self.cell = cells[0]

        self.widths = {}
        for group in self.library.children("type"):
            if "bit_width" in group.attributes:
                self.widths[group.args[0]] = int(group.attributes["bit_width"])

        self.ports = {}
        for pin in self.cell.children("pin"):
            self.ports[pin.args[0]] = [pin]
        for bus in self.cell.children("bus"):
            name = bus.args[0]
            bits = bus.children("pin")
            width = self.widths.get(bus.attributes.get("bus_type"))
            if width is None:
                raise LibertyError("%s: bus %s has no bus_type of known width" % (path, name))
            if len(bits) != width:
                raise LibertyError("%s: bus %s has %d of %d bits" % (path, name, len(bits), width))
            self.ports[name] = bits

    def check_units(self):
        time_unit = self.library.attributes.get("time_unit", "").replace('"', "")
        if time_unit != "1ps":
            raise LibertyError("%s: time_unit is %r, not 1ps" % (self.path, time_unit))
        load_unit = self.library.attributes.get("capacitive_load_unit")
        if load_unit is None or [value.lower() for value in load_unit] not in (["1", "ff"], ["1.0", "ff"]):
            raise LibertyError("%s: capacitive_load_unit is %r, not 1 fF" % (self.path, load_unit))

    def pins(self, port):
        if port not in self.ports:
            raise LibertyError("%s: no port %s" % (self.path, port))
        return self.ports[port]

    def arc(self, pin, timing_type, related_pin):
        where = "%s: %s %s" % (self.path, pin.args[0], timing_type)
        found = []
        for timing in pin.children("timing"):
            if timing.attributes.get("timing_type") != timing_type:
                continue
            if related_pin and timing.attributes.get("related_pin") != related_pin:
                continue
            found.append(timing)
        if len(found) != 1:
            raise LibertyError("%s: expected one arc, found %d" % (where, len(found)))
        return found[0], where

    def table(self, timing, kind, where):
        tables = timing.children(kind)
        if len(tables) != 1:
            raise LibertyError("%s: expected one %s table, found %d" % (where, kind, len(tables)))
        table = tables[0]
        where = "%s %s" % (where, kind)
        if "values" not in table.attributes:
            raise LibertyError("%s: no values" % where)
        rows = [numbers(row, where) for row in table.attributes["values"]]
        index = None
        if "index_1" in table.attributes:
            index = numbers(" ".join(table.attributes["index_1"]), where)
        elif table.args != ["scalar"]:
            templates = [group for group in self.library.children("lu_table_template") if group.args == table.args]
            if len(templates) == 1 and "index_1" in templates[0].attributes:
                index = numbers(" ".join(templates[0].attributes["index_1"]), where)
        return rows, index, where

    def scalar(self, timing, kind, where):
        rows, index, where = self.table(timing, kind, where)
        if len(rows) != 1 or len(rows[0]) != 1:
            raise LibertyError("%s: expected a scalar, found a table" % where)
        return rows[0][0]

    def at_load(self, timing, kind, load, where):
        rows, index, where = self.table(timing, kind, where)
        if len(rows) != 1 or index is None or len(index) != len(rows[0]) or len(index) < 2:
            raise LibertyError("%s: expected one row indexed by load" % where)
        values = rows[0]
        if index != sorted(index):
            raise LibertyError("%s: load index is not ascending" % where)
        if not index[0] <= load <= index[-1]:
            raise LibertyError("%s: load %.2f fF outside the index" % (where, load))
        for lower in range(len(index) - 1):
            if index[lower] <= load <= index[lower + 1]:
                fraction = (load - index[lower]) / (index[lower + 1] - index[lower])
                return values[lower] + fraction * (values[lower + 1] - values[lower])

    def bit_constraints(self, pin, timing_type):
        timing, where = self.arc(pin, timing_type, "clk")
        return [self.scalar(timing, "rise_constraint", where), self.scalar(timing, "fall_constraint", where)]

    def bit_clock_to_output(self, pin, load):
        timing, where = self.arc(pin, "rising_edge", "clk")
        return [self.at_load(timing, "cell_rise", load, where), self.at_load(timing, "cell_fall", load, where)]

    def constraints(self, port, timing_type):
        return [value for pin in self.pins(port) for value in self.bit_constraints(pin, timing_type)]

    def clock_to_output(self, port, load):
        return [value for pin in self.pins(port) for value in self.bit_clock_to_output(pin, load)]

    def clock_tree_path(self, timing_type):
        pin = self.pins("clk")[0]
        timing, where = self.arc(pin, timing_type, None)
        return self.scalar(timing, "cell_rise", where)

    def clock_capacitance(self):
        pin = self.pins("clk")[0]
        if "capacitance" not in pin.attributes:
            raise LibertyError("%s: clk has no capacitance" % self.path)
        return numbers(pin.attributes["capacitance"], self.path + ": clk capacitance")[0]


def input_setup_margin(setup, budget, mean):
    return period - setup - mean - budget - setup_uncertainty


def input_hold_margin(hold, mean):
    return mean - hold - hold_uncertainty


def output_setup_margin(latest, budget, mean):
    return period + mean - budget - setup_uncertainty - latest


def output_hold_margin(earliest, mean):
    return earliest - mean - hold_uncertainty


class SignoffError(Exception):
    pass


class Signoff:
    def __init__(self, directory, corner):
        self.path = os.path.join(directory, "timing", "func", corner, "sta.tsv")
        self.directions = {}
        self.delays = {}
        self.loads = {}
        self.clock = {}
        self.from_port = {}
        self.to_port = {}
        try:
            handle = open(self.path)
        except OSError as error:
            raise SignoffError("%s: %s" % (self.path, error.strerror))
        ended = False
        with handle:
            for number, line in enumerate(handle, 1):
                self.where = "%s: line %d" % (self.path, number)
                if ended:
                    raise SignoffError("%s: record after the end record" % self.where)
                if not line.endswith("\n"):
                    raise SignoffError("%s: line cut short" % self.where)
                fields = line[:-1].split("\t")
                if fields[0] == "slack":
                    self.slack(fields)
                elif fields[0] == "port":
                    if len(fields) < 6 or fields[2] not in ("input", "output", "tristate", "bidirect"):
                        raise SignoffError("%s: bad port record" % self.where)
                    self.directions[fields[1]] = fields[2]
                elif fields[0] == "sdc":
                    self.constraint(fields)
                elif fields[0] == "end":
                    ended = True
        if not ended:
            raise SignoffError("%s: no end record, so the file is incomplete" % self.path)

    def number(self, text):
        try:
            return float(text)
        except ValueError:
            raise SignoffError("%s: bad number %r" % (self.where, text))

    # side, check, endpoint is a port, ns, endpoint, startpoint
    def slack(self, fields):
        if len(fields) != 7 or fields[1] not in ("max", "min") or fields[3] not in ("0", "1"):
            raise SignoffError("%s: bad slack record" % self.where)
        side, check, at_port, value, end, start = fields[1:]
        value = 1000.0 * self.number(value)
        if at_port == "1":
            self.to_port.setdefault((side, end), []).append((value, check, start))
        elif "/" not in start:
            self.from_port.setdefault((side, start), []).append((value, check, end))

    def constraint(self, fields):
        command = fields[1]
        if command == "create_clock" and "-period" in fields[2:-1]:
            self.clock["period"] = 1000.0 * self.number(fields[fields.index("-period") + 1])
        elif command == "set_clock_uncertainty":
            if len(fields) != 5 or fields[2] not in ("-setup", "-hold"):
                raise SignoffError("%s: bad set_clock_uncertainty record" % self.where)
            self.clock[fields[2][1:]] = 1000.0 * self.number(fields[3])
        elif command in ("set_input_delay", "set_output_delay"):
            if len(fields) < 4 or not fields[-1].startswith("ports:"):
                raise SignoffError("%s: bad %s record" % (self.where, command))
            for side in ("max", "min"):
                if "-" + side in fields or ("-max" not in fields and "-min" not in fields):
                    self.delays[(fields[-1][6:], side)] = 1000.0 * self.number(fields[2])
        elif command == "set_load":
            if len(fields) != 5 or not fields[-1].startswith("ports:"):
                raise SignoffError("%s: bad set_load record" % self.where)
            self.loads[fields[-1][6:]] = self.number(fields[3])

    def check_clock(self):
        expected = {"period": period, "setup": setup_uncertainty, "hold": hold_uncertainty}
        for key, value in expected.items():
            if key not in self.clock:
                raise SignoffError("%s: no clock %s" % (self.path, key))
            if abs(self.clock[key] - value) > 0.05:
                raise SignoffError("%s: clock %s is %.1f ps, the margins take %.1f ps" %
                                   (self.path, key, self.clock[key], value))

    def ports(self, group):
        pattern = re.compile(re.escape(group) + r"(\[\d+\])?$")
        return set(name for name in self.directions if pattern.match(name))

    def check_port(self, name, direction, budget, load):
        if self.directions.get(name) != direction:
            raise SignoffError("%s: %s is no %s" % (self.path, name, direction))
        budgets = self.delays.get((name, "max"))
        if budgets is None or abs(budgets - budget) > 0.05:
            raise SignoffError("%s: %s has %s of max delay, the margins take %.0f ps" %
                               (self.path, name, "none" if budgets is None else "%.1f ps" % budgets, budget))
        if load is not None and abs(self.loads.get(name, -1.0) - load) > 0.005:
            raise SignoffError("%s: %s has no load of %.0f fF" % (self.path, name, load))

    # an input's figure is the least among the endpoints whose worst path starts there
    def least(self, side, name, direction):
        found = (self.from_port if direction == "input" else self.to_port).get((side, name))
        if not found:
            raise SignoffError("%s: no %s slack %s %s" %
                               (self.path, side, "from" if direction == "input" else "to", name))
        return min(found)


def matched_bits(port, models, runs):
    names = [set(pin.args[0] for pin in model.pins(port)) for model in models]
    names += [run.ports(port) for run in runs]
    sources = [model.path for model in models] + [run.path for run in runs]
    every = set.union(*names)
    for found, source in zip(names, sources):
        if found != every:
            missing = sorted(every - found)
            raise SignoffError("%s: bits of %s missing: %s" % (source, port, ", ".join(missing)))
    return [model.pins(port) for model in models]


def compare(slow, fast, options):
    late = Signoff(options.signoff, "SS")
    early = Signoff(options.signoff, "FF")
    for run in (late, early):
        run.check_clock()

    groups = [(port, budget, None, "input") for port, budget in inputs]
    groups += [(port, budget, load, "output") for port, budget, load in outputs + status_outputs]
    rows = {"input": [], "output": []}
    for port, budget, load, direction in groups:
        slow_pins, fast_pins = matched_bits(port, (slow, fast), (late, early))
        setups = []
        holds = []
        for slow_pin, fast_pin in zip(slow_pins, fast_pins):
            name = slow_pin.args[0]
            if fast_pin.args[0] != name:
                raise LibertyError("%s and %s: bits of %s in another order" % (slow.path, fast.path, port))
            late.check_port(name, direction, budget, load)
            early.check_port(name, direction, budget, load)
            if direction == "input":
                setup = input_setup_margin(max(slow.bit_constraints(slow_pin, "setup_rising")), budget, options.mean_ss)
                hold = input_hold_margin(max(fast.bit_constraints(fast_pin, "hold_rising")), options.mean_ff)
            else:
                setup = output_setup_margin(max(slow.bit_clock_to_output(slow_pin, load)), budget, options.mean_ss)
                hold = output_hold_margin(min(fast.bit_clock_to_output(fast_pin, load)), options.mean_ff)
            setups.append((late.least("max", name, direction)[0] - setup, name))
            holds.append((early.least("min", name, direction)[0] - hold, name))
        for check, differences in (("setup at SS", setups), ("hold at FF", holds)):
            least = min(differences)
            most = max(differences)
            rows[direction].append(["``%s``" % port, check, "%d" % len(differences), "%.1f" % least[0], least[1],
                                    "%.1f" % most[0], most[1]])
    return rows["input"], rows["output"]


def rst_table(heading, rows):
    widths = [max(len(line[column]) for line in [heading] + rows) for column in range(len(heading))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(heading, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Port timing and clock figures of mud_top's Liberty models.")
    views = os.path.relpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "views"))
    parser.add_argument("--ss", default=os.path.join(views, "mud_top_ss.lib"), help="Liberty model at SS")
    parser.add_argument("--ff", default=os.path.join(views, "mud_top_ff.lib"), help="Liberty model at FF")
    parser.add_argument("--mean-ss", type=float, required=True, help="mean clock arrival at the registers at SS (ps)")
    parser.add_argument("--mean-ff", type=float, required=True, help="mean clock arrival at the registers at FF (ps)")
    parser.add_argument("--signoff", metavar="DIRECTORY",
                        help="sign-off output of the same layout (build/signoff/mud), to compare bit by bit")
    options = parser.parse_args()

    try:
        slow = Model(options.ss)
        fast = Model(options.ff)

        input_rows = []
        for port, budget in inputs:
            setup = max(slow.constraints(port, "setup_rising"))
            hold = max(fast.constraints(port, "hold_rising"))
            setup_margin = input_setup_margin(setup, budget, options.mean_ss)
            hold_margin = input_hold_margin(hold, options.mean_ff)
            input_rows.append(["``%s``" % port, "%.0f" % budget, "%.1f" % setup, "%.1f" % setup_margin,
                               "%.1f" % hold, "%.1f" % hold_margin])

        output_rows = []
        for port, budget, load in outputs:
            latest = max(slow.clock_to_output(port, load))
            earliest = min(fast.clock_to_output(port, load))
            setup_margin = output_setup_margin(latest, budget, options.mean_ss)
            hold_margin = output_hold_margin(earliest, options.mean_ff)
            output_rows.append(["``%s``" % port, "%.0f" % budget, "%.1f" % latest, "%.1f" % setup_margin,
                                "%.1f" % earliest, "%.1f" % hold_margin])

        clock_rows = []
        for corner, model, mean in (("SS", slow, options.mean_ss), ("FF", fast, options.mean_ff)):
            clock_rows.append([corner, "%.1f ps" % mean,
                               "%.1f ps, %.1f ps" % (model.clock_tree_path("min_clock_tree_path"),
                                                     model.clock_tree_path("max_clock_tree_path")),
                               "%.2f fF" % model.clock_capacitance()])

        if options.signoff:
            input_differences, output_differences = compare(slow, fast, options)
    except (LibertyError, SignoffError) as error:
        print("port_timing: %s" % error, file=sys.stderr)
        return 1

    print("setup at SS, hold at FF (ps), %s and %s" % (options.ss, options.ff))
    print()
    print(rst_table(["ports", "budget", "SS setup", "margin", "FF hold", "margin"], input_rows))
    print()
    print("clock-to-output (ps)")
    print()
    print(rst_table(["ports", "budget", "SS, worst", "margin", "FF, least", "margin"], output_rows))
    print()
    print("clock insertion delay and clk pin load")
    print()
    print(rst_table(["corner", "mean at registers", "earliest and latest sink, model", "clk capacitance"],
                    clock_rows))

    if options.signoff:
        heading = ["ports", "check", "bits", "least", "at", "greatest", "at"]
        print()
        print("sign-off slack less model margin by bit (ps), %s" % options.signoff)
        print("an input's slack is the least among the endpoints whose worst path starts there")
        print()
        print(rst_table(heading, input_differences))
        print()
        print(rst_table(heading, output_differences))
    return 0


if __name__ == "__main__":
    sys.exit(main())

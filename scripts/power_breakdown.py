#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys

FIGURES = (
    ("power_mw", "total"),
    ("internal_power_mw", "internal"),
    ("switching_power_mw", "switching"),
    ("leakage_power_mw", "leakage"),
    ("clock_power_mw", "clock"),
    ("sequential_power_mw", "sequential"),
    ("combinational_power_mw", "combinational"),
    ("macro_power_mw", "macro"),
)
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PARTITION = "pep_lane"
GROUPS = (
    ("register", "registers"),
    ("gate", "clock gates"),
    ("tree", "clock tree buffers and inverters"),
    ("buffer", "other buffers and inverters"),
    ("logic", "logic"),
    ("macro", "macros"),
    ("partition", "partitions"),
    ("fill", "fill, tap and antenna"),
)
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}
MACRO_PINS = ("CLK", "MEN", "REN", "WEN")
ACTIVITY = re.compile(r'set\s+"::so::activity\((.+)\)"\s+\{(\S+)\s+(\S+)\}$')
TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | \\(?P<escaped>\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<mark>[()\[\]{},;.:=#])
""", re.S | re.X)


class InputError(Exception):
    pass


def cell_kind(cell):
    if cell == PARTITION:
        return "partition"
    if cell.startswith("RM_IHPSG13_"):
        return "macro"
    if not cell.startswith("sg13g2_"):
        raise InputError("cell %s is neither a standard cell, a memory nor %s" % (cell, PARTITION))
    if "dfr" in cell:
        return "register"
    if re.match(r"sg13g2_s?lgcp_", cell):
        return "gate"
    if re.match(r"sg13g2_(buf|inv|dlygate)", cell):
        return "buffer"
    if re.match(r"sg13g2_(fill|decap|antenna|tap)", cell):
        return "fill"
    return "logic"


def read_report(path):
    if not os.path.isfile(path):
        raise InputError("no report %s" % path)
    try:
        report = json.load(open(path))
    except ValueError as error:
        raise InputError("%s is not JSON: %s" % (path, error))
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise InputError("%s has no figures" % path)
    for key, _ in FIGURES:
        value = figures.get(key)
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            raise InputError("%s has no figure %s" % (path, key))
    return report


def read_instances(path):
    if not os.path.isfile(path):
        raise InputError("no instance power table %s" % path)
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != COLUMNS:
            raise InputError("%s: header is not %s" % (path, " ".join(COLUMNS)))
        for number, row in enumerate(reader, 2):
            try:
                if len(row) != len(COLUMNS) or not row[0] or not row[1]:
                    raise ValueError
                parts = [float(value) for value in row[2:]]
            except ValueError:
                raise InputError("%s:%d: row not understood: %r" % (path, number, "\t".join(row)))
            # allow for rounding in the float sum
            if abs(sum(parts[:3]) - parts[3]) > 1e-12 + 1e-6 * abs(parts[3]):
                raise InputError("%s:%d: parts do not add up to total_w" % (path, number))
            rows.append((row[0], row[1], parts[3]))
    if not rows:
        raise InputError("%s has no instances" % path)
    return rows


def read_activity(path):
    if not os.path.isfile(path):
        raise InputError("no activity file %s" % path)
    activity = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            # the file ends in the loop that applies the table, which is skipped
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY.match(line)
            try:
                if not match:
                    raise ValueError
                activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise InputError("%s:%d: line not understood: %r" % (path, number, line))
    if not activity:
        raise InputError("%s sets no activity" % path)
    return activity


def tokenize(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise InputError("%s:%d: cannot read %r" % (path, line, text[position:position + 20]))
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "mark":
            tokens.append(match.group())
        elif kind == "number":
            tokens.append(("number", match.group()))
        else:
            tokens.append(("name", match.group(kind)))
    return tokens


class Netlist:
    def __init__(self, path):
        if not os.path.isfile(path):
            raise InputError("no netlist %s" % path)
        self.path = path
        self.tokens = tokenize(open(path).read(), path)
        self.position = 0
        modules = {}
        while self.position < len(self.tokens):
            if self.take() != ("name", "module"):
                self.error("expected a module")
            name = self.name()
            modules[name] = self.module()
        used = {cell for module in modules.values() for cell, _ in module[1].values()}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            self.error("expected one top module, found %s" % (", ".join(tops) or "none"))
        self.top = tops[0]
        self.ports, self.instances, aliases = modules[self.top]
        self.resolve(aliases)

    def error(self, message):
        raise InputError("%s: %s (token %d)" % (self.path, message, self.position))

    def take(self):
        if self.position >= len(self.tokens):
            self.error("unexpected end")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def expect(self, mark):
        if self.take() != mark:
            self.error("expected %r" % mark)

    def name(self):
        token = self.take()
        if not isinstance(token, tuple) or token[0] != "name":
            self.error("expected a name")
        return token[1]

    def number(self):
        token = self.take()
        if not isinstance(token, tuple) or token[0] != "number" or not token[1].isdigit():
            self.error("expected an index")
        return int(token[1])

    def skip_statement(self):
        while self.take() != ";":
            pass

    def skip_group(self):
        depth = 0
        while True:
            token = self.take()
            depth += {"(": 1, ")": -1}.get(token, 0) if isinstance(token, str) else 0
            if depth == 0:
                return

    def bits(self, base):
        if self.peek() != "[":
            return [base]
        self.take()
        first = self.number()
        if self.peek() == ":":
            self.take()
            last = self.number()
            self.expect("]")
            step = 1 if last >= first else -1
            return ["%s[%d]" % (base, index) for index in range(first, last + step, step)]
        self.expect("]")
        return ["%s[%d]" % (base, first)]

    def expression(self):
        token = self.peek()
        if token == "{":
            self.take()
            if isinstance(self.peek(), tuple) and self.peek()[0] == "number":
                count = self.number()
                inner = self.expression()
                self.expect("}")
                return inner * count
            nets = self.expression()
            while self.peek() == ",":
                self.take()
                nets += self.expression()
            self.expect("}")
            return nets
        if isinstance(token, tuple) and token[0] == "number":
            self.take()
            return [None]
        return self.bits(self.name())

    def module(self):
        ports, instances, aliases = {}, {}, []
        self.skip_statement()
        while True:
            keyword = self.name()
            if keyword == "endmodule":
                return ports, instances, aliases
            if keyword in ("input", "output", "inout"):
                width = self.range()
                while True:
                    name = self.name()
                    for bit in (["%s[%d]" % (name, index) for index in width] if width else [name]):
                        ports[bit] = keyword
                    if self.take() == ";":
                        break
            elif keyword in ("wire", "reg", "tri", "supply0", "supply1", "wand", "wor"):
                self.skip_statement()
            elif keyword == "assign":
                left = self.expression()
                self.expect("=")
                right = self.expression()
                self.expect(";")
                if len(left) != len(right):
                    self.error("assign of unequal widths")
                aliases += [pair for pair in zip(left, right) if None not in pair]
            else:
                if self.peek() == "#":
                    self.take()
                    self.skip_group()
                name = self.name()
                if name in instances:
                    self.error("instance %s twice" % name)
                self.expect("(")
                pins = {}
                while self.peek() != ")":
                    if self.take() != ".":
                        self.error("%s has connections by position" % name)
                    pin = self.name()
                    self.expect("(")
                    pins[pin] = [] if self.peek() == ")" else self.expression()
                    self.expect(")")
                    if self.peek() == ",":
                        self.take()
                self.expect(")")
                self.expect(";")
                instances[name] = (keyword, pins)

    def range(self):
        if self.peek() != "[":
            return None
        self.take()
        first = self.number()
        self.expect(":")
        last = self.number()
        self.expect("]")
        step = 1 if last >= first else -1
        return range(first, last + step, step)

    def resolve(self, aliases):
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in aliases:
            left, right = find(left), find(right)
            if left != right:
                # keep the port name as the root so that clock ports stay recognizable
                if left in self.ports:
                    parent[right] = left
                else:
                    parent[left] = right
        self.sinks, self.drivers = {}, {}
        for name, (cell, pins) in self.instances.items():
            for pin, nets in pins.items():
                for index, net in enumerate(nets):
                    if net is None:
                        continue
                    net = nets[index] = find(net)
                    if pin in OUTPUTS:
                        self.drivers[net] = (name, pin)
                    else:
                        self.sinks.setdefault(net, []).append((name, pin))

    def net(self, instance, pin):
        nets = self.instances[instance][1].get(pin, [])
        return nets[0] if len(nets) == 1 else None


def clock_pins(kind):
    if kind in ("register", "gate"):
        return ["CLK"]
    if kind == "macro":
        return ["A_CLK", "B_CLK"]
    return []


def trace_back(netlist, net, kinds):
    seen = set()
    while net not in seen:
        seen.add(net)
        if netlist.ports.get(net) == "input":
            return net, net
        driver = netlist.drivers.get(net)
        if driver is None:
            return "net %s" % net, net
        instance, pin = driver
        cell = netlist.instances[instance][0]
        kind = kinds[cell]
        if kind == "buffer" and pin in ("X", "Y"):
            net = netlist.net(instance, "A")
        elif kind == "gate" and pin == "GCLK":
            net = netlist.net(instance, "CLK")
        elif cell.startswith("sg13g2_tie"):
            return None, None
        else:
            return "%s (%s)" % (instance, pin), net
        if net is None:
            return "%s (open input)" % instance, None
    raise InputError("clock loop through net %s" % net)


def trace_clocks(netlist, kinds):
    roots = {}
    tied = []
    for name, (cell, pins) in netlist.instances.items():
        for pin in clock_pins(kinds[cell]):
            net = netlist.net(name, pin)
            if net is None:
                continue
            root, start = trace_back(netlist, net, kinds)
            if root is None:
                tied.append(name)
            elif start is None:
                raise InputError("clock of %s comes from %s" % (name, root))
            else:
                roots.setdefault(root, start)
    order = [name for name in netlist.ports if name in roots]
    order += sorted(name for name in roots if name not in netlist.ports)

    domains = {}
    owner = {}
    for root in order:
        domain = {"tree": [], "gate": [], "register": {}, "macro": 0, "partition": 0, "other": 0}
        stack = [(roots[root], False)]
        visited = set()
        while stack:
            net, gated = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            for instance, pin in netlist.sinks.get(net, []):
                cell = netlist.instances[instance][0]
                kind = kinds[cell]
                follow = None
                if kind == "buffer" and pin == "A":
                    domain["tree"].append(instance)
                    follow = netlist.net(instance, "Y" if "_inv_" in cell else "X")
                elif kind == "gate" and pin == "CLK":
                    domain["gate"].append(instance)
                    follow = netlist.net(instance, "GCLK")
                elif kind == "register" and pin == "CLK":
                    domain["register"][instance] = gated
                elif kind == "macro" and pin in ("A_CLK", "B_CLK"):
                    domain["macro"] += 1
                    continue
                elif kind == "partition":
                    domain["partition"] += 1
                    continue
                elif kind == "fill":
                    continue
                else:
                    domain["other"] += 1
                    continue
                if instance in owner:
                    raise InputError("%s is on clock %s and on clock %s" % (instance, owner[instance], root))
                owner[instance] = root
                if follow is not None:
                    stack.append((follow, gated or kind == "gate"))
        if not domain["register"]:
            raise InputError("no register found on clock %s" % root)
        domains[root] = domain
    return domains, owner, tied


def load_run(directory, netlist_path, partition_path):
    report = read_report(os.path.join(directory, "report.json"))
    rows = read_instances(os.path.join(directory, "power", "instances.tsv"))
    activity = read_activity(os.path.join(directory, "activity", "activity.tcl"))
    netlist = Netlist(netlist_path)
    if report.get("top") not in (None, netlist.top):
        raise InputError("%s is of %s, the run is of %s" % (netlist_path, netlist.top, report["top"]))

    # netlist against the power table
    cells = {}
    for name, cell, _ in rows:
        if name in cells:
            raise InputError("instances.tsv lists %s twice" % name)
        cells[name] = cell
    unlisted = sorted(set(netlist.instances) ^ set(cells))
    if unlisted:
        raise InputError("%s and instances.tsv of %s differ in %d instances (%s)"
                         % (netlist_path, directory, len(unlisted), ", ".join(unlisted[:3])))
    for name, (cell, _) in netlist.instances.items():
        if cells[name] != cell:
            raise InputError("%s is %s in the netlist and %s in instances.tsv" % (name, cell, cells[name]))
    kinds = {cell: cell_kind(cell) for cell in set(cells.values())}

    run = {"name": report.get("name") or os.path.basename(os.path.normpath(directory)),
           "figures": report["figures"], "cells": cells, "kinds": kinds,
           "activity": activity, "netlist": netlist}
    # partitions
    power = {name: total for name, _, total in rows}
    run["listed_mw"] = sum(power.values()) * 1e3
    partitions = [name for name, cell in cells.items() if cell == PARTITION]
    run["partitions"] = partitions
    if partitions:
        if not partition_path:
            raise InputError("%s holds %s instances, so the partition run's report is needed"
                             % (directory, PARTITION))
        partition = read_report(partition_path)
        if partition.get("top") not in (None, PARTITION):
            raise InputError("%s is of %s, not of %s" % (partition_path, partition["top"], PARTITION))
        run["partition_mw"] = partition["figures"]["power_mw"]
        run["partition_listed_mw"] = sum(power[name] for name in partitions) * 1e3
        run["own_mw"] = run["listed_mw"] - run["partition_listed_mw"]
        for name in partitions:
            power[name] = run["partition_mw"] / 1e3
    elif partition_path:
        raise InputError("%s holds no %s instance, so a partition report does not apply" % (directory, PARTITION))
    run["power"] = power
    run["total_mw"] = sum(power.values()) * 1e3

    # clock domains
    domains, owner, tied = trace_clocks(netlist, kinds)
    registers = [name for name, cell in cells.items() if kinds[cell] == "register"]
    lost = [name for name in registers if name not in owner and name not in tied]
    if lost:
        raise InputError("%d registers are on no clock found in %s (%s)"
                         % (len(lost), netlist_path, ", ".join(lost[:3])))
    run["domains"], run["owner"], run["tied"] = domains, owner, tied
    run["macros"] = macro_figures(run)
    return run


def macro_figures(run):
    activity = run["activity"]
    macros = []
    for name in sorted(name for name, cell in run["cells"].items() if run["kinds"][cell] == "macro"):
        pins = run["netlist"].instances[name][1]
        ports = []
        for port in ("A", "B"):
            if not pins.get(port + "_CLK"):
                continue
            values = {}
            for pin in MACRO_PINS:
                key = "%s.%s_%s" % (name, port, pin)
                if key not in activity:
                    raise InputError("activity has no %s" % key)
                values[pin] = activity[key]
            enable_net = run["netlist"].net(name, port + "_MEN")
            shared = [pin for pin in ("REN", "WEN")
                      if enable_net and run["netlist"].net(name, "%s_%s" % (port, pin)) == enable_net]
            rate = values["CLK"][0] / 2.0
            enable, read, write = (values[pin][1] for pin in ("MEN", "REN", "WEN"))
            mixed = False
            if read > 0 and write == 0:
                reads, writes = rate * enable, 0.0
            elif write > 0 and read == 0:
                reads, writes = 0.0, rate * enable
            elif write == 0 and read == 0:
                reads, writes = 0.0, 0.0
            else:
                # both enables move, so writes are taken as the part of MEN under WEN
                mixed = True
                writes = rate * min(write, enable)
                reads = rate * enable - writes
            ports.append({"port": port, "rate": rate, "enable": enable, "read": read, "write": write,
                          "reads": reads, "writes": writes, "mixed": mixed, "shared": ", ".join(shared) or "none",
                          "credited_reads": rate * enable * read * (1.0 - write),
                          "credited_writes": rate * enable * write})
        if not ports:
            raise InputError("macro %s has no clock pin in the netlist" % name)
        macros.append({"name": name, "cell": run["cells"][name], "power": run["power"][name], "ports": ports})
    return macros


def table(title, keys, columns, rows, notes=(), compare=None, transpose=False):
    return {"title": title, "keys": keys, "columns": columns, "rows": rows, "notes": list(notes),
            "compare": list(range(len(columns))) if compare is None else compare, "transpose": transpose}


def figures_table(run):
    figures = run["figures"]
    rows = [((label,), [figures[key]]) for key, label in FIGURES]
    if run["partitions"]:
        count = len(run["partitions"])
        recomputed = run["own_mw"] + count * run["partition_mw"]
        rows += [
            (("instances.tsv, all rows",), [run["listed_mw"]]),
            (("instances.tsv, %d %s rows" % (count, PARTITION),), [run["partition_listed_mw"]]),
            (("own (instances.tsv less partitions)",), [run["own_mw"]]),
            (("partition run power_mw",), [run["partition_mw"]]),
            (("own + %d x partition" % count,), [recomputed]),
            (("recomputed less total",), [recomputed - figures["power_mw"]]),
        ]
    else:
        rows += [
            (("instances.tsv, all rows",), [run["listed_mw"]]),
            (("instances.tsv less total",), [run["listed_mw"] - figures["power_mw"]]),
        ]
    return table("Sign-off power figures", ["figure"], [("power (mW)", 3)], rows)


def unit_key(name, cell, level, fold):
    path = name.split(".")
    if cell != PARTITION:
        path = path[:-1]
    if not path:
        return "(top level)"
    key = ".".join(path[:level])
    return re.sub(r"\[\d+\]", "[*]", key) if fold else key


def unit_sums(run, level, fold):
    sums = {}
    for name, cell in run["cells"].items():
        entry = sums.setdefault(unit_key(name, cell, level, fold), [0, 0, 0.0, 0.0])
        entry[0] += 1
        entry[2] += run["power"][name]
        if run["kinds"][cell] == "register":
            entry[1] += 1
            entry[3] += run["power"][name]
    return sums


def unit_table(run, level, fold, keep):
    sums = unit_sums(run, level, fold)
    total = run["total_mw"] / 1e3
    shown = sorted((key for key in sums if key in keep), key=lambda key: -sums[key][2])
    rest = [key for key in sums if key not in keep]
    entries = [(key, sums[key]) for key in shown]
    if rest:
        entries.append(("(%d others)" % len(rest), [sum(sums[key][index] for key in rest) for index in range(4)]))
    rows = []
    for key, (count, registers, power, register_power) in entries:
        rows.append(((key,), [count, registers, power * 1e3, 100.0 * power / total if total else None,
                              register_power / registers * 1e6 if registers else None]))
    rows.append((("total",), [sum(entry[0] for _, entry in entries), sum(entry[1] for _, entry in entries),
                              sum(entry[2] for _, entry in entries) * 1e3, 100.0, None]))
    notes = []
    if level > 1:
        notes.append("A unit with fewer levels than %d holds the cells placed directly in it." % level)
    return table("Power by unit, %d level%s" % (level, "s" if level > 1 else ""), ["unit"],
                 [("cells", 0), ("registers", 0), ("power (mW)", 3), ("share (%)", 1), ("per register (uW)", 3)],
                 rows, notes, compare=[2, 4])


def unit_keep(runs, level, fold, count):
    best = {}
    for run in runs:
        for key, entry in unit_sums(run, level, fold).items():
            best[key] = max(best.get(key, 0.0), entry[2])
    return set(sorted(best, key=lambda key: -best[key])[:count])


def cell_group(run, name):
    kind = run["kinds"][run["cells"][name]]
    if kind == "buffer" and name in run["owner"]:
        return "tree"
    return kind


def group_table(run):
    counts = {key: 0 for key, _ in GROUPS}
    sums = {key: 0.0 for key, _ in GROUPS}
    for name in run["cells"]:
        group = cell_group(run, name)
        counts[group] += 1
        sums[group] += run["power"][name] * 1e3
    total = sum(sums.values())
    rows = [((label,), [counts[key], sums[key], 100.0 * sums[key] / total if total else None]) for key, label in GROUPS]
    rows.append((("sum of groups",), [sum(counts.values()), total, 100.0]))
    rows.append((("report power_mw",), [None, run["figures"]["power_mw"], None]))
    rows.append((("sum less report",), [None, total - run["figures"]["power_mw"], None]))
    notes = []
    if run["partitions"]:
        notes.append("Each %s instance counts with the partition run's power_mw (%.3f mW), where instances.tsv gives "
                     "%.3f mW for all of them together." % (PARTITION, run["partition_mw"], run["partition_listed_mw"]))
    return table("Power by cell group", ["group"], [("cells", 0), ("power (mW)", 3), ("share (%)", 1)], rows, notes,
                 compare=[0, 1])


def domain_table(run):
    power = run["power"]
    activity = run["activity"]
    columns = []
    for root, domain in run["domains"].items():
        tree = sum(power[name] for name in domain["tree"]) * 1e3
        gates = sum(power[name] for name in domain["gate"]) * 1e3
        ungated = [name for name, gated in domain["register"].items() if not gated]
        gated = [name for name, gated in domain["register"].items() if gated]
        ungated_mw = sum(power[name] for name in ungated) * 1e3
        gated_mw = sum(power[name] for name in gated) * 1e3
        rate = activity[root][0] / 2e6 if root in activity else None
        columns.append(((root,), [
            rate,
            len(domain["tree"]), tree,
            len(domain["gate"]), gates,
            len(domain["register"]), ungated_mw + gated_mw,
            len(ungated), ungated_mw, ungated_mw / len(ungated) * 1e3 if ungated else None,
            len(gated), gated_mw, gated_mw / len(gated) * 1e3 if gated else None,
            domain["macro"], domain["partition"], domain["other"],
            tree + gates + ungated_mw + gated_mw,
        ]))
    quantities = [("clock (MHz)", 3),
                  ("tree buffers and inverters", 0), ("tree power (mW)", 3),
                  ("clock gates", 0), ("clock gate power (mW)", 3),
                  ("registers", 0), ("register power (mW)", 3),
                  ("ungated registers", 0), ("ungated register power (mW)", 3), ("per ungated register (uW)", 3),
                  ("gated registers", 0), ("gated register power (mW)", 3), ("per gated register (uW)", 3),
                  ("memory clock pins", 0), ("partition clock pins", 0), ("other clock loads", 0),
                  ("domain total (mW)", 3)]
    notes = ["Ungated registers take their clock straight from the tree, gated ones from a clock gate."]
    if run["tied"]:
        notes.append("%d registers have their clock tied off (spare cells) and draw %.3f mW."
                     % (len(run["tied"]), sum(power[name] for name in run["tied"]) * 1e3))
    silent = [port for port, direction in run["netlist"].ports.items()
              if direction == "input" and "clk" in port and port not in run["domains"]]
    if silent:
        notes.append("Clock ports that reach no register, clock gate or memory here: %s." % ", ".join(silent))
    return table("Clock domains", ["domain"], quantities, columns, notes, transpose=True)


def macro_tables(run):
    port_rows = []
    power_rows = []
    mixed = False
    for macro in run["macros"]:
        simulated = credited = 0.0
        for port in macro["ports"]:
            mark = "*" if port["mixed"] else ""
            mixed |= port["mixed"]
            port_rows.append(((literal(macro["name"]), port["port"] + mark, port["shared"]), [
                port["rate"] / 1e6, port["enable"], port["read"], port["write"],
                port["reads"] / 1e6, port["writes"] / 1e6,
                port["credited_reads"] / 1e6, port["credited_writes"] / 1e6]))
            simulated += port["reads"] + port["writes"]
            credited += port["credited_reads"] + port["credited_writes"]
        power_rows.append(((literal(macro["name"]), macro["cell"]), [
            macro["power"] * 1e3, simulated / 1e6, credited / 1e6,
            macro["power"] / credited * 1e12 if credited else None,
            macro["power"] / simulated * 1e12 if simulated else None]))
    notes = ["Simulated accesses are f x duty(MEN), as reads or writes by which of REN and WEN ever moves. "
             "Credited accesses are what the power analysis takes with independent pins: "
             "f x duty(MEN) x duty(REN) x (1 - duty(WEN)) for reads and f x duty(MEN) x duty(WEN) for writes. "
             "Where REN or WEN is a copy of MEN, the credited rate goes with the square of a duty, "
             "so it falls as the clock rises for the same work."]
    if mixed:
        notes.append("On a port marked * both REN and WEN move: writes are taken as f x min(duty(WEN), duty(MEN)), "
                     "which holds when WEN is asserted only together with MEN.")
    ports = table("Memory ports", ["memory", "port", "on the MEN net"],
                  [("f (MHz)", 3), ("MEN duty", 4), ("REN duty", 4), ("WEN duty", 4),
                   ("reads/us simulated", 3), ("writes/us simulated", 3),
                   ("reads/us credited", 3), ("writes/us credited", 3)], port_rows, notes)
    power = table("Memory power", ["memory", "cell"],
                  [("power (mW)", 3), ("accesses/us simulated", 3), ("accesses/us credited", 3),
                   ("pJ per credited access", 2), ("pJ per simulated access", 2)], power_rows)
    return [ports, power]


def literal(text):
    return "``%s``" % text


def run_tables(run, keeps, fold):
    tables = [figures_table(run)]
    tables += [unit_table(run, level, fold, keeps[level]) for level in (1, 2)]
    tables += [group_table(run), domain_table(run)]
    if run["macros"]:
        tables += macro_tables(run)
    return tables


def number(value, digits, signed=False):
    if value is None:
        return "n/a"
    if round(value, digits) == 0:
        value = 0.0
    if digits == 0:
        return ("%+d" if signed else "%d") % round(value)
    return ("%+.*f" if signed else "%.*f") % (digits, value)


def render(title, header, lines, left, notes):
    widths = [max(len(line[index]) for line in [header] + lines) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def row(cells):
        return "  ".join(cell.ljust(width) if index < left else cell.rjust(width)
                         for index, (cell, width) in enumerate(zip(cells, widths))).rstrip()

    text = [".. table:: %s" % title, ""]
    text += ["   " + line for line in [rule, row(header), rule] + [row(line) for line in lines] + [rule]]
    text.append("")
    for note in notes:
        text += [note, ""]
    return "\n".join(text)


def show(table):
    if table["transpose"]:
        header = ["quantity"] + [" ".join(key) for key, _ in table["rows"]]
        lines = [[label] + [number(values[index], digits) for _, values in table["rows"]]
                 for index, (label, digits) in enumerate(table["columns"])]
        return render(table["title"], header, lines, 1, table["notes"])
    header = table["keys"] + [label for label, _ in table["columns"]]
    lines = [list(key) + [number(value, digits) for value, (_, digits) in zip(values, table["columns"])]
             for key, values in table["rows"]]
    return render(table["title"], header, lines, len(table["keys"]), table["notes"])


def show_compare(before, after, names):
    rows_before = dict(before["rows"])
    rows_after = dict(after["rows"])
    keys = [key for key, _ in before["rows"]] + [key for key, _ in after["rows"] if key not in rows_before]
    quantities = before["compare"]
    header = list(before["keys"])
    if len(quantities) > 1:
        header.append("quantity")
    header += [names[0], names[1], "difference"]
    lines = []
    for key in keys:
        for index in quantities:
            label, digits = before["columns"][index]
            first = rows_before[key][index] if key in rows_before else None
            second = rows_after[key][index] if key in rows_after else None
            if first is None and second is None:
                continue
            change = second - first if first is not None and second is not None else None
            line = [str(part) for part in key]
            if len(quantities) > 1:
                line.append(label)
            lines.append(line + [number(first, digits), number(second, digits), number(change, digits, True)])
    left = len(header) - 3
    title = before["title"]
    if len(quantities) == 1:
        title += ", " + before["columns"][quantities[0]][0]
    notes = list(before["notes"])
    extra = [note for note in after["notes"] if note not in notes]
    if extra:
        notes = [note if note in after["notes"] else "%s: %s" % (names[0], note) for note in notes]
        notes += ["%s: %s" % (names[1], note) for note in extra]
    return render(title, header, lines, left, notes)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off folder of one configuration")
    parser.add_argument("--netlist", required=True, help="final netlist of that run")
    parser.add_argument("--partition-report", help="report.json of the partition run of the same grade (tops only)")
    parser.add_argument("--compare", help="sign-off folder of a second run, printed beside the first")
    parser.add_argument("--compare-netlist")
    parser.add_argument("--compare-partition-report")
    parser.add_argument("--units", type=int, default=25, help="units shown per level")
    parser.add_argument("--fold", action="store_true", help="fold indices [N] of unit names to [*]")
    args = parser.parse_args()
    if args.compare and not args.compare_netlist:
        parser.error("--compare needs --compare-netlist")

    try:
        runs = [load_run(args.run, args.netlist, args.partition_report)]
        if args.compare:
            runs.append(load_run(args.compare, args.compare_netlist, args.compare_partition_report))
    except (InputError, OSError) as error:
        print("power breakdown: %s" % error, file=sys.stderr)
        return 1

    keeps = {level: unit_keep(runs, level, args.fold, args.units) for level in (1, 2)}
    tables = [run_tables(run, keeps, args.fold) for run in runs]
    names = [run["name"] for run in runs]
    if len(runs) == 1:
        period = runs[0]["figures"].get("period_core_clk_ns", "n/a")
        print("Power of run %s, core clock period %s ns.\n" % (names[0], period))
        print("\n".join(show(item) for item in tables[0]))
        return 0
    if names[0] == names[1]:
        names = [args.run, args.compare]
    periods = [run["figures"].get("period_core_clk_ns", "n/a") for run in runs]
    print("Power of run %s (core clock period %s ns) beside run %s (%s ns).\n"
          % (names[0], periods[0], names[1], periods[1]))
    print("\n".join(show_compare(before, after, names) for before, after in zip(*tables)))
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from collections import deque
from pathlib import Path

TOKEN = re.compile(r"""
    \s+
  | //[^\n]*
  | /\*.*?\*/
  | \\(?P<escaped>\S+)
  | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+(?:\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)?)
  | (?P<sign>[()\[\]{},;.:=#])
  | (?P<other>.)
""", re.X | re.S)
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")

SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
PLAIN_SEQUENTIAL = re.compile(r"sg13g2_(?:df|dl[hl])\w+$")
LATCH = re.compile(r"sg13g2_s?dl[hl]\w+$")
BUFFER = re.compile(r"sg13g2_(?:buf|clkbuf|dlygate\w+?)_\d+$")
INVERTER = re.compile(r"sg13g2_(?:inv|clkinv)_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
TIE = re.compile(r"sg13g2_tie(?:lo|hi)$")
# spare flops of the layout flow, whose clock is tied off, are on no chain
SPARE = re.compile(r"spare_[a-z_]+_\d+_\d+$")
OUTPUT_PIN = {"buffer": "X", "inverter": "Y"}
LATCH_ENABLES = ("GATE", "GATE_N")


class Failure(Exception):
    pass


def readable(name):
    return name[1:] if name.startswith("\\") else name


def unescape_report(name):
    return re.sub(r"\\(.)", r"\1", name)


# netlist
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}


class Parser:
    def __init__(self, path):
        self.path = path
        if not Path(path).is_file():
            raise Failure(f"no file {path}")
        text = Path(path).read_text()
        self.tokens = []
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            if kind is None:
                continue
            if kind == "other":
                line = text.count("\n", 0, match.start()) + 1
                raise Failure(f"{path}:{line}: unparsed character {match.group()!r}")
            value = match.group(kind)
            if kind == "escaped":
                value = value if SIMPLE_NAME.match(value) else "\\" + value
                kind = "word"
            self.tokens.append((kind, value))
        self.at = 0

    def fail(self, message):
        near = " ".join(value for _, value in self.tokens[max(0, self.at - 3):self.at + 4])
        raise Failure(f"{self.path}: {message} near '{near}'")

    def peek(self):
        return self.tokens[self.at] if self.at < len(self.tokens) else ("end", "")

    def take(self):
        token = self.peek()
        self.at += 1
        return token

    def expect(self, value):
        if self.take()[1] != value:
            self.at -= 1
            self.fail(f"expected '{value}'")

    def word(self):
        kind, value = self.take()
        if kind != "word":
            self.at -= 1
            self.fail("expected a name")
        return value

    def integer(self):
        kind, value = self.take()
        if kind != "number" or not value.isdigit():
            self.at -= 1
            self.fail("expected a number")
        return int(value)

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            if self.word() != "module":
                self.at -= 1
                self.fail("expected 'module'")
            module = self.module()
            found[module.name] = module
        if not found:
            raise Failure(f"{self.path}: no module")
        return found

    def module(self):
        module = Module(self.word())
        if self.peek()[1] == "#":
            self.fail("module parameters are not handled")
        if self.peek()[1] == "(":
            self.take()
            while self.peek()[1] != ")":
                module.ports.append(self.word())
                if self.peek()[1] == ",":
                    self.take()
            self.take()
        self.expect(";")
        while True:
            keyword = self.word()
            if keyword == "endmodule":
                return module
            if keyword in ("input", "output", "inout", "wire"):
                self.declaration(module, keyword)
            elif keyword == "assign":
                self.fail("assign statements are not handled")
            elif keyword in ("reg", "tri", "supply0", "supply1", "parameter", "defparam", "specify",
                             "always", "initial", "generate", "module", "localparam"):
                self.fail(f"'{keyword}' is not handled")
            else:
                self.instance(module, keyword)

    def declaration(self, module, keyword):
        bounds = None
        if self.peek()[1] == "[":
            self.take()
            high = self.integer()
            self.expect(":")
            low = self.integer()
            self.expect("]")
            bounds = (high, low)
        while True:
            name = self.word()
            if bounds:
                module.ranges[name] = bounds
            if keyword != "wire":
                module.directions[name] = keyword
            separator = self.take()[1]
            if separator == ";":
                return
            if separator != ",":
                self.at -= 1
                self.fail("expected ',' or ';'")

    def instance(self, module, cell):
        if self.peek()[1] == "#":
            self.fail("instance parameters are not handled")
        name = self.word()
        if name in module.instances:
            self.fail(f"instance {readable(name)} given twice")
        self.expect("(")
        connections = {}
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                self.fail("connections by position are not handled")
            self.take()
            pin = self.word()
            self.expect("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.expect(")")
            if pin in connections:
                self.fail(f"pin {pin} of {readable(name)} connected twice")
            connections[pin] = bits
            if self.peek()[1] == ",":
                self.take()
        self.take()
        self.expect(";")
        module.instances[name] = (cell, connections)

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = self.expression(module)
            while self.peek()[1] == ",":
                self.take()
                bits += self.expression(module)
            self.expect("}")
            return bits
        if kind == "number":
            self.take()
            if self.peek()[1] == "{":
                self.fail("replications are not handled")
            size, _, digits = value.partition("'")
            if not digits:
                self.fail("unsized constants are not handled")
            return [None] * int(size)
        name = self.word()
        if self.peek()[1] == "[":
            self.take()
            high = self.integer()
            low = high
            if self.peek()[1] == ":":
                self.take()
                low = self.integer()
            self.expect("]")
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        if name in module.ranges:
            high, low = module.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]


def read_module(path, partitions):
    modules = Parser(path).modules()
    used = {cell for module in modules.values() for cell, _ in module.instances.values()}
    tops = [module for name, module in modules.items() if name not in used]
    if len(tops) != 1:
        raise Failure(f"{path}: cannot tell the top module among {' '.join(sorted(modules))}")
    module = tops[0]
    for name, other in modules.items():
        if other is not module and name not in partitions:
            raise Failure(f"{path}: module {name} is defined in the netlist, so its flops would be missed")
    return module


# chain report
def read_report(path):
    if not Path(path).is_file():
        raise Failure(f"no file {path}")
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split() != ["chain", "clock", "length", "first", "last"]:
        raise Failure(f"{path}: no chain header")
    chains = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if len(fields) != 5 or not fields[0].isdigit() or not fields[2].isdigit():
            raise Failure(f"{path}:{number}: unparsed line '{line}'")
        index = int(fields[0])
        if index in chains:
            raise Failure(f"{path}:{number}: chain {index} given twice")
        chains[index] = {"clock": fields[1], "length": int(fields[2]),
                         "first": unescape_report(fields[3]), "last": unescape_report(fields[4])}
    if not chains:
        raise Failure(f"{path}: no chains")
    return chains


# tracing
def polarity(inverted):
    return "yes" if inverted else "no"


class Level:
    def __init__(self, module, partitions, scan_in, scan_out, sync_pattern):
        self.module = module
        self.partitions = partitions
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.sync_pattern = sync_pattern
        self.failures = []
        self.notes = []
        self.kinds = {}
        self.pins = {}
        self.loads = {}
        self.clock_drivers = {}
        self.clock_roots = {}
        self.inputs = set()
        for port, direction in module.directions.items():
            if direction == "input":
                self.inputs.update(self.port_bits(port))
        if scan_in not in module.directions or scan_out not in module.directions:
            raise Failure(f"{module.name} has no {scan_in} or {scan_out} port")
        self.out_bits = {bit: index for index, bit in self.indexed_bits(scan_out)}
        self.index_instances()

    def port_bits(self, port):
        if port not in self.module.ranges:
            return [port]
        return [bit for _, bit in self.indexed_bits(port)]

    def indexed_bits(self, port):
        if port not in self.module.ranges:
            return [(0, port)]
        high, low = self.module.ranges[port]
        return [(bit, f"{port}[{bit}]") for bit in range(min(high, low), max(high, low) + 1)]

    def pin_bits(self, name, cell, connections):
        pins = {}
        partition = self.partitions.get(cell)
        for pin, bits in connections.items():
            if partition is not None:
                if pin not in partition["directions"]:
                    raise Failure(f"{readable(name)} connects {pin}, which {cell} does not have")
                if not bits:
                    continue
                high, low = partition["ranges"].get(pin, (0, 0))
                width = abs(high - low) + 1
                if len(bits) != width:
                    raise Failure(f"{readable(name)}.{pin} has {len(bits)} bits, {cell} declares {width}")
                if pin not in partition["ranges"]:
                    pins[pin] = bits[0]
                    continue
                step = -1 if high >= low else 1
                for bit, net in zip(range(high, low + step, step), bits):
                    pins[f"{pin}[{bit}]"] = net
            elif len(bits) == 1:
                pins[pin] = bits[0]
            elif bits:
                for position, net in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - position}]"] = net
        return pins

    def index_instances(self):
        self.plain_sequential = 0
        self.spares = 0
        # nets from tie cells, and None for an open or constant pin
        tied = {bits[0] for cell, connections in self.module.instances.values() if TIE.match(cell)
                for bits in connections.values() if len(bits) == 1} | {None}
        for name, (cell, connections) in self.module.instances.items():
            pins = self.pin_bits(name, cell, connections)
            if cell in self.partitions:
                kind = "partition"
            elif SPARE.match(readable(name)) and SCAN_FLOP.match(cell) and pins.get("CLK") in tied:
                kind = "spare"
                self.spares += 1
            elif any(pin.startswith(self.scan_in + "[") or pin == self.scan_in for pin in pins):
                raise Failure(f"{readable(name)} of {cell} has a {self.scan_in} pin, "
                              f"but no netlist of {cell} was given")
            elif SCAN_FLOP.match(cell) or "SCD" in pins:
                kind = "flop"
            elif LATCH.match(cell):
                kind = "latch"
            elif BUFFER.match(cell):
                kind = "buffer"
            elif INVERTER.match(cell):
                kind = "inverter"
            elif CLOCK_GATE.match(cell):
                kind = "clock gate"
            else:
                kind = "other"
            if PLAIN_SEQUENTIAL.match(cell):
                self.plain_sequential += 1
            self.kinds[name] = (kind, cell)
            self.pins[name] = pins

            # loads that can carry scan data
            if kind == "flop":
                self.add_load(pins.get("SCD"), name, "SCD")
            elif kind == "latch":
                self.add_load(pins.get("D"), name, "D")
            elif kind in ("buffer", "inverter"):
                self.add_load(pins.get("A"), name, "A")
                self.add_driver(pins.get(OUTPUT_PIN[kind]), name, pins.get("A"))
            elif kind == "clock gate":
                self.add_driver(pins.get("GCLK"), name, pins.get("CLK"))
            elif kind == "partition":
                for pin, net in pins.items():
                    if pin.startswith(self.scan_in + "["):
                        self.add_load(net, name, pin)

    def add_load(self, net, name, pin):
        if net is not None:
            self.loads.setdefault(net, []).append((name, pin))

    def add_driver(self, net, name, source):
        if net is not None:
            self.clock_drivers.setdefault(net, []).append((name, source))

    def clock_root(self, net):
        """The input port that a clock net comes from through buffers, inverters and clock gates."""
        if net is None:
            return None
        path = []
        seen = set()
        root = None
        while True:
            if net in self.clock_roots:
                root = self.clock_roots[net]
                break
            if net in seen:
                break
            seen.add(net)
            path.append(net)
            if net in self.inputs:
                root = net
                break
            drivers = self.clock_drivers.get(net, [])
            if len(drivers) != 1 or drivers[0][1] is None:
                break
            net = drivers[0][1]
        for visited in path:
            self.clock_roots[visited] = root
        return root

    def reach(self, starts):
        """Scan inputs reached from the start nets through buffers and inverters, with the path to each."""
        parents = {net: None for net in starts}
        queue = deque(starts)
        found = []
        latches = []
        while queue:
            net = queue.popleft()
            if net in self.out_bits:
                found.append(("port", net, net))
            for name, pin in self.loads.get(net, ()):
                kind = self.kinds[name][0]
                if kind in ("buffer", "inverter"):
                    output = self.pins[name].get(OUTPUT_PIN[kind])
                    if output is not None and output not in parents:
                        parents[output] = (net, name)
                        queue.append(output)
                elif kind == "latch":
                    latches.append((name, pin, net))
                else:
                    found.append((name, pin, net))
        # a latch counts as a lockup only where the data reaches no flop, partition or port first
        if not found:
            found = latches
        paths = []
        for name, pin, net in found:
            cells = []
            while parents[net] is not None:
                net, cell = parents[net]
                cells.append(cell)
            paths.append((name, pin, cells[::-1], net))
        return paths

    def row(self, kind, name, **extra):
        cell = self.kinds[name][1]
        return {"kind": kind, "instance": readable(name), "cell": cell, "bits": "-", "clock": "-",
                "clock_net": "-", "inverted": "-", "segment": "", **extra}

    def clock_of(self, name):
        pins = self.pins[name]
        kind = self.kinds[name][0]
        if kind == "latch":
            net = next((pins[pin] for pin in LATCH_ENABLES if pins.get(pin) is not None), None)
        else:
            net = pins.get("CLK")
        root = self.clock_root(net)
        return (readable(root) if root else "-"), (readable(net) if net else "-")

    def trace(self):
        claimed = {}
        self.chains = {}
        for index, start in self.indexed_bits(self.scan_in):
            self.chains[index] = self.trace_chain(index, start, claimed)

        # every scan flop and partition chain on one chain
        loose = sorted(readable(name) for name, (kind, _) in self.kinds.items()
                       if kind == "flop" and (name, "SCD") not in claimed)
        open_inputs = sorted(readable(name) for name, (kind, _) in self.kinds.items()
                             if kind == "flop" and self.pins[name].get("SCD") is None)
        if open_inputs:
            self.failures.append(f"{len(open_inputs)} scan flops with their scan data input open or tied: "
                                 f"{' '.join(open_inputs[:5])}" + (" ..." if len(open_inputs) > 5 else ""))
        if loose:
            self.failures.append(f"{len(loose)} scan flops on no chain: {' '.join(loose[:5])}"
                                 + (" ..." if len(loose) > 5 else ""))
            for loop in self.loops(claimed):
                self.failures.append(f"{len(loop)} scan flops form a loop: {' '.join(loop[:5])}"
                                     + (" ..." if len(loop) > 5 else ""))
        for name, (kind, cell) in sorted(self.kinds.items()):
            if kind != "partition":
                continue
            for inner in sorted(self.partitions[cell]["chains"]):
                if (name, f"{self.scan_in}[{inner}]") not in claimed:
                    self.failures.append(f"chain {inner} of {readable(name)} is on no chain of {self.module.name}")
        reached = {pin for name, pin in claimed if name == "port"}
        for bit in self.out_bits:
            if bit not in reached:
                self.failures.append(f"port {bit} is reached by no chain")
        if self.plain_sequential:
            self.notes.append(f"{self.plain_sequential} flip-flops or latches without scan")
        if self.spares:
            self.notes.append(f"{self.spares} spare flops with their clock tied off, on no chain")
        return self.chains

    def loops(self, claimed):
        found = []
        seen = set()
        for name, (kind, _) in sorted(self.kinds.items()):
            if kind != "flop" or (name, "SCD") in claimed or name in seen:
                continue
            walk = []
            while name is not None and name not in seen:
                seen.add(name)
                walk.append(name)
                pins = self.pins[name]
                paths = self.reach([pins[output] for output in ("Q", "Q_N") if pins.get(output) is not None])
                following = paths[0][0] if len(paths) == 1 else None
                name = following if following in self.kinds and self.kinds[following][0] == "flop" else None
            if name in walk:
                found.append([readable(member) for member in walk[walk.index(name):]])
        return found

    def trace_chain(self, index, start, claimed):
        chain = {"index": index, "rows": [], "flops": [], "segments": [], "length": 0, "inversions": 0,
                 "clocks": set(), "lockups": 0, "buffers": 0, "complete": False}
        starts = [start]
        previous = None
        inverted = False
        bit = 0
        while True:
            paths = self.reach(starts)
            if not paths:
                where = chain["rows"][-1]["instance"] if chain["rows"] else start
                self.failures.append(f"chain {index} breaks after {where}: its scan data reaches no scan input")
                return chain
            if len(paths) > 1:
                targets = " ".join(readable(name if name != "port" else pin) for name, pin, _, _ in paths[:4])
                self.failures.append(f"chain {index} branches after "
                                     f"{chain['rows'][-1]['instance'] if chain['rows'] else start} to {targets}")
                return chain
            name, pin, cells, source = paths[0]
            if previous is not None and source == self.pins[previous].get("Q_N"):
                inverted = not inverted
                chain["inversions"] += 1
            for cell in cells:
                kind = self.kinds[cell][0]
                chain["rows"].append(self.row(kind, cell))
                chain["buffers"] += kind == "buffer"
                if kind == "inverter":
                    inverted = not inverted
                    chain["inversions"] += 1
            key = (name, pin)
            if key in claimed:
                owner = claimed[key]
                what = readable(pin) if name == "port" else readable(name)
                self.failures.append(f"chain {index} loops back to {what}" if owner == index
                                     else f"chain {index} runs into {what}, already on chain {owner}")
                return chain
            claimed[key] = index

            if name == "port":
                if self.out_bits[pin] != index:
                    self.failures.append(f"chain {index} ends at {pin}, not at {self.scan_out}[{index}]")
                chain["complete"] = True
                return chain

            kind = self.kinds[name][0]
            pins = self.pins[name]
            if kind == "flop":
                bit += 1
                clock, clock_net = self.clock_of(name)
                chain["rows"].append(self.row("flop", name, bits=str(bit), clock=clock, clock_net=clock_net,
                                              inverted=polarity(inverted)))
                chain["flops"].append(readable(name))
                chain["clocks"].add(clock)
                starts = [pins[output] for output in ("Q", "Q_N") if pins.get(output) is not None]
            elif kind == "latch":
                clock, clock_net = self.clock_of(name)
                chain["rows"].append(self.row("lockup", name, clock=clock, clock_net=clock_net,
                                              inverted=polarity(inverted)))
                chain["lockups"] += 1
                starts = [pins[output] for output in ("Q", "Q_N") if pins.get(output) is not None]
            else:
                partition = self.partitions[self.kinds[name][1]]
                inner = int(pin[len(self.scan_in) + 1:-1])
                segment = partition["chains"].get(inner)
                if segment is None or not segment["complete"]:
                    self.failures.append(f"chain {index} enters {readable(name)} at {pin}, "
                                         f"which starts no complete chain there")
                    return chain
                clock_net = pins.get(segment["clock"])
                root = self.clock_root(clock_net)
                clock = readable(root) if root else "-"
                chain["rows"].append(self.row(
                    "partition", name, bits=f"{bit + 1}-{bit + segment['length']}", clock=clock,
                    clock_net=readable(clock_net) if clock_net else "-", inverted=polarity(inverted),
                    segment=f"chain={inner},length={segment['length']}"))
                chain["segments"].append((readable(name), inner, segment["length"]))
                chain["clocks"].add(clock)
                chain["inversions"] += segment["inversions"]
                if segment["inversions"] % 2:
                    inverted = not inverted
                bit += segment["length"]
                output = pins.get(f"{self.scan_out}[{inner}]")
                starts = [output] if output is not None else []
            chain["length"] = bit
            previous = name if kind in ("flop", "latch") else None
            if not starts:
                self.failures.append(f"chain {index} stops at {readable(name)}, whose scan output is unconnected")
                return chain

    def compare(self, report):
        for index in sorted(set(report) | set(self.chains)):
            chain = self.chains.get(index)
            expected = report.get(index)
            if chain is None:
                self.failures.append(f"chain {index} is in the chain report but {self.module.name} "
                                     f"has no {self.scan_in}[{index}]")
                continue
            if not chain["complete"]:
                continue
            flops = chain["flops"]
            clocks = chain["clocks"] - {"-"}
            if expected is None:
                if flops or not chain["segments"]:
                    self.failures.append(f"chain {index} is not in the chain report but holds "
                                         f"{len(flops)} flops of {self.module.name}")
            else:
                if len(flops) != expected["length"]:
                    self.failures.append(f"chain {index} has {len(flops)} flops, the chain report {expected['length']}")
                if flops and flops[0] != expected["first"]:
                    self.failures.append(f"chain {index} starts at {flops[0]}, the chain report at {expected['first']}")
                if flops and flops[-1] != expected["last"]:
                    self.failures.append(f"chain {index} ends at {flops[-1]}, the chain report at {expected['last']}")
                if clocks and clocks != {expected["clock"]}:
                    self.failures.append(f"chain {index} is clocked by {' '.join(sorted(clocks))}, "
                                         f"the chain report says {expected['clock']}")
            if len(clocks) > 1:
                self.failures.append(f"chain {index} mixes clocks {' '.join(sorted(clocks))}")
            untraced = sum(row["clock"] == "-" for row in chain["rows"] if row["kind"] in ("flop", "partition"))
            if untraced:
                self.notes.append(f"chain {index}: the clock of {untraced} flops or segments was not traced to a port")
            if flops and chain["rows"][-1]["kind"] == "flop" and fnmatch.fnmatchcase(flops[-1], self.sync_pattern):
                self.failures.append(f"chain {index} ends on {flops[-1]}, a synchronizer's first stage")
            chain["clock"] = " ".join(sorted(clocks)) or "-"


def sequence(chain):
    return [(row["kind"], row["instance"], row["segment"]) for row in chain["rows"]
            if row["kind"] not in ("buffer", "inverter")]


def compare_order(level, placed, path):
    """The final netlist keeps the order that the scan stage stitched, which the placed netlist holds."""
    if placed.failures:
        level.failures += [f"{path}: {failure}" for failure in placed.failures]
        return
    for index in sorted(set(level.chains) | set(placed.chains)):
        final = sequence(level.chains[index]) if index in level.chains else []
        before = sequence(placed.chains[index]) if index in placed.chains else []
        if final == before:
            continue
        position = next((at for at, (one, two) in enumerate(zip(final, before)) if one != two),
                        min(len(final), len(before)))
        now = final[position][1] if position < len(final) else "the chain end"
        then = before[position][1] if position < len(before) else "the chain end"
        level.failures.append(f"chain {index} differs from the placed netlist at flop or segment {position + 1}: "
                              f"{now} where placement had {then}")


# output
def summary_lines(level):
    rows = [("chain", "clock", "flops", "segments", "length", "buffers", "lockups", "inversions", "first", "last")]
    for index, chain in sorted(level.chains.items()):
        segments = " ".join(f"{name}:{inner}" for name, inner, _ in chain["segments"]) or "-"
        rows.append((str(index), chain.get("clock", "-"), str(len(chain["flops"])), segments, str(chain["length"]),
                     str(chain["buffers"]), str(chain["lockups"]), str(chain["inversions"]),
                     chain["flops"][0] if chain["flops"] else "-", chain["flops"][-1] if chain["flops"] else "-"))
    return columns(rows)


def order_lines(level):
    rows = [("chain", "position", "bits", "kind", "cell", "instance", "clock", "clock_net", "inverted", "segment")]
    for index, chain in sorted(level.chains.items()):
        for position, row in enumerate(chain["rows"], start=1):
            rows.append((str(index), str(position), row["bits"], row["kind"], row["cell"], row["instance"],
                         row["clock"], row["clock_net"], row["inverted"], row["segment"]))
    return columns(rows)


def columns(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    return [" ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in rows]


def write_table(path, level, netlist, report, placed):
    name = level.module.name
    checked = f"{report} and the order of {placed}" if placed else report
    lines = [f"scan chains of {name}, traced from {netlist} and checked against {checked}", ""]
    if level.partitions:
        lines += ["A partition row stands for one chain of the partition. Its flip-flops are those of the "
                  "partition's own table for that chain, in the same order, named under the instance "
                  "(u_lane0/...)."]
    lines += ["Bits number the flip-flops from the scan input, so the bit shifted in first ends in the "
              "highest bit. A flip-flop marked inverted receives its scan data inverted.", ""]
    lines += summary_lines(level) + [""] + order_lines(level)
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines) + "\n")


def report_level(level, prefix=""):
    for index, chain in sorted(level.chains.items()):
        segments = "".join(f", {name} chain {inner} ({length})" for name, inner, length in chain["segments"])
        print(f"{prefix}chain {index} {chain.get('clock', '-')}: {len(chain['flops'])} flops{segments}, "
              f"length {chain['length']}, {chain['buffers']} buffers, {chain['inversions']} inversions, "
              f"{chain['lockups']} lockups")
    for note in level.notes:
        print(f"{prefix}note: {note}")


def main():
    parser = argparse.ArgumentParser(description="Scan chain order of a level, traced from its final netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="the level's chain report from placement")
    parser.add_argument("--partition", nargs=2, action="append", default=[], metavar=("NETLIST", "CHAINS"),
                        help="final netlist and chain report of a partition that the level instantiates")
    parser.add_argument("--placed", help="the level's netlist after placement, whose chain order must be kept")
    parser.add_argument("--out", help="the table to write")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--sync-pattern", default="*stage1_q*",
                        help="instance names of synchronizer first stages, which must not end a chain")
    arguments = parser.parse_args()

    if arguments.out and Path(arguments.out).exists():
        Path(arguments.out).unlink()
    failures = []
    try:
        partitions = {}
        for netlist, report in arguments.partition:
            module = read_module(netlist, {})
            inner = Level(module, {}, arguments.scan_in, arguments.scan_out, arguments.sync_pattern)
            inner.trace()
            inner.compare(read_report(report))
            report_level(inner, f"{module.name}: ")
            failures += [f"{module.name}: {failure}" for failure in inner.failures]
            chains = {index: {"complete": chain["complete"], "length": chain["length"],
                              "inversions": chain["inversions"],
                              "clock": chain.get("clock", "-") if len(chain["clocks"] - {"-"}) == 1 else None}
                      for index, chain in inner.chains.items()}
            partitions[module.name] = {"directions": module.directions, "ranges": module.ranges, "chains": chains}
            del inner, module

        module = read_module(arguments.netlist, partitions)
        level = Level(module, partitions, arguments.scan_in, arguments.scan_out, arguments.sync_pattern)
        level.trace()
        level.compare(read_report(arguments.chains))
        if arguments.placed:
            placed = Level(read_module(arguments.placed, partitions), partitions, arguments.scan_in,
                           arguments.scan_out, arguments.sync_pattern)
            placed.trace()
            compare_order(level, placed, arguments.placed)
        report_level(level)
        failures += level.failures
    except Failure as error:
        failures.append(str(error))
        level = None

    for failure in failures:
        print(f"SCAN ORDER FAIL: {failure}")
    if failures:
        return 1
    if arguments.out:
        write_table(arguments.out, level, arguments.netlist, arguments.chains, arguments.placed)
    print(f"{module.name}: {len(level.chains)} chains, lengths "
          f"{' '.join(str(chain['length']) for _, chain in sorted(level.chains.items()))}")
    print("SCAN ORDER PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Scan chain tracer

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]|\S")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
PHYSICAL_LINE = re.compile(r"^ *(FILLER|TAPCELL|DECAP)\w* +[^\s;()]+ *\( *\) *;[ \t]*$", re.M)
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
THRESHOLD_VOLTAGE = re.compile(r"_ASAP7_75t_(L|SL)\b")


class TraceError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.loads = {}

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


class Parser:
    def __init__(self, text, path, known):
        self.text = text
        self.path = path
        self.known = known
        self.tokens = TOKEN.findall(text)
        self.position = 0

    def fail(self, message):
        offset = 0
        for index, match in enumerate(TOKEN.finditer(self.text)):
            offset = match.start()
            if index >= self.position:
                break
        line = self.text.count("\n", 0, offset) + 1
        raise TraceError(f"{self.path}:{line}: {message}")

    def peek(self):
        if self.position >= len(self.tokens):
            return None
        return self.tokens[self.position]

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            self.fail("unexpected end of file")
        if expected is not None and token != expected:
            self.fail(f"expected '{expected}', found '{token}'")
        self.position += 1
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.fail(f"expected a number, found '{token}'")
        return int(token)

    def name(self):
        token = self.take()
        if not (token[0] == "\\" or token[0].isalpha() or token[0] == "_"):
            self.fail(f"expected a name, found '{token}'")
        return token

    def modules(self):
        found = {}
        while self.peek() is not None:
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        self.take("module")
        module = Module(self.name())
        self.take("(")
        while self.peek() != ")":
            module.ports.append(self.name())
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token == "endmodule":
                self.take()
                return module
            if token in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif token == "assign":
                self.assignment(module)
            else:
                self.instance(module)

    def declaration(self, module):
        kind = self.take()
        bounds = None
        if self.peek() == "[":
            self.take()
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
            bounds = (msb, lsb)
        while True:
            name = self.name()
            if bounds is not None:
                module.ranges[name] = bounds
            if kind != "wire":
                module.directions[name] = kind
            separator = self.take()
            if separator == ";":
                return
            if separator != ",":
                self.fail("expected ',' or ';' in a declaration")

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                separator = self.take()
                if separator == "}":
                    return bits
                if separator != ",":
                    self.fail("expected ',' or '}' in a concatenation")
        if "'" in token:
            self.take()
            width, value = token.split("'")
            digits = value[1:].replace("_", "")
            if value[0] not in "bB" or (width and int(width) != len(digits)):
                self.fail(f"constant {token} is not a plain binary constant")
            return [f"1'b{digit}" for digit in digits]
        name = self.name()
        if self.peek() != "[":
            return module.bits(name)
        self.take("[")
        msb = self.number()
        if self.peek() == ":":
            self.take()
            lsb = self.number()
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        self.take("]")
        return [f"{name}[{msb}]"]

    def assignment(self, module):
        self.take("assign")
        targets = self.expression(module)
        self.take("=")
        sources = self.expression(module)
        self.take(";")
        if len(targets) != len(sources):
            self.fail("assignment of unequal widths")
        for target, source in zip(targets, sources):
            instance = Instance("assign", f"assign {target}")
            instance.pins = {"A": source, "Y": target}
            module.instances.append(instance)
            module.loads.setdefault(source, []).append((instance, "A"))

    def instance(self, module):
        master = self.name()
        instance = Instance(master, self.name())
        if self.peek() != "(":
            self.fail(f"cannot read the statement that begins '{master} {instance.name}'")
        self.take("(")
        physical = PHYSICAL.match(master) is not None
        while self.peek() != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take()
            if len(bits) == 1 and not (master in self.known and pin in self.known[master].ranges):
                instance.pins[pin] = bits[0]
                continue
            for offset, bit in enumerate(bits):
                index = self.pin_index(master, pin, offset, len(bits))
                instance.pins[f"{pin}[{index}]"] = bit
        self.take(")")
        self.take(";")
        if physical:
            if instance.pins:
                self.fail(f"physical cell {instance.name} has connections")
            return
        module.instances.append(instance)
        for pin, net in instance.pins.items():
            module.loads.setdefault(net, []).append((instance, pin))

    def pin_index(self, master, pin, offset, width):
        if master in self.known and pin in self.known[master].ranges:
            msb, lsb = self.known[master].ranges[pin]
            if abs(msb - lsb) + 1 != width:
                self.fail(f"{master} pin {pin} takes {abs(msb - lsb) + 1} bits, given {width}")
            return msb - offset if msb >= lsb else msb + offset
        return width - 1 - offset


def read_netlist(path, known):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise TraceError(f"cannot read {path}: {error.strerror}")
    # Blank the fill and tap cells, keeping the line numbers
    text = PHYSICAL_LINE.sub("", text)
    modules = Parser(text, path, known).modules()
    return text, modules


def write_simulation_copy(text, path):
    # The kit has Verilog models of its RVT cells only, so each LVT cell is simulated as its RVT twin.
    with open(path, "w") as handle:
        handle.write(THRESHOLD_VOLTAGE.sub("_ASAP7_75t_R", text))


def follow(module, net, partition):
    # Walk buffers and inverters to the scan inputs this net reaches
    reached = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, parity = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current.startswith("scan_out[") and module.directions.get("scan_out") == "output":
            reached.append((("port", current), parity))
        for instance, pin in module.loads.get(current, ()):
            master = instance.master
            if SCAN_FLOP.match(master) and pin == "SI":
                reached.append((("flop", instance), parity))
            elif master == partition and pin.startswith("scan_in["):
                reached.append((("partition", instance, pin), parity))
            elif (master == "assign" or BUFFER.match(master)) and pin == "A":
                pending.append((instance.pins.get("Y", ""), parity))
            elif INVERTER.match(master) and pin == "A":
                pending.append((instance.pins.get("Y", ""), parity ^ 1))
    return reached


def trace(module, chain, partition=None, partition_chains=None, used=None):
    start = f"scan_in[{chain}]"
    end = f"scan_out[{chain}]"
    net = start
    length = 0
    inversion = 0
    flops = set()
    path = []
    while True:
        reached = follow(module, net, partition)
        if not reached:
            raise TraceError(f"{module.name} chain {chain}: {describe(path, start)} reaches no scan input")
        if len(reached) > 1:
            names = ", ".join(name_of(target) for target, _ in reached[:4])
            raise TraceError(f"{module.name} chain {chain}: {describe(path, start)} forks to {names}")
        target, parity = reached[0]
        inversion ^= parity
        if target[0] == "port":
            if target[1] != end:
                raise TraceError(f"{module.name} chain {chain}: ends at {target[1]}")
            return length, inversion, flops, path
        if target[0] == "flop":
            instance = target[1]
            if instance.name in flops:
                raise TraceError(f"{module.name} chain {chain}: loops back to {instance.name}")
            flops.add(instance.name)
            length += 1
            inversion ^= 1
            path.append(instance.name)
            net = instance.pins.get("QN")
            if net is None:
                raise TraceError(f"{module.name} chain {chain}: {instance.name} has no QN net")
            continue
        instance, pin = target[1], target[2]
        inner = int(pin[len("scan_in["):-1])
        key = (instance.name, inner)
        if key in used:
            raise TraceError(f"{module.name} chain {chain}: {instance.name} chain {inner} is on two chains")
        used[key] = chain
        inner_length, inner_inversion = partition_chains[inner]
        length += inner_length
        inversion ^= inner_inversion
        path.append(f"{instance.name}/chain{inner}")
        net = instance.pins.get(f"scan_out[{inner}]")
        if net is None:
            raise TraceError(f"{module.name} chain {chain}: {instance.name}/scan_out[{inner}] is open")


def name_of(target):
    if target[0] == "port":
        return target[1]
    if target[0] == "flop":
        return target[1].name
    return f"{target[1].name}/{target[2]}"


def describe(path, start):
    return f"the output of {path[-1]}" if path else start


def chain_count(module):
    if "scan_in" not in module.ranges or "scan_out" not in module.ranges:
        raise TraceError(f"{module.name} has no scan_in and scan_out buses")
    msb, lsb = module.ranges["scan_in"]
    if lsb != 0 or module.ranges["scan_out"] != (msb, lsb):
        raise TraceError(f"{module.name} scan buses are not [N-1:0] on both sides")
    return msb + 1


def main():
    parser = argparse.ArgumentParser(description="Trace scan chains through a routed netlist")
    parser.add_argument("--top", required=True, help="module whose chains are traced")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--partition", help="partition module linked under the top")
    parser.add_argument("--partition-netlist")
    parser.add_argument("--out-dir", required=True, help="folder for the simulation copies")
    parser.add_argument("--args", required=True, help="plusargs file written for the bench")
    options = parser.parse_args()

    try:
        known = {}
        partition_chains = None
        copies = []

        # Trace the partition first
        if options.partition:
            if not options.partition_netlist:
                raise TraceError("--partition needs --partition-netlist")
            text, modules = read_netlist(options.partition_netlist, known)
            if options.partition not in modules:
                raise TraceError(f"{options.partition_netlist} holds no module {options.partition}")
            inner = modules[options.partition]
            known[inner.name] = inner
            partition_chains = []
            for chain in range(chain_count(inner)):
                length, inversion, _, _ = trace(inner, chain)
                partition_chains.append((length, inversion))
                print(f"scan chains: {inner.name} chain {chain}: {length} flops, "
                      f"{'inverting' if inversion else 'not inverting'}")
            copies.append((text, f"{options.out_dir}/{inner.name}.v"))

        # Trace the level itself
        text, modules = read_netlist(options.netlist, known)
        if options.top not in modules:
            raise TraceError(f"{options.netlist} holds no module {options.top}")
        top = modules[options.top]
        chains = chain_count(top)
        used = {}
        on_chains = set()
        results = []
        for chain in range(chains):
            length, inversion, flops, path = trace(top, chain, options.partition, partition_chains, used)
            on_chains |= flops
            results.append((length, inversion))
            partitions = [step for step in path if "/chain" in step]
            through = f" through {' '.join(partitions)}" if partitions else ""
            print(f"scan chains: {top.name} chain {chain}: {length} flops ({len(flops)} own){through}, "
                  f"{'inverting' if inversion else 'not inverting'}")

        # Require every scan flop and partition chain on a chip chain
        scan_flops = [instance.name for instance in top.instances if SCAN_FLOP.match(instance.master)]
        missing = [name for name in scan_flops if name not in on_chains]
        print(f"scan chains: {top.name}: {len(scan_flops)} scan flops, {len(on_chains)} on chains")
        if missing:
            raise TraceError(f"{len(missing)} scan flops are on no chain, first {missing[0]}")
        if options.partition:
            for instance in top.instances:
                if instance.master != options.partition:
                    continue
                for inner in range(len(partition_chains)):
                    if (instance.name, inner) not in used:
                        raise TraceError(f"{instance.name} chain {inner} is on no chip chain")
        copies.append((text, f"{options.out_dir}/{top.name}.v"))

        # Write the simulation copies and the bench's plusargs
        for copy_text, copy_path in copies:
            write_simulation_copy(copy_text, copy_path)
        with open(options.args, "w") as handle:
            handle.write(f"+chains={chains}\n")
            for chain, (length, inversion) in enumerate(results):
                handle.write(f"+length{chain}={length}\n+inversion{chain}={inversion}\n")
    except TraceError as error:
        print(f"scan chains: FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

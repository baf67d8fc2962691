#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

SCAN_OUTPUT = "QN"
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(CK)?INV")
CLOCKS = ("clk", "hclk")
HELD_HIGH = ("scan_en", "test_mode", "rst_n", "hresetn")
EXTRA_CYCLES = 64


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return TOKEN.findall(text)


def statements(words):
    statement = []
    for word in words:
        if word == ";":
            yield statement
            statement = []
        elif word in ("endmodule",):
            if statement:
                yield statement
            yield [word]
            statement = []
        else:
            statement.append(word)
    if statement:
        yield statement


def parse_range(words, index):
    if index < len(words) and words[index] == "[":
        msb = int(words[index + 1])
        lsb = int(words[index + 3])
        return (msb, lsb), index + 5
    return None, index


def parse_netlists(paths):
    modules = {}
    for path in paths:
        module = None
        for statement in statements(tokens(open(path).read())):
            head = statement[0]
            if head == "module":
                module = Module(statement[1])
                modules[module.name] = module
                module.ports = [word for word in statement[2:] if word not in "(),"]
            elif head == "endmodule":
                module = None
            elif module is None:
                continue
            elif head in ("input", "output", "inout", "wire"):
                bits, index = parse_range(statement, 1)
                for name in statement[index:]:
                    if name == ",":
                        continue
                    if bits:
                        module.ranges[name] = bits
                    if head != "wire":
                        module.directions[name] = head
            elif head == "assign":
                raise SystemExit(f"scan: {path} holds an assign in {module.name}, which this reader does not follow")
            else:
                instance = Instance(head, statement[1])
                parse_pins(module, instance, statement[2:])
                module.instances.append(instance)
    return modules


def parse_pins(module, instance, words):
    index = 0
    while index < len(words):
        if words[index] != ".":
            index += 1
            continue
        pin = words[index + 1]
        depth = 0
        start = index + 2
        end = start
        while True:
            if words[end] == "(":
                depth += 1
            elif words[end] == ")":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        instance.pins[pin] = expand(module, words[start + 1:end])
        index = end + 1


def expand(module, words):
    """Bits of a connection, most significant first."""
    if not words:
        return []
    if words[0] == "{":
        bits = []
        part = []
        for word in words[1:-1]:
            if word == ",":
                bits += expand(module, part)
                part = []
            else:
                part.append(word)
        return bits + expand(module, part)
    name = words[0]
    if "'" in name:
        width, value = name.split("'")
        digits = bin(int(value[1:], 16 if value[0] in "hH" else 2))[2:] if value[0] in "hHbB" else value[1:]
        return [f"const {bit}" for bit in digits.zfill(int(width))[-int(width):]]
    if len(words) >= 4 and words[1] == "[":
        if words[3] == ":":
            msb, lsb = int(words[2]), int(words[4])
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [f"{name}[{words[2]}]"]
    if name in module.ranges:
        msb, lsb = module.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
    return [name]


def port_bits(module, port):
    if port in module.ranges:
        msb, lsb = module.ranges[port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{bit}]" for bit in range(msb, lsb + step, step)]
    return [port]


class Design:
    def __init__(self, modules, top):
        self.modules = modules
        self.top = top
        self.loads = {}
        self.drivers = {}
        for module in modules.values():
            loads = {}
            for instance in module.instances:
                child = modules.get(instance.master)
                for pin, bits in instance.pins.items():
                    if child:
                        names = port_bits(child, pin)
                        if child.directions.get(pin) != "input":
                            continue
                        for net, port in zip(bits, names):
                            loads.setdefault(net, []).append((instance, port))
                    elif len(bits) == 1 and pin not in (SCAN_OUTPUT, "Y", "Q", "GCLK", "CON", "SN", "H", "L"):
                        loads.setdefault(bits[0], []).append((instance, pin))
            self.loads[module.name] = loads

    def reach(self, stack, net, inverted):
        """Scan inputs and scan outputs reached from a net through buffers, inverters and ports."""
        module = self.modules[stack[-1][0]]
        found = []
        for instance, pin in self.loads[module.name].get(net, []):
            if instance.master in self.modules:
                found += self.reach(stack + [(instance.master, instance)], pin, inverted)
            elif pin == "SI":
                found.append(("flop", stack, instance, inverted))
            elif pin == "A" and BUFFER.match(instance.master):
                found += self.reach(stack, instance.pins["Y"][0], inverted)
            elif pin == "A" and INVERTER.match(instance.master):
                found += self.reach(stack, instance.pins["Y"][0], not inverted)
        port = net.split("[")[0]
        if module.directions.get(port) == "output":
            if len(stack) == 1:
                if port == "scan_out":
                    found.append(("out", net, inverted))
            else:
                parent = self.modules[stack[-2][0]]
                instance = stack[-1][1]
                bits = dict(zip(port_bits(module, port), instance.pins.get(port, [])))
                if net in bits:
                    found += self.reach(stack[:-1], bits[net], inverted)
        return found

    def scan_flops(self, name=None, path=""):
        module = self.modules[name or self.top]
        count = 0
        for instance in module.instances:
            if instance.master in self.modules:
                count += self.scan_flops(instance.master, path + instance.name + "/")
            elif "SI" in instance.pins:
                count += 1
        return count


def trace(design, index):
    stack = [(design.top, None)]
    net = f"scan_in[{index}]"
    inverted = False
    flops = []
    while True:
        found = design.reach(stack, net, inverted)
        if len(found) != 1:
            where = "/".join(frame[1].name for frame in stack[1:]) or design.top
            what = "no scan input or scan output" if not found else f"{len(found)} scan inputs or outputs"
            return {"chain": index, "error": f"{what} after {len(flops)} flops, at net {net} in {where}"}
        item = found[0]
        if item[0] == "out":
            if item[1] != f"scan_out[{index}]":
                return {"chain": index, "error": f"ends at {item[1]}, not scan_out[{index}]"}
            return {"chain": index, "length": len(flops), "inverted": item[2],
                    "first": flops[0] if flops else "", "last": flops[-1] if flops else ""}
        _, stack, instance, inverted = item
        path = "/".join(frame[1].name for frame in stack[1:])
        flops.append(f"{path}/{instance.name}" if path else instance.name)
        if len(flops) > 1000000:
            return {"chain": index, "error": "does not end"}
        net = instance.pins[SCAN_OUTPUT][0]
        inverted = not inverted


def write_bench(design, chains, cycles, out_dir, seed):
    top = design.modules[design.top]
    width = len(chains)
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_bench;", ""]
    for port in top.ports:
        bits = top.ranges.get(port)
        declared = f"[{bits[0]}:{bits[1]}] " if bits else ""
        lines.append(f"  logic {declared}{port};")
    connections = ",\n".join(f"    .{port}({port})" for port in top.ports)
    lines += ["", f"  {design.top} dut (", connections, "  );", ""]
    for clock in CLOCKS:
        if clock in top.ports:
            lines += [
                "  initial begin",
                f"    {clock} = 0;",
                "    forever begin",
                "      #5;",
                f"      {clock} = !{clock};",
                "    end",
                "  end",
                "",
            ]
    lines += ["  initial begin"]
    for port in top.ports:
        if top.directions.get(port) == "input" and port not in CLOCKS:
            value = "'1" if port in HELD_HIGH else "'0"
            lines.append(f"    {port} = {value};")
    lines += [
        f"    void'($urandom({seed}));",
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        f"      scan_in = {width}'({{$urandom(), $urandom()}});",
        '      $display("in %0d %b", cycle, scan_in);',
        "      @(posedge clk);",
        "      @(negedge clk);",
        '      $display("out %0d %b", cycle, scan_out);',
        "    end",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    with open(os.path.join(out_dir, "bench.sv"), "w") as out:
        out.write("\n".join(lines))


def bench(arguments):
    modules = parse_netlists(arguments.netlist)
    if arguments.top not in modules:
        raise SystemExit(f"scan: no module {arguments.top} in {' '.join(arguments.netlist)}")
    top = modules[arguments.top]
    if "scan_in" not in top.ranges or "scan_out" not in top.ranges:
        raise SystemExit(f"scan: {arguments.top} has no scan_in and scan_out buses")
    missing = sorted({instance.master for module in modules.values() for instance in module.instances
                      if not instance.master.endswith(("_R", "_L", "_SL")) and instance.master not in modules
                      and not instance.master.startswith("fakeram")})
    if missing:
        raise SystemExit(f"scan: no netlist for {' '.join(missing)}")
    design = Design(modules, arguments.top)
    msb, lsb = top.ranges["scan_in"]
    chains = [trace(design, index) for index in range(min(msb, lsb), max(msb, lsb) + 1)]
    longest = max((chain.get("length", 0) for chain in chains), default=0)
    record = {"top": arguments.top, "flops": design.scan_flops(), "cycles": longest + EXTRA_CYCLES,
              "chains": chains}
    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "chains.json"), "w") as out:
        json.dump(record, out, indent=1)
    write_bench(design, chains, record["cycles"], arguments.out, arguments.seed)
    print(f"scan: {len(chains)} chains traced in {arguments.top}, {record['flops']} flops with a scan input")


def judge(arguments):
    record = json.load(open(os.path.join(arguments.out, "chains.json")))
    applied = {}
    seen = {}
    for line in open(arguments.log):
        words = line.split()
        if len(words) == 3 and words[0] in ("in", "out") and words[1].isdigit():
            (applied if words[0] == "in" else seen)[int(words[1])] = words[2]
    top = record["top"]
    failures = []
    lengths = []
    if len(seen) < record["cycles"]:
        failures.append(f"the simulation logged {len(seen)} of {record['cycles']} shift cycles")
    for chain in record["chains"]:
        index = chain["chain"]
        if "error" in chain:
            failures.append(f"chain {index} {chain['error']}")
            continue
        length = chain["length"]
        lengths.append(length)
        arrived = None
        for cycle in sorted(seen):
            value = seen[cycle][-1 - index]
            if cycle < length - 1:
                if value in "01":
                    failures.append(f"chain {index}: scan_out known at shift {cycle + 1}, before its {length} flops")
                    break
                continue
            expected = applied[cycle - length + 1][-1 - index]
            if chain["inverted"]:
                expected = "1" if expected == "0" else "0"
            if value != expected:
                failures.append(f"chain {index}: shift {cycle + 1} gave {value} where the bit shifted in "
                                f"{length} cycles before gives {expected}")
                break
            arrived = cycle
        if arrived is None and not any(f.startswith(f"chain {index}:") for f in failures):
            failures.append(f"chain {index}: no bit arrived")
        polarity = "inverted" if chain["inverted"] else "true"
        print(f"chain {index}: {length} flops, {polarity}, {chain['first']} to {chain['last']}")
    on_chains = sum(lengths)
    if on_chains != record["flops"]:
        failures.append(f"{record['flops'] - on_chains} of {record['flops']} flops with a scan input are on no chain")
    if failures:
        for failure in failures:
            print(f"  {failure}")
        print(f"FAIL scan shift {top}: {len(failures)} problem(s) in {len(record['chains'])} chains")
        sys.exit(1)
    print(f"PASS scan shift {top}: {len(lengths)} chains, {on_chains} flops, lengths "
          f"{min(lengths)} to {max(lengths)}, each pattern out after exactly its chain length")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("bench")
    make.add_argument("--top", required=True)
    make.add_argument("--out", required=True)
    make.add_argument("--seed", type=int, default=1)
    make.add_argument("netlist", nargs="+")
    check = commands.add_parser("judge")
    check.add_argument("--out", required=True)
    check.add_argument("log")
    arguments = parser.parse_args()
    if arguments.command == "bench":
        bench(arguments)
    else:
        judge(arguments)


if __name__ == "__main__":
    main()

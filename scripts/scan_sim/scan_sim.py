import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(L|R|SL)$")
ANY_FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)\w*_ASAP7_75t_(L|R|SL)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(L|R|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(L|R|SL)$")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


# NETLIST
class Module:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = set()
        self.widths = {}
        self.instances = {}                    # name -> (master, {pin: [net, ...]}), buses MSB first
        self.assigns = []                      # (lhs, rhs)

    def loads(self):
        table = {}
        for name, (master, pins) in self.instances.items():
            for pin, nets in pins.items():
                for bit, net in enumerate(reversed(nets)):
                    pin_bit = pin if len(nets) == 1 else f"{pin}[{bit}]"
                    table.setdefault(net, []).append((name, pin_bit))
        return table


def bit_names(name, width):
    if width is None:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        position += 1
        if expected is not None and token != expected:
            raise ValueError(f"{path}: expected '{expected}', found '{token}'")
        return token

    def peek():
        return tokens[position]

    def expression(module):
        # A net, a bit of a bus, a whole bus, a constant or a concatenation, as a list of bits.
        token = take()
        if token == "{":
            bits = []
            while True:
                bits.extend(expression(module))
                if take() == "}":
                    return bits
        if re.match(r"\d+'", token):
            return [f"const:{token}"]
        if peek() == "[":
            take("[")
            high = take()
            if peek() == ":":
                take(":")
                low = take()
                take("]")
                return bit_names(token, (int(high), int(low)))
            take("]")
            return [f"{token}[{high}]"]
        return bit_names(token, module.widths.get(token))

    while position < len(tokens):
        if take() != "module":
            continue
        module = Module(take())
        modules[module.name] = module
        while take() != ";":
            pass
        while True:
            token = take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                width = None
                if peek() == "[":
                    take("[")
                    high = int(take())
                    take(":")
                    low = int(take())
                    take("]")
                    width = (high, low)
                while True:
                    name = take()
                    if width is not None:
                        module.widths[name] = width
                    bits = bit_names(name, width)
                    if token == "input":
                        module.inputs.update(bits)
                    elif token == "output":
                        module.outputs.update(bits)
                    if take() == ";":
                        break
            elif token == "assign":
                lhs = expression(module)
                take("=")
                rhs = expression(module)
                take(";")
                module.assigns.extend(zip(lhs, rhs))
            else:
                master = token
                name = take()
                pins = {}
                take("(")
                while peek() != ")":
                    take(".")
                    pin = take()
                    take("(")
                    pins[pin] = expression(module) if peek() != ")" else []
                    take(")")
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                module.instances[name] = (master, pins)
    return modules


def display(name):
    return name[1:] if name.startswith("\\") else name


# CHAIN TABLES
def read_chain_table(path):
    chains = {}
    lines = Path(path).read_text().splitlines()
    for line in lines[1:]:
        fields = line.split()
        if not fields:
            continue
        index, clock, flops, first, last = fields
        chains[int(index)] = {
            "clock": clock,
            "flops": int(flops),
            "first": first.replace("\\", ""),
            "last": last.replace("\\", ""),
        }
    return chains


# TRACE
# A chain runs from a scan input through SI and QN of each scan flop to a scan output, with
# buffers and inverters anywhere on the way. A hard macro's chain counts as one segment.
class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.loads = {name: module.loads() for name, module in modules.items()}
        self.assign_loads = {}
        for name, module in modules.items():
            table = {}
            for lhs, rhs in module.assigns:
                table.setdefault(rhs, []).append(lhs)
            self.assign_loads[name] = table
        self.inner = {}

    def next_terminals(self, module_name, net):
        module = self.modules[module_name]
        terminals = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, inverted = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in module.outputs and net.startswith("scan_out["):
                terminals.append(("port", net, inverted))
            for lhs in self.assign_loads[module_name].get(net, []):
                stack.append((lhs, inverted))
            for inst, pin in self.loads[module_name].get(net, []):
                master, pins = module.instances[inst]
                if SCAN_FLOP.match(master) and pin == "SI":
                    terminals.append(("flop", inst, inverted))
                elif BUFFER.match(master) and pin == "A":
                    stack.extend((output, inverted) for output in pins.get("Y", []))
                elif INVERTER.match(master) and pin == "A":
                    stack.extend((output, inverted ^ 1) for output in pins.get("Y", []))
                elif master in self.modules and pin.startswith("scan_in["):
                    terminals.append(("macro", (inst, pin), inverted))
        return terminals

    def trace(self, module_name, start):
        """Follows one chain: its own flops, inverter parity, end port and macro segments."""
        module = self.modules[module_name]
        members = []
        segments = []
        parity = 0
        net = start
        while True:
            terminals = self.next_terminals(module_name, net)
            if len(terminals) != 1:
                where = display(members[-1]) if members else start
                found = ", ".join(display(t[1]) if t[0] != "macro" else "/".join(t[1]) for t in terminals)
                raise ValueError(f"after {where}: {len(terminals)} next stages ({found or 'none'})")
            kind, target, inverted = terminals[0]
            parity ^= inverted
            if kind == "port":
                return members, parity, target, segments
            if kind == "flop":
                if target in members:
                    raise ValueError(f"loops back to {display(target)}")
                members.append(target)
                outputs = module.instances[target][1].get("QN", [])
                if not outputs:
                    raise ValueError(f"{display(target)} drives nothing")
                net = outputs[0]
                continue
            inst, pin = target
            master, pins = module.instances[inst]
            inner_members, inner_parity, inner_end, _ = self.macro_chain(master, pin)
            segments.append((inst, pin, inner_end))
            parity ^= inner_parity
            outputs = pins["scan_out"]
            bit = int(inner_end[len("scan_out["):-1])
            net = outputs[len(outputs) - 1 - bit]

    def macro_chain(self, master, pin):
        if (master, pin) not in self.inner:
            self.inner[(master, pin)] = self.trace(master, pin)
        return self.inner[(master, pin)]


def scan_flops(module):
    return {name for name, (master, _) in module.instances.items() if SCAN_FLOP.match(master)}


def plain_flops(module):
    return sorted(name for name, (master, _) in module.instances.items()
                  if ANY_FLOP.match(master) and not SCAN_FLOP.match(master))


# STRUCTURE CHECK
def check_structure(modules, top, table, macro_tables):
    """Returns the simulation table (port, flops, inverting) and a list of faults."""
    tracer = Tracer(modules)
    module = modules[top]
    ports = sorted((name for name in module.inputs if name.startswith("scan_in[")),
                   key=lambda name: int(name[8:-1]))
    faults = []
    rows = []
    chained = {name: set() for name in modules}
    for port in ports:
        index = int(port[8:-1])
        expected = table.get(index)
        try:
            members, parity, end, segments = tracer.trace(top, port)
        except ValueError as error:
            faults.append(f"chain {index}: broken {error}")
            length = expected["flops"] if expected else 0
            rows.append((index, length, length % 2))
            continue
        if end != f"scan_out[{index}]":
            faults.append(f"chain {index}: scan_in[{index}] reaches {end}")

        chained[top].update(members)
        for inst, pin, _ in segments:
            master = module.instances[inst][0]
            chained[master].update(tracer.macro_chain(master, pin)[0])

        # The chain table of this level lists its own chains. A chain that runs through a hard
        # macro is held to the macro's table, and holds no flop of this level.
        if segments:
            if expected is not None or len(segments) != 1 or members:
                faults.append(f"chain {index}: mixes {len(members)} own flops with {len(segments)} macro chains")
            inst, pin, inner_end = segments[0]
            master = module.instances[inst][0]
            inner_index = int(pin[8:-1])
            inner_members = tracer.macro_chain(master, pin)[0]
            expected = macro_tables.get(master, {}).get(inner_index)
            if expected is None:
                faults.append(f"chain {index}: {inst} chain {inner_index} is in no chain table")
                rows.append((index, len(inner_members), parity ^ (len(inner_members) % 2)))
                continue
            if inner_end != f"scan_out[{inner_index}]":
                faults.append(f"chain {index}: {inst} scan_in[{inner_index}] reaches {inner_end}")
            found = (len(inner_members), display(inner_members[0]), display(inner_members[-1]))
        else:
            if expected is None:
                faults.append(f"chain {index}: not in the chain table")
                rows.append((index, len(members), parity ^ (len(members) % 2)))
                continue
            found = (len(members), display(members[0]), display(members[-1]))

        claimed = (expected["flops"], expected["first"], expected["last"])
        if found != claimed:
            faults.append(f"chain {index}: netlist has {found[0]} flops from {found[1]} to {found[2]}, "
                          f"chain table {claimed[0]} from {claimed[1]} to {claimed[2]}")

        # Every SDFH inverts, so the expected polarity is the table's length with the inverters.
        rows.append((index, expected["flops"], (expected["flops"] + parity) % 2))

    for index in sorted(set(table) - {int(port[8:-1]) for port in ports}):
        faults.append(f"chain {index}: in the chain table but no scan_in[{index}] port")
    for name, flops in chained.items():
        if name != top and not flops:
            continue
        loose = sorted(scan_flops(modules[name]) - flops)
        if loose:
            faults.append(f"{name}: {len(loose)} scan flops on no chain, first {display(loose[0])}")
    for name in [top] + [master for master in chained if master != top and chained[master]]:
        plain = plain_flops(modules[name])
        if plain:
            faults.append(f"{name}: {len(plain)} flops without scan, first {display(plain[0])}")
    return rows, faults


# SIMULATION
def cell_models(args, work):
    """Writes Verilog models of the kit's cells from their Liberty functions."""
    models = work / "cells.v"
    reads = "; ".join(f"read_liberty -ignore_miss_func {path}" for path in args.liberty)
    log = work / "cells.log"
    with open(log, "w") as output:
        made = subprocess.run(["yosys", "-q", "-p", f"{reads}; write_verilog -noattr {models}"],
                              stdout=output, stderr=subprocess.STDOUT)
    if made.returncode != 0:
        print(f"scan-sim: no cell models, see {log}")
        return None
    return models


def simulate(args, rows):
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    models = cell_models(args, work)
    if models is None:
        return False
    table = work / "chains.txt"
    table.write_text("".join(f"{port} {flops} {inverting}\n" for port, flops, inverting in rows))
    bench_top = Path(args.bench[-1]).stem
    build_log = work / "build.log"
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--x-initial", "unique", "-j", str(args.jobs), "--top-module", bench_top,
               "--Mdir", str(work / "obj"), str(models), *args.models, *args.netlist, *args.bench]
    with open(build_log, "w") as log:
        built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if built.returncode != 0:
        print(f"scan-sim: the bench did not build, see {build_log}")
        return False
    run_log = work / "run.log"
    try:
        ran = subprocess.run([str(work / "obj" / f"V{bench_top}"), "+verilator+rand+reset+2",
                              f"+verilator+seed+{args.seed}", f"+chains={table}"],
                             capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        print(f"scan-sim: the simulation ran past {args.timeout} s")
        return False
    run_log.write_text(ran.stdout + ran.stderr)
    lines = [line for line in ran.stdout.splitlines() if line and not line.startswith("- ")]
    for line in lines:
        if not line.startswith("chain ") or "pass" not in line:
            print(line)
    passed = sum(1 for line in lines if line.startswith("chain ") and ": pass" in line)
    print(f"scan-sim: {passed} of {len(rows)} chains flushed, see {run_log}")
    return ran.returncode == 0 and bool(lines) and lines[-1] == "SCAN PASS"


def main():
    parser = argparse.ArgumentParser(description="Scan chain structure and shift simulation on a netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, help="the level's chain table")
    parser.add_argument("--macro-chains", action="append", default=[], metavar="MODULE=TABLE")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="cell views to model")
    parser.add_argument("--models", nargs="+", default=[], help="models of cells that Liberty leaves out, and SRAMs")
    parser.add_argument("--bench", nargs="+", required=True, help="bench files, its top last")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    start = time.monotonic()

    modules = {}
    for path in args.netlist:
        modules.update(read_netlist(path))
    if args.top not in modules:
        sys.exit(f"scan-sim: no module {args.top} in the netlists")
    table = read_chain_table(args.chains)
    macro_tables = {}
    for entry in args.macro_chains:
        name, path = entry.split("=", 1)
        macro_tables[name] = read_chain_table(path)

    rows, faults = check_structure(modules, args.top, table, macro_tables)
    if not rows:
        print(f"scan-sim: {args.top} has no scan_in port")
        print(f"SCAN FAIL {args.top}")
        sys.exit(1)
    for fault in faults:
        print(f"scan-sim: {fault}")
    print(f"scan-sim: {args.top}, {len(rows)} chains of {min(r[1] for r in rows)} to {max(r[1] for r in rows)} "
          f"flops, {sum(r[2] for r in rows)} inverting, {len(faults)} structural faults")

    simulated = simulate(args, rows)
    seconds = time.monotonic() - start
    if faults or not simulated:
        print(f"SCAN FAIL {args.top} ({seconds:.0f} s)")
        sys.exit(1)
    print(f"SCAN PASS {args.top} ({seconds:.0f} s)")


if __name__ == "__main__":
    main()

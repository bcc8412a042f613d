#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
import check_result
from check_result import result

ROOT = Path(__file__).resolve().parents[2]
LIBERTY_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
VTS = ("LVT", "RVT", "SLVT")
MACRO_MODELS = ("fakeram_256x128", "fakeregfile_32x46", "fakeram7_128x64", "fakeram7_256x32")
CHAINS = {"pse_slice": 2, "pse_top": 8}
SCAN_PERIOD_NS = 5.0


class CheckError(Exception):
    pass


# LIBERTY
def liberty_files():
    """The typical corner's files, as the flow reads them."""
    dates = {"INVBUF": "220122", "SEQ": "220123"}
    paths = []
    for group in LIBERTY_GROUPS:
        for vt in VTS:
            found = glob.glob(str(LIBERTY_DIR / f"asap7sc7p5t_{group}_{vt}_TT_nldm_{dates.get(group, '211120')}.lib*"))
            if len(found) != 1:
                raise CheckError(f"{len(found)} {group} {vt} Liberty files in {LIBERTY_DIR}, one expected")
            paths.append(found[0])
    return paths


def read_liberty():
    """Pin directions, output functions, flop groups and clock gate types of the kit's cells."""
    cells = {}
    for path in liberty_files():
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as text:
            cell = pin = None
            for line in text:
                line = line.strip()
                if line.startswith("cell ("):
                    name = line[6:line.index(")")].strip('"')
                    cell = cells.setdefault(name, {"pins": {}, "ff": None, "gate": None})
                    pin = None
                elif cell is None:
                    continue
                elif line.startswith("pin ("):
                    pin = cell["pins"].setdefault(line[5:line.index(")")].strip('"'), {})
                elif line.startswith("ff ("):
                    names = [part.strip(' "') for part in line[4:line.index(")")].split(",")]
                    cell["ff"] = {"state": names[0], "inverse": names[1]}
                    pin = None
                elif line.startswith("next_state :") and cell["ff"] is not None:
                    cell["ff"]["next"] = line.split(":", 1)[1].strip(' ;"')
                elif line.startswith("clock_gating_integrated_cell :"):
                    cell["gate"] = line.split(":", 1)[1].strip(' ;"')
                elif pin is not None and line.startswith("direction :"):
                    pin.setdefault("direction", line.split(":", 1)[1].strip(' ;"'))
                elif pin is not None and line.startswith("function :"):
                    pin["function"] = line.split(":", 1)[1].strip(' ;"')
    return cells


def evaluate(expression, values):
    """A Liberty Boolean expression: ! and ' invert, * & and a space are AND, + | OR, ^ XOR."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return not primary()
        if token == "(":
            value = either()
            if take() != ")":
                raise CheckError(f"unbalanced Liberty expression {expression!r}")
        elif token in ("0", "1"):
            value = token == "1"
        elif token in values:
            value = values[token]
        else:
            raise CheckError(f"unknown name {token} in Liberty expression {expression!r}")
        while peek() == "'":
            take()
            value = not value
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = value != primary()
        return value

    def both():
        value = exclusive()
        while peek() not in (None, "+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            value = exclusive() and value
        return value

    def either():
        value = both()
        while peek() in ("+", "|"):
            take()
            value = both() or value
        return value

    value = either()
    if position != len(tokens):
        raise CheckError(f"unparsed Liberty expression {expression!r}")
    return value


def signal_pins(cell):
    return {name: pin for name, pin in cell["pins"].items() if pin.get("direction") in ("input", "output")}


def passes(cells, master, output):
    """How a chain passes this driver: (input pin, inverts, is a scan flop), or None."""
    cell = cells.get(master)
    if cell is None:
        return None
    pins = signal_pins(cell)
    function = pins.get(output, {}).get("function")
    if function is None:
        return None
    inputs = [name for name, pin in pins.items() if pin["direction"] == "input"]
    flop = cell["ff"]
    if flop and "SI" in inputs and "SE" in inputs and "next" in flop:
        others = [name for name in inputs if name not in ("SI", "SE")]
        seen = set()
        for shifted in (False, True):
            for pattern in range(2 ** len(others)):
                values = {name: bool(pattern >> index & 1) for index, name in enumerate(others)}
                state = evaluate(flop["next"], values | {"SE": True, "SI": shifted})
                out = evaluate(function, {flop["state"]: state, flop["inverse"]: not state})
                seen.add((shifted, out))
        if seen == {(False, False), (True, True)}:
            return ("SI", False, True)
        if seen == {(False, True), (True, False)}:
            return ("SI", True, True)
        return None
    if flop is None and len(inputs) == 1:
        high = evaluate(function, {inputs[0]: True})
        low = evaluate(function, {inputs[0]: False})
        if high != low:
            return (inputs[0], low, False)
    return None


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}      # name: (direction, msb, lsb) or (direction, None, None)
        self.ranges = {}     # wire or port name: (msb, lsb)
        self.instances = []  # (master, name, {pin: [bits, msb first]})
        self.assigns = []    # (left bits, right bits)

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def read_netlist(path):
    text = Path(path).read_text()
    tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
    modules = {}
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise CheckError(f"{path}: unexpected end of file")
        token = tokens[position]
        position += 1
        if expected is not None and token != expected:
            raise CheckError(f"{path}: {expected!r} expected, {token!r} found near token {position}")
        return token

    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    def expression(module):
        token = take()
        if token == "{":
            bits = []
            while True:
                bits += expression(module)
                token = take()
                if token == "}":
                    return bits
                if token != ",":
                    raise CheckError(f"{path}: bad concatenation near token {position}")
        if re.fullmatch(r"\d+'[bB][01xXzZ_]+", token):
            width, digits = token.split("'")
            digits = digits[1:].replace("_", "").zfill(int(width))
            return [f"1'b{digit}" for digit in digits[-int(width):]]
        name = name_of(token)
        if position < len(tokens) and tokens[position] == "[":
            take("[")
            msb = int(take())
            if tokens[position] == ":":
                take(":")
                lsb = int(take())
                take("]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            take("]")
            return [f"{name}[{msb}]"]
        return module.bits(name)

    while position < len(tokens):
        take("module")
        module = Module(name_of(take()))
        while take() != ";":
            pass
        while True:
            token = take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                msb = lsb = None
                if tokens[position] == "[":
                    take("[")
                    msb = int(take())
                    take(":")
                    lsb = int(take())
                    take("]")
                while True:
                    name = name_of(take())
                    if msb is not None:
                        module.ranges[name] = (msb, lsb)
                    if token != "wire":
                        module.ports[name] = (token, msb, lsb)
                    if take() == ";":
                        break
            elif token == "assign":
                left = expression(module)
                take("=")
                right = expression(module)
                take(";")
                if len(left) != len(right):
                    raise CheckError(f"{path}: assign of unequal widths in {module.name}")
                module.assigns.append((left, right))
            else:
                master = name_of(token)
                name = name_of(take())
                take("(")
                pins = {}
                while True:
                    token = take()
                    if token == ")":
                        break
                    if token == ",":
                        continue
                    if token != ".":
                        raise CheckError(f"{path}: named connection expected in {name}")
                    pin = name_of(take())
                    take("(")
                    pins[pin] = [] if tokens[position] == ")" else expression(module)
                    take(")")
                take(";")
                module.instances.append((master, name, pins))
        modules[module.name] = module
    return modules


def macro_ports():
    """Port directions and widths of the stores, from the project's models."""
    found = {}
    for name in MACRO_MODELS:
        path = ROOT / "macros" / f"{name}.v"
        if not path.exists():
            continue
        ports = {}
        for direction, msb, lsb, port in re.findall(
                r"\b(input|output)\s+(?:logic|reg|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", path.read_text()):
            ports[port] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
        found[name] = ports
    return found


# CHAINS
class Design:
    def __init__(self, modules, cells, macros):
        self.modules = modules
        self.cells = cells
        self.macros = macros
        self.drivers = {}
        for module in modules.values():
            self.drivers[module.name] = self.index(module)

    def pin_bits(self, master, pin, count):
        """The pin's bit names, msb first, for a bus pin of a module or store."""
        ports = self.modules[master].ports if master in self.modules else self.macros.get(master, {})
        if pin in ports and ports[pin][1] is not None:
            msb, lsb = ports[pin][1], ports[pin][2]
            step = -1 if msb >= lsb else 1
            return [f"{pin}[{index}]" for index in range(msb, lsb + step, step)]
        if count != 1:
            raise CheckError(f"{master}/{pin}: {count} bits on a pin of unknown width")
        return [pin]

    def direction(self, master, pin):
        if master in self.modules:
            port = self.modules[master].ports.get(pin)
        elif master in self.macros:
            port = self.macros[master].get(pin)
        else:
            cell = self.cells.get(master)
            if cell is None:
                raise CheckError(f"no Liberty cell or model for {master}")
            port = (cell["pins"].get(pin, {}).get("direction"),)
        if port is None or port[0] is None:
            raise CheckError(f"{master} has no pin {pin}")
        return port[0]

    def index(self, module):
        drivers = {}
        for master, name, pins in module.instances:
            for pin, bits in pins.items():
                if self.direction(master, pin) != "output":
                    continue
                for pin_bit, net in zip(self.pin_bits(master, pin, len(bits)), bits):
                    if net in drivers:
                        raise CheckError(f"{module.name}: {net} has two drivers")
                    drivers[net] = (master, name, pin_bit, pins)
        for left, right in module.assigns:
            for net, source in zip(left, right):
                drivers[net] = ("assign", source, None, None)
        return drivers

    def connection(self, module, instance, pin_bit):
        for master, name, pins in module.instances:
            if name == instance:
                base = pin_bit.split("[")[0]
                bits = pins.get(base)
                if bits is None:
                    raise CheckError(f"{module.name}: {instance} has no connection on {base}")
                return bits[self.pin_bits(master, base, len(bits)).index(pin_bit)]
        raise CheckError(f"{module.name}: no instance {instance}")

    def trace(self, level, net):
        """Walks back from a net over buffers, inverters and scan flops (SI to output) to an input
        port. Returns the flops from scan input to scan output, the inversion count and the port bit."""
        module = self.modules[level]
        drivers = self.drivers[level]
        flops = []
        inversions = 0
        seen = set()
        place = f"{level}/{net}"
        while True:
            if net in seen:
                raise CheckError(f"{level}: the chain loops at {net}")
            seen.add(net)
            base = net.split("[")[0]
            if base in module.ports and module.ports[base][0] == "input":
                return list(reversed(flops)), inversions, net
            driver = drivers.get(net)
            if driver is None:
                raise CheckError(f"{level}: {net} at {place} has no driver")
            master, name, pin_bit, pins = driver
            if master == "assign":
                net = name
                continue
            if master in self.modules:
                inner, inner_inversions, inner_port = self.trace(master, pin_bit)
                flops += [f"{name}/{flop}" for flop in reversed(inner)]
                inversions += inner_inversions
                net = self.connection(module, name, inner_port)
                place = f"{name}/{inner_port}"
                continue
            passing = passes(self.cells, master, pin_bit)
            if passing is None:
                raise CheckError(f"{level}: the chain meets {name} ({master}/{pin_bit}), which does not pass it")
            pin, inverts, is_flop = passing
            if not pins.get(pin):
                raise CheckError(f"{level}: {name}/{pin} is not connected")
            if is_flop:
                flops.append(name)
            inversions += inverts
            net = pins[pin][0]
            place = f"{name}/{pin}"

    def scan_flops(self, level):
        found = []
        for master, name, pins in self.modules[level].instances:
            cell = self.cells.get(master)
            if cell and cell["ff"] and "SI" in cell["pins"]:
                found.append(name)
        return found


# SIMULATION
def pattern(chain):
    """Walking 1, walking 0, 0011 repeated, then the chain's number and its complement."""
    bits = [1] + [0] * 15 + [0] + [1] * 15 + [0, 0, 1, 1] * 4
    code = [chain >> index & 1 for index in range(7, -1, -1)]
    return bits + code + [1 - bit for bit in code]


def write_models(cells, work):
    path = work / "cells.v"
    if path.exists():
        return path
    script = "; ".join(f"read_liberty -ignore_miss_func {library}" for library in liberty_files())
    generated = work / "liberty_cells.v"
    run(["yosys", "-q", "-p", f"{script}; write_verilog -noattr {generated}"], work / "yosys.log")

    # Yosys skips the clock gates, whose Liberty describes them by a state
    # table. Each latch_posedge_precontrol gate gets a latch open while CLK is
    # low, enabled by ENA or SE.
    gates = []
    for name, cell in sorted(cells.items()):
        if cell["gate"] is None:
            continue
        if cell["gate"] != "latch_posedge_precontrol" or set(signal_pins(cell)) != {"CLK", "ENA", "SE", "GCLK"}:
            raise CheckError(f"no model for the clock gate {name} ({cell['gate']})")
        gates.append(f"""module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enabled;
  always @(CLK or ENA or SE)
    if (!CLK) enabled <= ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
""")
    path.write_text("`timescale 1ns/1ps\n" + generated.read_text() + "".join(gates))
    return path


def write_stubs(macros, work):
    """The stores drive unknown values, so a chain that passed through a D input would show X."""
    lines = []
    for name, ports in macros.items():
        lines.append(f"module {name} ({', '.join(ports)});")
        for port, (direction, msb, lsb) in ports.items():
            width = f"[{msb}:{lsb}] " if msb is not None else ""
            lines.append(f"  {direction} {width}{port};")
            if direction == "output":
                lines.append(f"  assign {port} = {{{(msb or 0) - (lsb or 0) + 1}{{1'bx}}}};")
        lines.append("endmodule")
    path = work / "stores.v"
    path.write_text("\n".join(lines) + "\n")
    return path


def write_bench(module, chains, cycles, work):
    lines = ["`timescale 1ns/1ps", "module scan_bench;"]
    connections = []
    held = {"test_mode": "1'b1", "scan_en": "1'b1", "rst_n": "1'b1", "axi_rst_n": "1'b1"}
    for port, (direction, msb, lsb) in module.ports.items():
        width = f"[{msb}:{lsb}] " if msb is not None else ""
        if port in ("clk", "scan_in"):
            lines.append(f"  reg {width}{port};")
        elif direction == "input":
            lines.append(f"  wire {width}{port} = {held.get(port, '0')};")
        else:
            lines.append(f"  wire {width}{port};")
        connections.append(f".{port}({port})")
    lines.append(f"  {module.name} dut ({', '.join(connections)});")
    lines.append(f"  reg [{chains - 1}:0] stream [0:{cycles - 1}];")
    lines.append("  integer edge_count;")
    lines.append("  initial begin")
    lines.append('    $readmemb("stream.txt", stream);')
    lines.append("    clk = 1'b0;")
    lines.append(f"    for (edge_count = 0; edge_count < {cycles}; edge_count = edge_count + 1) begin")
    lines.append("      scan_in = stream[edge_count];")
    lines.append(f"      #{SCAN_PERIOD_NS / 2} clk = 1'b1;")
    lines.append(f"      #{SCAN_PERIOD_NS / 2} clk = 1'b0;")
    lines.append('      $display("OUT %0d %b", edge_count, scan_out);')
    lines.append("    end")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    path = work / "bench.v"
    path.write_text("\n".join(lines) + "\n")
    return path


def run(command, log, cwd=None, timeout=3600):
    with open(log, "w") as out:
        try:
            done = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise CheckError(f"{command[0]}: {error}; see {log}")
    if done.returncode:
        raise CheckError(f"{command[0]} ended with {done.returncode}; see {log}")


def netlist_of(database, name, work):
    if not Path(database).exists():
        raise CheckError(f"no database {database}")
    path = work / f"{name}.v"
    path.unlink(missing_ok=True)
    os.environ["NETLIST_DB"] = str(Path(database).resolve())
    os.environ["NETLIST_OUT"] = str(path)
    run(["openroad", "-no_init", "-no_splash", "-exit", str(ROOT / "checks/scan_shift/write_netlist.tcl")],
        work / f"{name}_netlist.log")
    if not path.exists():
        raise CheckError(f"no netlist from {database}; see {work / f'{name}_netlist.log'}")
    return path


def main():
    parser = argparse.ArgumentParser(description="Scan shift through every chain of one level.")
    parser.add_argument("--level", choices=CHAINS, required=True)
    parser.add_argument("--slice-db", help="the slice's database; the slice netlist is written from it")
    parser.add_argument("--top-db", help="the top's database, for --level pse_top")
    parser.add_argument("--slice-netlist", help="a slice netlist in place of --slice-db")
    parser.add_argument("--top-netlist", help="a top netlist in place of --top-db")
    parser.add_argument("--work", required=True, help="folder for netlists, models and logs")
    arguments = parser.parse_args()
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    level = arguments.level

    try:
        # NETLISTS
        netlists = [Path(arguments.slice_netlist) if arguments.slice_netlist
                    else netlist_of(arguments.slice_db or "build/pse_slice/final.odb", "pse_slice", work)]
        if level == "pse_top":
            netlists.append(Path(arguments.top_netlist) if arguments.top_netlist
                            else netlist_of(arguments.top_db or "build/pse_top/final.odb", "pse_top", work))
        modules = {}
        for netlist in netlists:
            if not netlist.exists():
                raise CheckError(f"no netlist {netlist}")
            modules |= read_netlist(netlist)
        if level not in modules:
            raise CheckError(f"no module {level} in {', '.join(map(str, netlists))}")

        # CHAINS
        cells = read_liberty()
        macros = {name: ports for name, ports in macro_ports().items() if name not in modules}
        design = Design(modules, cells, macros)
        chains = []
        chained = {}
        for chain in range(CHAINS[level]):
            try:
                flops, inversions, port = design.trace(level, f"scan_out[{chain}]")
                if port != f"scan_in[{chain}]":
                    raise CheckError(f"scan_out[{chain}] traces back to {port}")
            except CheckError as error:
                result(False, f"{level}/trace{chain}", str(error), f"scan_in[{chain}] to scan_out[{chain}]")
                chains.append(None)
                continue
            for flop in flops:
                chained[flop] = chained.get(flop, 0) + 1
            chains.append((len(flops), inversions % 2 == 1))
            result(True, f"{level}/trace{chain}",
                   f"{len(flops)} scan flops, {inversions} inversions",
                   f"scan_in[{chain}] to scan_out[{chain}]")
        everyone = design.scan_flops(level)
        if level == "pse_top":
            slice_flops = design.scan_flops("pse_slice")
            for master, name, pins in modules[level].instances:
                if master == "pse_slice":
                    everyone += [f"{name}/{flop}" for flop in slice_flops]
        outside = [flop for flop in everyone if flop not in chained]
        twice = [flop for flop, count in chained.items() if count > 1]
        result(not outside and not twice and len(everyone) > 0, f"{level}/coverage",
               f"{len(everyone)} scan flops, {len(outside)} on no chain, {len(twice)} on two"
               + (f", first {outside[:3] or twice[:3]}" if outside or twice else ""),
               "every scan flop on exactly one chain")

        # SHIFT
        longest = max([chain[0] for chain in chains if chain] or [0])
        patterns = [pattern(chain) for chain in range(CHAINS[level])]
        cycles = longest + len(patterns[0]) + 8
        rows = []
        for edge in range(cycles):
            bits = [patterns[chain][edge] if edge < len(patterns[chain]) else 0 for chain in range(CHAINS[level])]
            rows.append("".join(str(bit) for bit in reversed(bits)))
        (work / "stream.txt").write_text("\n".join(rows) + "\n")
        sources = [write_models(cells, work), write_stubs(macros, work), *netlists,
                   write_bench(modules[level], CHAINS[level], cycles, work)]
        run(["iverilog", "-g2005", "-o", str(work / "bench.vvp"), "-s", "scan_bench", *map(str, sources)],
            work / "compile.log")
        run(["vvp", "-n", str(work / "bench.vvp")], work / "shift.log", cwd=work)
        outputs = {}
        for edge, bits in re.findall(r"^OUT (\d+) (\S+)$", (work / "shift.log").read_text(), re.M):
            outputs[int(edge)] = bits[::-1]
        if len(outputs) != cycles:
            raise CheckError(f"the shift printed {len(outputs)} of {cycles} edges; see {work / 'shift.log'}")

        # COMPARISON
        # A bit driven before edge k shows at scan_out after edge k + length - 1.
        for chain in range(CHAINS[level]):
            expected = chains[chain]
            sent = patterns[chain]
            seen = "".join(outputs[edge][chain] for edge in range(cycles))
            matches = []
            for length in range(1, cycles - len(sent) + 2):
                window = seen[length - 1:length - 1 + len(sent)]
                for inverted in (False, True):
                    wanted = "".join(str(bit ^ inverted) for bit in sent)
                    if window == wanted:
                        matches.append((length, inverted))
            found = ", ".join(f"after {length} edges{' inverted' if inverted else ''}" for length, inverted in matches)
            if expected is None:
                unknown = len(re.findall("[xz]", seen))
                result(False, f"{level}/shift{chain}", f"pattern arrived {found or 'never'}, {unknown} unknown samples",
                       "the chain could not be traced")
                continue

            # The flops start unknown, so only the first length - 1 samples may be.
            length, inverted = expected
            unknown = len(re.findall("[xz]", seen[length - 1:]))
            bound = f"{length} edges, {'inverted' if inverted else 'not inverted'}, no unknown after the flush"
            result(matches == [expected] and not unknown, f"{level}/shift{chain}",
                   f"pattern arrived {found or 'never'}, {unknown} unknown samples after the flush", bound)
    except Exception as error:
        text = str(error) if isinstance(error, CheckError) else f"{type(error).__name__}: {error}"
        result(False, f"{level}/run", text, "the check could not run")
    return 1 if check_result.failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import fnmatch
import json
import sys
from collections import deque

TOP = "pse_top"
SYNC_MODULE = "pse_reset_sync"
GATE_MODULE = "pse_clock_gate"
ASYNC_PINS = {"ARST", "ALOAD", "AD", "SET", "CLR", "R", "S"}

# ALLOWED ENDPOINTS
# Every synchronizer may also feed a flop on its own clock whose D is the synchronizer output itself, with no logic
# between, and the asynchronous reset of such a flop.
AXI_CLEARED = "cleared by the AXI reset's assertion (Actinolite-PSE interface, AXI4-Lite slave)"
ALLOWED = [
    ("u_clock_reset.u_axi_reset_sync", "flop", "u_axi_slave.*",
     "the slave's own flops on axi_clk, which its registered reset clears one edge later"),
    ("u_clock_reset.u_axi_reset_sync", "port", "axi_awready", AXI_CLEARED),
    ("u_clock_reset.u_axi_reset_sync", "port", "axi_wready", AXI_CLEARED),
    ("u_clock_reset.u_axi_reset_sync", "port", "axi_arready", AXI_CLEARED),
    ("u_clock_reset.u_axi_reset_sync", "port", "axi_bvalid", AXI_CLEARED),
    ("u_clock_reset.u_axi_reset_sync", "port", "axi_rvalid", AXI_CLEARED),
]


class NetlistError(Exception):
    pass


def instance_path(cell_name):
    """Hierarchical instance that a flattened cell came from ('' for the top)."""
    if not cell_name.startswith("$flatten"):
        return ""
    path = []
    for token in cell_name[len("$flatten"):].lstrip("\\").split("."):
        if token.startswith("$"):
            break
        path.append(token.lstrip("\\"))
    return ".".join(path)


def cell_kind(cell):
    kind = cell["type"]
    if kind == "$scopeinfo":
        return "none"
    if kind.startswith("$mem"):
        return "memory"
    if kind.startswith("$"):
        lowered = kind.lower()
        if "ff" in lowered or "latch" in lowered or kind == "$sr":
            return "flop"
        return "logic"
    return "instance"


class Netlist:
    def __init__(self, path):
        try:
            with open(path) as handle:
                design = json.load(handle)
        except (OSError, ValueError) as error:
            raise NetlistError(f"cannot read {path}: {error}")
        module = design.get("modules", {}).get(TOP)
        if module is None:
            raise NetlistError(f"{path} has no module {TOP}")
        self.cells = module.get("cells", {})
        if not self.cells:
            raise NetlistError(f"{TOP} has no cells in {path}")

        # NET NAMES
        self.names = {}
        for name, net in module.get("netnames", {}).items():
            if net.get("hide_name"):
                continue
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                    self.names.setdefault(bit, []).append(label)

        # TOP OUTPUTS
        self.ports = {}
        self.outputs = {}
        for name, port in module.get("ports", {}).items():
            self.ports[name] = port["direction"]
            if port["direction"] != "input":
                for bit in port["bits"]:
                    if isinstance(bit, int):
                        self.outputs.setdefault(bit, []).append(name)

        # LOADS
        self.loads = {}
        for name, cell in self.cells.items():
            kind = cell_kind(cell)
            if kind == "none":
                continue
            directions = cell.get("port_directions")
            if not directions:
                raise NetlistError(f"cell {name} ({cell['type']}) has no port directions")
            for pin, bits in cell["connections"].items():
                if pin not in directions:
                    raise NetlistError(f"cell {name} ({cell['type']}) has no direction for pin {pin}")
                if directions[pin] == "output":
                    continue
                for bit in bits:
                    if isinstance(bit, int):
                        self.loads.setdefault(bit, []).append((name, pin))

    def name_of(self, bit, prefix=""):
        labels = self.names.get(bit, [])
        for label in labels:
            if prefix and label.startswith(prefix + "."):
                return label
        return min(labels, key=len) if labels else f"net {bit}"

    def flop_name(self, cell_name):
        cell = self.cells[cell_name]
        outputs = [bit for bit in cell["connections"].get("Q", []) if isinstance(bit, int)]
        if not outputs:
            return cell_name
        path = instance_path(cell_name)
        if "$driver$" in cell_name:
            register = cell_name.split("$driver$")[-1]
            label = f"{path}.{register}" if path else register
            if any(name.split("[")[0] == label for name in self.names.get(outputs[0], [])):
                return label
        label = self.name_of(outputs[0], path)
        return label.split("[")[0] if len(outputs) > 1 else label

    def synchronizers(self):
        found = {}
        for name, cell in self.cells.items():
            if cell["type"].split("$")[0] != SYNC_MODULE:
                continue
            output = [bit for bit in cell["connections"].get("reset_n", []) if isinstance(bit, int)]
            clock = [bit for bit in cell["connections"].get("clk", []) if isinstance(bit, int)]
            if len(output) != 1 or len(clock) != 1:
                raise NetlistError(f"synchronizer {name} has no single reset_n and clk net")
            found[name] = (output[0], clock[0])
        return found

    def endpoints(self, start):
        """Every load reached from the bit start through combinational cells only, with its deepest bit."""
        depth = {start: 0}
        parent = {start: None}
        queue = deque([start])
        found = {}
        while queue:
            bit = queue.popleft()
            for port in self.outputs.get(bit, []):
                found[("port", port, "")] = (depth[bit], bit)
            for name, pin in self.loads.get(bit, []):
                cell = self.cells[name]
                kind = cell_kind(cell)
                if kind == "logic":
                    for out_pin, bits in cell["connections"].items():
                        if cell["port_directions"][out_pin] != "output":
                            continue
                        for out_bit in bits:
                            if isinstance(out_bit, int) and out_bit not in depth:
                                depth[out_bit] = depth[bit] + 1
                                parent[out_bit] = bit
                                queue.append(out_bit)
                    continue
                found[(kind, name, pin)] = (depth[bit], bit)
        return found, parent

    def route(self, parent, bit):
        """Named nets between the synchronizer and an endpoint, nearest to the endpoint last."""
        labels = []
        while parent.get(bit) is not None:
            bit = parent[bit]
            if bit in self.names and parent.get(bit) is not None:
                labels.append(self.name_of(bit))
        labels.reverse()
        return labels[-3:]


# CLASSIFICATION
def classify(netlist, sync, clock, kind, name, pin, depth):
    """Endpoint label, and the reason it is allowed or None."""
    if kind == "port":
        label = ("port", name, "")
        for owner, allowed_kind, pattern, reason in ALLOWED:
            if owner == sync and allowed_kind == "port" and fnmatch.fnmatchcase(name, pattern):
                return label, reason
        return label, None

    cell = netlist.cells[name]
    module = cell["type"].split("$")[0]
    if kind == "instance":
        if module == GATE_MODULE and pin == "enable":
            return ("gate enable", name, pin), None
        return (f"{module} input", name, pin), None
    if kind == "memory":
        memory = cell.get("parameters", {}).get("MEMID", name).lstrip("\\").replace(".\\", ".")
        return ("memory", memory, pin), None

    flop_clock = [bit for bit in cell["connections"].get("CLK", []) if isinstance(bit, int)]
    same_clock = flop_clock == [clock]
    flop = netlist.flop_name(name)
    if pin == "CLK":
        return ("flop clock", flop, pin), None
    if pin in ASYNC_PINS:
        label = ("flop async", flop, pin)
        if depth == 0 and same_clock:
            return label, "asynchronous reset of a flop on the synchronizer's clock"
        return label, None
    label = ("flop", flop, pin)
    if pin == "D" and depth == 0 and same_clock:
        return label, "register stage on the synchronizer's clock"
    for owner, allowed_kind, pattern, reason in ALLOWED:
        if owner == sync and allowed_kind == "flop" and same_clock and fnmatch.fnmatchcase(flop, pattern):
            return label, reason
    return label, None


def main():
    parser = argparse.ArgumentParser(description="Loads of every reset synchronizer output reached through logic only.")
    parser.add_argument("netlist", help="Yosys JSON netlist of the flattened top")
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist)
        synchronizers = netlist.synchronizers()
    except NetlistError as error:
        print(f"FAIL reset domains: {error}")
        return 1
    if not synchronizers:
        print(f"FAIL reset domains: no {SYNC_MODULE} instance in {TOP}")
        return 1

    failures = 0
    for owner, allowed_kind, pattern, reason in ALLOWED:
        if owner not in synchronizers:
            print(f"FAIL allowed list names {owner}, which is not a {SYNC_MODULE} instance")
            failures += 1
        if allowed_kind == "port" and netlist.ports.get(pattern) != "output":
            print(f"FAIL allowed list names port {pattern}, which is not an output of {TOP}")
            failures += 1

    for sync in sorted(synchronizers):
        output, clock = synchronizers[sync]
        found, parent = netlist.endpoints(output)
        rows = {}
        for (kind, name, pin), (depth, bit) in found.items():
            label, reason = classify(netlist, sync, clock, kind, name, pin, depth)
            row = rows.setdefault(label, [depth, reason, netlist.route(parent, bit)])
            row[0] = max(row[0], depth)
            if reason is None:
                row[1] = None
        count = f"{len(rows)} endpoint" + ("" if len(rows) == 1 else "s")
        print(f"{sync}: output {netlist.name_of(output)}, clock {netlist.name_of(clock)}, {count}")
        if not rows:
            print(f"FAIL {sync} reaches no endpoint")
            failures += 1
        for (kind, name, pin), (depth, reason, route) in sorted(rows.items(), key=lambda item: (item[1][1] is None, item[0])):
            where = name if pin in ("", "D") else f"{name}.{pin}"
            reach = "direct" if depth == 0 else f"{depth} logic levels"
            if reason is None:
                failures += 1
                via = f" via {' > '.join(route)}" if route else ""
                print(f"  FAIL {kind:<12} {where} ({reach}{via})")
            else:
                print(f"  ok   {kind:<12} {where} ({reach}): {reason}")

    if failures:
        print(f"FAIL reset domains: {failures} endpoints or entries not allowed")
        return 1
    print(f"PASS reset domains: {len(synchronizers)} synchronizers, every endpoint allowed")
    return 0


if __name__ == "__main__":
    sys.exit(main())

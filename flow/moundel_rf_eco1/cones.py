# ============================================================================
# cones.py    register cones of ECO 1 from the resynthesized netlist
# ============================================================================

import argparse
import os
import re
import sys
import tempfile

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts", "checks"))
import netlist  # noqa: E402

REGISTER = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")
DATA_PINS = {"DFF": ["D"], "SDF": ["D"], "ICG": ["ENA", "SE"], "DHL": ["D"], "DLL": ["D"]}
CLOCK_PORTS = ("clk", "ring_clk")


class EcoError(Exception):
    pass


# ----------------------------------------------------------------------------
# pin directions
# ----------------------------------------------------------------------------

def lef_directions(paths):
    directions, macro, pin = {}, None, None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][re.sub(r"\[\d+\]$", "", pin)] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


# ----------------------------------------------------------------------------
# netlist graph
# ----------------------------------------------------------------------------

class Graph:
    """Drivers and registers of a flat netlist; registers go by their RTL name."""

    def __init__(self, path, directions):
        # Yosys writes attributes, which the reader does not take
        with open(path) as handle:
            text = re.sub(r"\(\*.*?\*\)", " ", handle.read(), flags=re.S)
        with tempfile.NamedTemporaryFile("w", suffix=".v") as plain:
            plain.write(text)
            plain.flush()
            modules = netlist.read([plain.name])
        tops = [module for module in modules.values()]
        if len(tops) != 1:
            raise EcoError(f"{path}: {len(tops)} modules, one expected")
        self.module = tops[0]
        self.directions = directions
        self.driver = {}
        self.registers = {}
        for name, (master, pins) in self.module.instances.items():
            if master not in directions:
                raise EcoError(f"{path}: no LEF for {master} ({name})")
            for pin, bits in pins.items():
                if directions[master].get(pin) == "output":
                    for pin_bit, net in zip(self.pin_bits(pin, bits), bits):
                        self.driver[self.resolve(net)] = (name, pin_bit)
            if REGISTER.match(master):
                self.registers[register_name(name)] = name
        self.inputs = set(self.module.port_bits("input"))

    @staticmethod
    def pin_bits(pin, bits):
        if len(bits) == 1:
            return [pin]
        return [f"{pin}[{index}]" for index in reversed(range(len(bits)))]

    def resolve(self, net):
        seen = set()
        while net in self.module.aliases and net not in seen:
            seen.add(net)
            net = self.module.aliases[net]
        return net

    def data_nets(self, instance):
        master, pins = self.module.instances[instance]
        nets = []
        for pin in DATA_PINS[REGISTER.match(master).group(1)]:
            if pin in pins:
                nets += [self.resolve(net) for net in pins[pin]]
        return nets

    def leaf(self, net):
        """What a cone stops at: a register output, a port or a macro pin."""
        if net in self.inputs:
            return ("port", net)
        if net.startswith("1'b"):
            raise EcoError(f"constant {net} inside a cone")
        if net not in self.driver:
            raise EcoError(f"net {net} has no driver")
        instance, pin = self.driver[net]
        master = self.module.instances[instance][0]
        if REGISTER.match(master):
            return ("register", register_name(instance), pin)
        if master in ("rf_slice", "fakeram7_64x28"):
            return ("pin", instance, pin)
        return None

    def cone(self, instance):
        """Gates and leaves behind a register's data pins."""
        gates, leaves, stack = [], {}, list(self.data_nets(instance))
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            leaf = self.leaf(net)
            if leaf:
                leaves[net] = leaf
                continue
            gate, _ = self.driver[net]
            if gate in gates:
                continue
            gates.append(gate)
            master, pins = self.module.instances[gate]
            for pin, bits in pins.items():
                if self.directions[master].get(pin) == "input":
                    stack += [self.resolve(bit) for bit in bits]
        return gates, leaves

    def support(self, instance):
        _, leaves = self.cone(instance)
        return sorted(":".join(leaf[1:]) for leaf in leaves.values())

    def clock_port(self, instance):
        master, pins = self.module.instances[instance]
        net = self.resolve(pins["CLK"][0])
        for _ in range(20):
            if net in CLOCK_PORTS:
                return net
            gate, _ = self.driver.get(net, (None, None))
            if gate is None:
                break
            gate_master, gate_pins = self.module.instances[gate]
            if not re.match(r"^(BUF|HB|ICG)", gate_master):
                break
            net = self.resolve(gate_pins["CLK" if gate_master.startswith("ICG") else "A"][0])
        raise EcoError(f"{instance}: no clock port behind its clock pin")


def register_name(instance):
    return instance.split("$")[0]


# ----------------------------------------------------------------------------
# Tcl data for the ECO stage
# ----------------------------------------------------------------------------

def tcl_word(text):
    return "{" + text + "}"


def db_name(name):
    """An instance name as the database keeps it, with its brackets escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


def eco_net(net):
    return "eco1_" + re.sub(r"[^A-Za-z0-9_]", "_", net).strip("_")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="release 1.1's synthesized netlist")
    parser.add_argument("--new", required=True, help="the resynthesized patched RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--changed", nargs="*", default=[], help="registers whose RTL changed")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    directions = lef_directions(arguments.lef)
    old = Graph(arguments.old, directions)
    new = Graph(arguments.new, directions)

    # registers to copy, and the check that no other one changed
    missing = sorted(set(old.registers) - set(new.registers))
    if missing:
        raise EcoError(f"registers gone from the new netlist: {', '.join(missing)}")
    added = sorted(set(new.registers) - set(old.registers))
    for name in arguments.changed:
        if name not in old.registers:
            raise EcoError(f"listed register {name} is not in the old netlist")
    unlisted = []
    for name in sorted(set(old.registers) & set(new.registers)):
        if name in arguments.changed:
            continue
        if old.support(old.registers[name]) != new.support(new.registers[name]):
            unlisted.append(name)
    if unlisted:
        raise EcoError(f"registers changed without being listed: {', '.join(unlisted)}")

    # cones of the new and the changed registers
    targets = added + list(arguments.changed)
    gates, leaves, owners = [], {}, {}
    for name in targets:
        cone_gates, cone_leaves = new.cone(new.registers[name])
        for gate in cone_gates:
            if gate not in owners:
                gates.append(gate)
                owners[gate] = []
            owners[gate].append(new.registers[name])
        leaves.update(cone_leaves)

    lines = ["# generated by flow/moundel_rf_eco1/cones.py; do not edit", ""]
    lines.append("set eco_registers {")
    for name in targets:
        instance = new.registers[name]
        master, pins = new.module.instances[instance]
        if name not in added:
            instance = old.registers[name]
        data = new.resolve(pins["D"][0])
        output = new.resolve(pins["QN"][0]) if "QN" in pins else ""
        state = "new" if name in added else "changed"
        lines.append(f"  {{{tcl_word(db_name(instance))} {master} {state} {new.clock_port(instance)} "
                     f"{tcl_word(eco_net(data))} {tcl_word(eco_net(output) if output else '')}}}")
    lines.append("}")

    lines.append("set eco_gates {")
    for gate in gates:
        master, pins = new.module.instances[gate]
        connections = []
        for pin, bits in pins.items():
            for pin_bit, net in zip(new.pin_bits(pin, bits), bits):
                connections += [pin_bit, tcl_word(eco_net(new.resolve(net)))]
        registers = " ".join(tcl_word(db_name(owner)) for owner in owners[gate])
        lines.append(f"  {{{tcl_word(eco_net(gate))} {master} {{{' '.join(connections)}}} {{{registers}}}}}")
    lines.append("}")

    # leaves that are new registers are made by the stage itself
    lines.append("set eco_leaves {")
    for net, leaf in sorted(leaves.items()):
        if leaf[0] == "register" and leaf[1] in added:
            continue
        if leaf[0] == "register":
            kind, name, pin = leaf
            lines.append(f"  {{{tcl_word(eco_net(net))} register {tcl_word(db_name(old.registers[name]))} {pin}}}")
        elif leaf[0] == "port":
            lines.append(f"  {{{tcl_word(eco_net(net))} port {tcl_word(leaf[1])} {{}}}}")
        else:
            lines.append(f"  {{{tcl_word(eco_net(net))} pin {tcl_word(db_name(leaf[1]))} {leaf[2]}}}")
    lines.append("}")

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"cones: {len(added)} new registers, {len(arguments.changed)} changed, "
          f"{len(gates)} gates, {len(leaves)} leaves")


if __name__ == "__main__":
    try:
        main()
    except (EcoError, netlist.NetlistError, KeyError) as error:
        print(f"cones: error: {error}", file=sys.stderr)
        sys.exit(1)

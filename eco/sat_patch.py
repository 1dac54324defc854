#!/usr/bin/env python3
"""Release 1.3 netlist patch, written as layout commands for the ECO stage."""

import argparse
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram|fakeregfile)")
STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")


def read_directions(lef_files):
    directions = defaultdict(dict)
    for path in lef_files:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
    return directions


class Netlist:
    """A flat netlist: cells with their pins, nets with driver and loads, and ports."""

    def __init__(self, path, directions):
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = set()
        self.outputs = set()
        self.assigns = {}
        text = open(path).read()
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output"):
                self.declare(words[0], words[1])
                continue
            if words[0] in ("wire", "inout"):
                continue
            if words[0] == "assign":
                left, right = [side.strip() for side in words[1].split("=", 1)]
                self.assigns[normal(left)] = normal(right)
                continue
            match = STATEMENT.match(statement)
            if not match:
                sys.exit(f"patch: unparsed statement: {statement[:120]}")
            master, name, pins = match.group(1), normal(match.group(2)), match.group(3)
            if master not in directions:
                sys.exit(f"patch: no pin directions for {master}")
            connections = {}
            for pin, net in PIN.findall(pins):
                if net:
                    connections[pin] = normal(net)
            self.cells[name] = (master, connections)
            for pin, net in connections.items():
                if directions[master].get(pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def declare(self, kind, text):
        match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", text.strip())
        if match:
            high, low, names = int(match.group(1)), int(match.group(2)), match.group(3)
            bits = [f"[{index}]" for index in range(min(high, low), max(high, low) + 1)]
        else:
            names, bits = text, [""]
        for port in names.split(","):
            for bit in bits:
                (self.inputs if kind == "input" else self.outputs).add(port.strip() + bit)


def normal(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def register_key(name):
    """A register's name without the cell suffix that synthesis appends."""
    return name.split("$", 1)[0]


def is_sequential(master):
    return bool(SEQUENTIAL.match(master))


# Registers that the level loop's slot error sum reads: the copied mark logic sees them through
# a buffer, so that the recurrence's nets gain one input pin each. A register that ends a scan
# chain is buffered too, so that the port's timing model hardly moves.
BUFFERED_REGISTERS = [r"u_level\.slot_loop\[\d\]\[\d+\]"]


class Patch:
    """Layout commands that bring the start netlist to the patched one."""

    def __init__(self, new, old):
        self.new = new
        self.old = old
        self.old_registers = {register_key(name): name for name, (master, _) in old.cells.items()
                              if is_sequential(master)}
        self.new_registers = {register_key(name): name for name, (master, _) in new.cells.items()
                              if is_sequential(master)}
        self.net_map = {}
        self.commands = []
        self.cells = defaultdict(int)
        self.count = 0

    def fresh(self, unit, kind):
        self.count += 1
        if unit == "top":
            return f"sat_{kind}_{self.count}"
        return f"{unit}.sat_{kind}_{self.count}"

    def port_net(self, port):
        """The start netlist's net of an input port, behind its input buffers."""
        net = port
        while True:
            loads = self.old.loads.get(net, [])
            if len(loads) != 1:
                return net
            cell, _ = loads[0]
            master, pins = self.old.cells[cell]
            if not master.startswith("BUF"):
                return net
            net = pins["Y"]

    def reaches_port(self, net, depth=4):
        """Whether a start net reaches an output port through buffers and inverters alone."""
        if net in self.old.outputs:
            return True
        if depth == 0:
            return False
        for cell, _ in self.old.loads.get(net, []):
            master, pins = self.old.cells[cell]
            if re.match(r"^(BUF|INV)", master) and self.reaches_port(pins["Y"], depth - 1):
                return True
        return False

    def map_net(self, net):
        """The start netlist's net that carries a net of the patched netlist."""
        if net in self.net_map:
            return self.net_map[net]
        unit = net.rsplit(".", 1)[0] if "." in net else "top"
        if net in self.new.inputs:
            self.net_map[net] = self.port_net(net)

            return self.net_map[net]
        if net not in self.new.driver:
            sys.exit(f"patch: {net} has no driver in the patched netlist")
        cell, pin = self.new.driver[net]
        master, pins = self.new.cells[cell]
        key = register_key(cell)
        if is_sequential(master) and key in self.old_registers:
            old_pins = self.old.cells[self.old_registers[key]][1]
            if pin not in old_pins:
                sys.exit(f"patch: {self.old_registers[key]} has no pin {pin}")
            self.net_map[net] = old_pins[pin]

            # A register that a recurrence reads, or whose output is also a port, drives the
            # copied logic through one buffer
            if any(re.fullmatch(pattern, key) for pattern in BUFFERED_REGISTERS) or self.reaches_port(old_pins[pin]):
                unit = cell.rsplit(".", 1)[0]
                target = self.fresh(unit, "net")
                self.commands.append(f"eco_net {{{target}}}")
                buffer = self.edit(unit, "BUFx2_ASAP7_75t_R", {"A": old_pins[pin], "Y": target})
                self.commands.append(f"eco_beside {{{buffer}}} {{{self.old_registers[key]}}}")
                self.net_map[net] = target
            return self.net_map[net]

        # A new register's output gets a new net
        unit = cell.rsplit(".", 1)[0] if "." in cell else "top"
        if is_sequential(master):
            target = self.fresh(unit, "net")
            self.net_map[net] = target
            self.commands.append(f"eco_net {{{target}}}")
            return target

        # Copy the gate once, with a new net on each of its outputs, and then its fan-in cone
        outputs = [cell_pin for cell_pin in pins if self.new.driver.get(pins[cell_pin]) == (cell, cell_pin)]
        for output in outputs:
            target = self.fresh(unit, "net")
            self.net_map[pins[output]] = target
            self.commands.append(f"eco_net {{{target}}}")
        connections = {}
        for cell_pin, cell_net in pins.items():
            connections[cell_pin] = self.map_net(cell_net)
        name = self.fresh(unit, "cell")
        self.cells[(unit, "logic")] += 1
        self.commands.append(f"eco_cell {{{name}}} {master} {tcl_pairs(connections)}")

        # A gate on an input port's net goes beside the port's buffer, so that the port's
        # timing model sees a short wire
        for cell_pin, cell_net in pins.items():
            driver = self.old.driver.get(self.net_map[cell_net]) if cell_net in self.new.inputs else None
            if driver:
                self.commands.append(f"eco_beside {{{name}}} {{{driver[0]}}}")
                break
        return self.net_map[net]

    def add_register(self, key):
        """A register of the patched netlist that the start netlist lacks, as a scan flop."""
        cell = self.new_registers[key]
        master, pins = self.new.cells[cell]
        match = re.match(r"^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$", master)
        if not match:
            sys.exit(f"patch: {cell} is a {master}, which has no scan twin")
        scan_master = f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"
        output = self.map_net(pins["QN"])
        data = self.map_net(pins["D"])

        # Clock: the leaves of registers that share the patched netlist's clock net
        references = []
        for load, load_pin in self.new.loads[pins["CLK"]]:
            load_key = register_key(load)
            if load_pin == "CLK" and load_key in self.old_registers:
                references.append(self.old_registers[load_key])
        if not references:
            sys.exit(f"patch: no register of the start netlist shares the clock of {cell}")
        unit = cell.rsplit(".", 1)[0]
        self.cells[(unit, "register")] += 1
        self.commands.append(f"eco_flop {{{database_name(cell)}}} {scan_master} {{{data}}} {{{output}}} "
                             f"{tcl_list(sorted(references))}")

    def edit(self, unit, master, connections):
        name = self.fresh(unit, "cell")
        self.cells[(unit, "logic")] += 1
        self.commands.append(f"eco_cell {{{name}}} {master} {tcl_pairs(connections)}")
        return name

    def new_output(self, key):
        """The new net of a register that the patch adds."""
        cell = self.new_registers[key]
        return self.map_net(self.new.cells[cell][1]["QN"])

    def old_pin(self, key, pin):
        return self.old.cells[self.old_registers[key]][1][pin]


def database_name(name):
    """A register's name as the database holds the synthesized ones, with escaped brackets."""
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_list(items):
    return "{" + " ".join("{" + item + "}" for item in items) + "}"


def tcl_pairs(connections):
    return "{" + " ".join(f"{pin} {{{net}}}" for pin, net in sorted(connections.items())) + "}"


def forward_registers(netlist, net, seen):
    """The registers and macros that a net reaches through logic."""
    found = set()
    for cell, _ in netlist.loads.get(net, []):
        master, pins = netlist.cells[cell]
        if is_sequential(master):
            found.add(register_key(cell))
            continue
        if cell in seen:
            continue
        seen.add(cell)
        for pin, output in pins.items():
            if netlist.driver.get(output) == (cell, pin):
                found |= forward_registers(netlist, output, seen)
    return found


def slave_edits(patch):
    """Make the slave's decode take 0x001C as it takes 0x0018, a clk_dp register.

    The two addresses differ in haddr[2] alone, and the slave treats every clk_dp register
    alike, so the decode's gates read haddr[2] as 0 at index 7. The request address and
    capture_high, which carry haddr[2] itself, keep the port's bit.
    """
    unit = "u_ahb"
    bit = lambda index: patch.port_net(f"ahb_haddr[{index}]")
    address_two = bit(2)
    decode_pins = []
    for cell, pin in patch.old.loads[address_two]:
        master, pins = patch.old.cells[cell]
        reached = set()
        for output_pin, output in pins.items():
            if patch.old.driver.get(output) == (cell, output_pin):
                reached |= forward_registers(patch.old, output, set())
        if not reached <= {f"u_ahb.req_addr[{index}]" for index in range(8)} | {"u_ahb.capture_high"}:
            decode_pins.append((cell, pin))

    # Detect index 7 without bit 2: haddr[15:5] all 0, haddr[4] and haddr[3] at 1
    nets = {name: patch.fresh(unit, "net") for name in ("high", "middle", "low", "seven", "not_seven", "two")}
    for net in nets.values():
        patch.commands.append(f"eco_net {{{net}}}")
    gates = [
        patch.edit(unit, "OR4x1_ASAP7_75t_R", {"A": bit(15), "B": bit(14), "C": bit(13), "D": bit(12), "Y": nets["high"]}),
        patch.edit(unit, "OR4x1_ASAP7_75t_R", {"A": bit(11), "B": bit(10), "C": bit(9), "D": bit(8), "Y": nets["middle"]}),
        patch.edit(unit, "OR3x1_ASAP7_75t_R", {"A": bit(7), "B": bit(6), "C": bit(5), "Y": nets["low"]}),
    ]
    patch.edit(unit, "NOR3x1_ASAP7_75t_R", {"A": nets["high"], "B": nets["middle"], "C": nets["low"], "Y": nets["seven"]})
    patch.edit(unit, "NAND3x1_ASAP7_75t_R", {"A": nets["seven"], "B": bit(4), "C": bit(3), "Y": nets["not_seven"]})
    gates.append(patch.edit(unit, "AND2x2_ASAP7_75t_R", {"A": address_two, "B": nets["not_seven"], "Y": nets["two"]}))
    for gate, index in zip(gates, (15, 11, 7, 2)):
        driver = patch.old.driver.get(bit(index))
        if driver:
            patch.commands.append(f"eco_beside {{{gate}}} {{{driver[0]}}}")

    # Give the decode's gates the edited bit
    for cell, pin in decode_pins:
        patch.commands.append(f"eco_connect {{{cell}}} {pin} {{{nets['two']}}}")
    print(f"patch: slave decode, {len(decode_pins)} pins of haddr[2] moved to the edited bit")


def hand_edits(patch):
    """Edit the register bank's gates by hand where the patched cones are large."""
    unit = "u_dp_regs"
    new_net = lambda: patch.fresh(unit, "net")

    # Open the bank gate for a saturated sample: enable_bank's next state ORs in the mark.
    # Every register keeps its polarity, and a scan flop has QN alone, so the mark is inverted first.
    saturated = new_net()
    enable = new_net()
    patch.commands.append(f"eco_net {{{saturated}}}")
    patch.commands.append(f"eco_net {{{enable}}}")
    patch.edit(unit, "INVx1_ASAP7_75t_R", {"A": patch.new_output("u_level.saturated"), "Y": saturated})
    old_enable = patch.old_pin("u_dp_regs.enable_bank", "D")
    patch.edit(unit, "OR2x2_ASAP7_75t_R", {"A": old_enable, "B": saturated, "Y": enable})
    patch.commands.append(f"eco_connect {{{patch.old_registers['u_dp_regs.enable_bank']}}} D {{{enable}}}")

    # Decode a read of index 7 from the request address and read_go, all from their QN
    address = [patch.old_pin(f"u_ahb.req_addr[{bit}]", "QN") for bit in range(5)]
    read_go = patch.old_pin("u_dp_regs.read_go", "QN")
    low_ones, high_zeros, both, not_select = (new_net() for _ in range(4))
    for net in (low_ones, high_zeros, both, not_select):
        patch.commands.append(f"eco_net {{{net}}}")
    patch.edit(unit, "NOR3x1_ASAP7_75t_R", {"A": address[0], "B": address[1], "C": address[2], "Y": low_ones})
    patch.edit(unit, "AND2x2_ASAP7_75t_R", {"A": address[3], "B": address[4], "Y": high_zeros})
    patch.edit(unit, "NAND2x1_ASAP7_75t_R", {"A": low_ones, "B": high_zeros, "Y": both})
    patch.edit(unit, "OR2x2_ASAP7_75t_R", {"A": both, "B": read_go, "Y": not_select})

    # Load the count into read_data[15:0] on that read: D = old D | (select & count)
    for bit in range(16):
        term = new_net()
        data = new_net()
        patch.commands.append(f"eco_net {{{term}}}")
        patch.commands.append(f"eco_net {{{data}}}")
        count = patch.new_output(f"u_dp_regs.level_sat[{bit}]")
        patch.edit(unit, "NOR2x1_ASAP7_75t_R", {"A": not_select, "B": count, "Y": term})
        old_data = patch.old_pin(f"u_dp_regs.read_data[{bit}]", "D")
        patch.edit(unit, "OR2x2_ASAP7_75t_R", {"A": old_data, "B": term, "Y": data})
        patch.commands.append(f"eco_connect {{{patch.old_registers[f'u_dp_regs.read_data[{bit}]']}}} D {{{data}}}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="netlist of the patched RTL")
    parser.add_argument("--start", required=True, help="netlist of the start layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    print("patch: reading netlists")
    directions = read_directions(args.lef)
    new = Netlist(args.patched, directions)
    old = Netlist(args.start, directions)
    patch = Patch(new, old)

    added = sorted(key for key in patch.new_registers if key not in patch.old_registers)
    gone = sorted(key for key in patch.old_registers if key not in patch.new_registers)
    if gone:
        sys.exit(f"patch: registers of the start netlist missing from the patched one: {gone[:10]}")
    print(f"patch: {len(added)} registers to add")

    # Add the new registers with their cones, then edit the slave's decode and the register
    # bank by hand
    for key in added:
        patch.add_register(key)
    slave_edits(patch)
    hand_edits(patch)

    with open(args.out, "w") as out:
        out.write("# Generated by eco/sat_patch.py from the patched and the start netlist\n")
        for command in patch.commands:
            out.write(command + "\n")
    for (unit, kind), count in sorted(patch.cells.items()):
        print(f"patch: {unit:12s} {kind:9s} {count:4d}")
    print(f"patch: {sum(patch.cells.values())} cells, {len(patch.commands)} commands in {args.out}")


if __name__ == "__main__":
    main()

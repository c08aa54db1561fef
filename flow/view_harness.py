#!/usr/bin/env python3
# =============================================================================
# view_harness.py
# Harness with the flat block beside its timing model
# =============================================================================
"""usage: view_harness.py VIEWS CORNER OUT

The netlist of VIEWS goes in as u_flat, under a module name that does not
clash with the model's cell, and the model as u_view. Each has ports of its
own (flat_*, view_*), but clk and pclk are shared."""

import os
import re
import sys

TOP = "tagcache"
FLAT_MODULE = "tagcache_flat"
HARNESS = "view_harness"
FLAT = "u_flat"
VIEW = "u_view"
SHARED = ("clk", "pclk")
FUNC_SDC = "constraints/func.sdc"

# Commands of the written constraints
KNOWN = {"current_design", "create_clock", "set_clock_uncertainty", "set_propagated_clock",
         "set_input_delay", "set_output_delay", "set_load", "set_case_analysis",
         "set_max_delay", "set_false_path", "set_timing_derate"}
PORT_COMMANDS = {"set_input_delay", "set_output_delay", "set_load", "set_case_analysis"}

# Resistance (ohm) from a clock port node to the model's clock pin, which
# stand side by side on a harness wire of no length.
CLOCK_TAP_OHMS = 0.001


def fail(message):
    print(f"view_harness: FAIL {message}")
    sys.exit(1)


def harness_port(name, prefix="flat_"):
    return name if name in SHARED else prefix + name


# =============================================================================
# Netlist
# =============================================================================

# Ports as (direction, range, name), in header order
def read_ports(netlist):
    ports = []
    with open(netlist) as handle:
        header = handle.readline()
        if not header.startswith(f"module {TOP} ("):
            fail(f"{netlist} does not open with module {TOP}")
        for line in handle:
            match = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*(\w+)\s*;", line)
            if match:
                ports.append((match.group(1), match.group(2) or "", match.group(3)))
            elif ports and line.strip():
                break
    if not ports:
        fail(f"no port declarations in {netlist}")
    names = {name for _, _, name in ports}
    for clock in SHARED:
        if clock not in names:
            fail(f"no {clock} port in {netlist}")
    if any(direction == "inout" for direction, _, _ in ports):
        fail(f"{netlist} has inout ports")
    return ports


def copy_netlist(netlist, out):
    with open(netlist) as source, open(out, "w") as copy:
        copy.write(source.readline().replace(f"module {TOP} (", f"module {FLAT_MODULE} (", 1))
        for line in source:
            copy.write(line)


def write_harness(ports, out):
    names = []
    for _, _, name in ports:
        names += [name] if name in SHARED else [harness_port(name), harness_port(name, "view_")]
    lines = [f"module {HARNESS} (", ",\n".join(f"    {name}" for name in names) + ");"]

    for direction, width, name in ports:
        width = f"{width} " if width else ""
        if name in SHARED:
            lines.append(f"  {direction} {width}{name};")
        else:
            lines.append(f"  {direction} {width}{harness_port(name)}, {harness_port(name, 'view_')};")

    for module, instance, prefix in ((FLAT_MODULE, FLAT, "flat_"), (TOP, VIEW, "view_")):
        connections = [f"    .{name}({harness_port(name, prefix)})" for _, _, name in ports]
        lines.append(f"  {module} {instance} (\n" + ",\n".join(connections) + ");")
    lines.append("endmodule")

    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# =============================================================================
# Constraints
# =============================================================================

def statements(path):
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            yield " ".join(line.split())


def bit_base(name):
    return re.sub(r"\[\d+\]$", "", name)


# One copy for each instance, or the statement as it stands where it names
# clock ports only
def port_copies(statement, block_ports):
    pattern = r"\[get_ports \{([^}]*)\}\]"
    names = [name for group in re.findall(pattern, statement) for name in group.split()]
    if not names or all(bit_base(name) in SHARED for name in names):
        return [statement]
    for name in names:
        if bit_base(name) not in block_ports:
            fail(f"no block port {name} for: {statement}")
    copies = []
    for prefix in ("flat_", "view_"):
        copies.append(re.sub(pattern, lambda match: "[get_ports {" + " ".join(
            harness_port(name, prefix) for name in match.group(1).split()) + "}]", statement))
    return copies


def write_constraints(written, ports, out):
    block_ports = {name for _, _, name in ports if name not in SHARED}
    lines = []
    references = 0
    for statement in statements(written):
        command = statement.split()[0]
        if command not in KNOWN:
            fail(f"unexpected command in {written}: {statement}")
        if command == "current_design":
            lines.append(f"current_design {HARNESS}")
            continue

        # The port delays count from a register of the flat instance. Both
        # instances hang on the same clock port, so the model's ports see
        # the same reference arrival.
        statement, count = re.subn(r"-reference_pin \[get_pins \{([^}]*)\}\]",
                                   lambda match: "-reference_pin [get_pins {" + f"{FLAT}/{match.group(1)}" + "}]",
                                   statement)
        references += count
        lines += port_copies(statement, block_ports) if command in PORT_COMMANDS else [statement]
    if references == 0:
        fail(f"no -reference_pin in {written}")

    # The views are written without drivers, so the block's own drivers are
    # put back on every harness input.
    drivers = [statement for statement in statements(FUNC_SDC) if statement.startswith("set_driving_cell")]
    if not drivers:
        fail(f"no set_driving_cell in {FUNC_SDC}")
    lines += drivers

    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# =============================================================================
# Port nets
# =============================================================================

# A file read with read_spef -path hangs each port net on the instance's
# boundary pin, which the timer does not join to the harness port. The
# driver or load at the port then misses the wire: drain_valid lost 62 ps
# of hold arrival at FF. These nets are therefore written again as nets of
# the top, and read after the block's file, which they replace.

def write_port_parasitics(spef, ports, out):
    port_names = {name for _, _, name in ports}
    with open(spef) as handle:
        lines = handle.read().split("\n")

    position = 0
    header = []
    while position < len(lines) and not lines[position].startswith("*NAME_MAP"):
        line = lines[position]
        header.append(f'*DESIGN "{HARNESS}"' if line.startswith("*DESIGN ") else line)
        position += 1
    if position == len(lines):
        fail(f"no *NAME_MAP in {spef}")

    names = {}
    position += 1
    while position < len(lines) and not lines[position].startswith("*PORTS"):
        fields = lines[position].split(None, 1)
        if len(fields) == 2:
            names[fields[0]] = fields[1]
        elif fields:
            fail(f"unparsed name map line in {spef}: {lines[position]}")
        position += 1

    directions = {}
    position += 1
    while position < len(lines) and not lines[position].startswith("*D_NET"):
        fields = lines[position].split()
        if len(fields) == 2:
            directions[fields[0]] = fields[1]
        elif fields:
            fail(f"unparsed port line in {spef}: {lines[position]}")
        position += 1
    bits = {bit_base(name) for name in directions}
    if bits != port_names:
        fail(f"ports of {spef} differ from the netlist's: {sorted(bits ^ port_names)[:5]}")

    def node(token):
        if token.startswith("*"):
            used.add(token.split(":")[0])
            return token
        if token in directions:
            return harness_port(token)
        fail(f"unknown node {token} in {spef}")

    nets = []
    used = set()
    net_names = {}
    block = []
    for line in lines[position:]:
        if line.startswith("*D_NET"):
            block = [line]
            continue
        if not block:
            continue
        block.append(line)
        if not line.startswith("*END"):
            continue
        connections = [entry.split() for entry in block if entry.startswith("*P ")]
        if connections:
            if len(connections) > 1:
                fail(f"net {block[0].split()[1]} of {spef} reaches {len(connections)} ports")
            net = block[0].split()[1]
            used.add(net)
            net_names[net] = harness_port(connections[0][1])
            nets.append(rewrite_net(block, node, connections[0]))
        block = []

    if len(nets) != len(directions):
        fail(f"{len(nets)} port nets in {spef} for {len(directions)} ports")

    with open(out, "w") as handle:
        handle.write("\n".join(header) + "\n*NAME_MAP\n")
        for index in sorted(used, key=lambda key: int(key[1:])):
            if index not in names:
                fail(f"{index} of {spef} is not in its name map")
            handle.write(f"{index} {net_names.get(index, f'{FLAT}/' + names[index])}\n")
        handle.write("\n*PORTS\n")
        for name, direction in directions.items():
            handle.write(f"{harness_port(name)} {direction}\n")
        handle.write("\n" + "\n\n".join(nets) + "\n")
    return len(nets)


def rewrite_net(block, node, connection):
    port = connection[1]
    section = None
    lines = []
    resistors = 0
    for line in block:
        fields = line.split()
        if not fields:
            continue
        if fields[0] in ("*D_NET", "*CONN", "*CAP", "*RES"):
            section = fields[0]
            lines.append(line)
            continue
        if fields[0] == "*END":
            if port in SHARED:
                lines.append(f"{resistors + 1} {port} {VIEW}:{port} {CLOCK_TAP_OHMS}")
            lines.append(line)
            continue
        if section == "*CONN" and fields[0] == "*P":
            lines.append(" ".join(["*P", harness_port(port)] + fields[2:]))
            if port in SHARED:
                lines.append(f"*I {VIEW}:{port} I")
        elif section == "*CONN":
            node(fields[1])
            lines.append(line)
        elif section in ("*CAP", "*RES"):
            lines.append(" ".join([fields[0]] + [node(token) for token in fields[1:-1]] + [fields[-1]]))
            if section == "*RES":
                resistors = int(fields[0])
        else:
            fail(f"unparsed line in net of port {port}: {line}")
    return "\n".join(lines)


def main():
    if len(sys.argv) != 4:
        fail(__doc__)
    views, corner, out = sys.argv[1:]
    netlist = f"{views}/{TOP}.v"
    written = f"{views}/{TOP}_func_{corner}.sdc"
    spef = f"{views}/{TOP}_{corner}.spef"
    for path in (netlist, written, spef, f"{views}/{TOP}_{corner}.lib"):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    os.makedirs(out, exist_ok=True)

    ports = read_ports(netlist)
    copy_netlist(netlist, f"{out}/{FLAT_MODULE}.v")
    write_harness(ports, f"{out}/harness.v")
    write_constraints(written, ports, f"{out}/harness.sdc")
    nets = write_port_parasitics(spef, ports, f"{out}/ports.spef")
    print(f"view_harness: {len(ports)} ports and {nets} port nets from {views} at {corner}")


if __name__ == "__main__":
    main()

"""Parasitics of the nets that two abutted macros share, for the flat two-macro run of flow/abutment.tcl.

The pair of flow/abutment.tcl has its own nets: a link wire from each west link output to the east
link input of the same name, and a net at each of the pair's ports. In the flat run every such net
crosses into both macros, and OpenSTA keeps one parasitic network for a net that crosses hierarchy, on
the pair's own net, so the macro's SPEF read under its instance annotates none of them. This script
writes that network from the macro's SPEF: each pair net is the union of the macro port nets that it
joins, with every internal node renamed under the pair net, every instance pin put under its macro's
instance, and the macro port nodes merged into one node (the pins meet at the shared edge, with no
wire between them) or into the pair's port. Coupling capacitance to nets outside the pair net is
grounded, as OpenSTA does when it reads a SPEF without keeping coupling.

The rules for which macro port goes to which pair net are those of the pair's netlist in
flow/abutment.tcl: the west macro takes the pair's inputs and drives the east macro's link inputs, the
east macro takes every other input and drives the pair's outputs, and the inputs that are not link
inputs go to both macros.

Usage: pair_spef.py --spef TOP.spef --out PAIR.spef
The run stops with a message, and writes nothing, on a SPEF line that it cannot read, a port whose net
it cannot find, or a link output without its link input.
"""

import argparse
import re
import sys


def fail(message):
    print(f"pair_spef: FAIL {message}")
    sys.exit(1)


def read_spef(path):
    """Header lines, name map, ports with directions, and each net's CONN, CAP and RES records."""
    header = []
    name_map = {}
    ports = []
    nets = {}
    section = "header"
    net = None
    with open(path) as spef:
        for number, raw in enumerate(spef, 1):
            line = raw.strip()
            if not line:
                continue
            if line.startswith("*NAME_MAP"):
                section = "names"
                continue
            if line.startswith("*PORTS"):
                section = "ports"
                continue
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    fail(f"{path}:{number}: cannot read {line!r}")
                net = {"name": fields[1], "conn": [], "cap": [], "res": []}
                nets[fields[1]] = net
                section = "net"
                continue
            if section == "header":
                header.append(line)
            elif section == "names":
                fields = line.split(maxsplit=1)
                if len(fields) != 2 or not fields[0].startswith("*"):
                    fail(f"{path}:{number}: cannot read name map line {line!r}")
                name_map[fields[0]] = fields[1]
            elif section == "ports":
                fields = line.split()
                if len(fields) < 2 or fields[1] not in ("I", "O", "B"):
                    fail(f"{path}:{number}: cannot read port line {line!r}")
                ports.append((fields[0], fields[1]))
            elif section == "net":
                if line in ("*CONN", "*CAP", "*RES"):
                    part = line[1:].lower()
                    continue
                if line == "*END":
                    section = "between"
                    net = None
                    continue
                net[part].append(line)
            elif section == "between":
                fail(f"{path}:{number}: record outside a net: {line!r}")
    if not nets:
        fail(f"{path} has no *D_NET")
    return header, name_map, ports, nets


def unmap(token, name_map):
    """A SPEF name with its name-map index replaced, e.g. *12:Y to u_buf:Y."""
    if token.startswith("*"):
        index, _, rest = token.partition(":")
        if index not in name_map:
            fail(f"name map has no {index}")
        return name_map[index] + (":" + rest if rest else "")
    return token


class PairNet:
    def __init__(self, name, port_direction):
        self.name = name
        # The pair's port, where the pair net is one, else the join node of the link wire.
        self.port_direction = port_direction
        self.join = name if port_direction else f"{name}:1"
        self.next_node = 2
        self.conn = []
        self.caps = {}
        self.res = []

    def node(self):
        name = f"{self.name}:{self.next_node}"
        self.next_node += 1
        return name


def add_macro_net(pair_net, macro, net, port, name_map):
    """Put one macro port net into a pair net."""
    if net is None:
        return
    net_index = net["name"]
    internal = {}

    def rename(token):
        if token == port:
            return pair_net.join
        index, colon, rest = token.partition(":")
        if colon and index == net_index:
            if token not in internal:
                internal[token] = pair_net.node()
            return internal[token]
        if colon:
            return f"{macro}/{unmap(index, name_map)}:{rest}"
        fail(f"node {token} of {unmap(net_index, name_map)} is neither a pin, an internal node nor its port")

    own_pins = set()
    for line in net["conn"]:
        fields = line.split()
        if fields[0] == "*P":
            if fields[1] != port:
                fail(f"net {unmap(net_index, name_map)} of port {port} also reaches port {fields[1]}")
            continue
        if fields[0] != "*I" or len(fields) < 3:
            fail(f"cannot read connection {line!r} of {unmap(net_index, name_map)}")
        own_pins.add(fields[1])
        fields[1] = rename(fields[1])
        pair_net.conn.append(" ".join(fields))

    def own(token):
        return token == port or token in own_pins or token.partition(":")[0] == net_index

    for line in net["cap"]:
        fields = line.split()
        if len(fields) == 3:
            node, value = fields[1], fields[2]
        elif len(fields) == 4:
            ours = [token for token in fields[1:3] if own(token)]
            if not ours:
                fail(f"coupling {line!r} of {unmap(net_index, name_map)} touches none of its nodes")
            node, value = ours[0], fields[3]
        else:
            fail(f"cannot read capacitance {line!r} of {unmap(net_index, name_map)}")
        renamed = rename(node)
        pair_net.caps[renamed] = pair_net.caps.get(renamed, 0.0) + float(value)
    for line in net["res"]:
        fields = line.split()
        if len(fields) != 4:
            fail(f"cannot read resistance {line!r} of {unmap(net_index, name_map)}")
        pair_net.res.append((rename(fields[1]), rename(fields[2]), fields[3]))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--spef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    header, name_map, ports, nets = read_spef(args.spef)
    port_nets = {}
    for index, net in nets.items():
        for line in net["conn"]:
            fields = line.split()
            if fields[0] == "*P":
                port_nets[fields[1]] = net
    directions = dict(ports)

    # An input port that reaches no cell has no net in the SPEF and adds nothing to its pair net; an
    # output port without one stops the run.
    unwired = []

    def macro_net(port):
        if port not in port_nets:
            if directions[port] != "I":
                fail(f"no net in {args.spef} reaches output port {port}")
            unwired.append(port)
            return None
        return port_nets[port]

    pair_nets = []
    for port, direction in ports:
        if port in ("VDD", "VSS"):
            continue
        link_out = re.match(r"link_out_(.*)$", port)
        if link_out:
            partner = "link_in_" + link_out.group(1)
            if directions.get(partner) != "I":
                fail(f"link output {port} has no link input {partner}")
            wire = PairNet("link_" + link_out.group(1), None)
            add_macro_net(wire, "west", macro_net(port), port, name_map)
            add_macro_net(wire, "east", macro_net(partner), partner, name_map)
            pair_nets.append(wire)
            output = PairNet(port, "O")
            add_macro_net(output, "east", macro_net(port), port, name_map)
            pair_nets.append(output)
        elif port.startswith("link_in_"):
            pair_net = PairNet(port, "I")
            add_macro_net(pair_net, "west", macro_net(port), port, name_map)
            pair_nets.append(pair_net)
        elif direction == "I":
            pair_net = PairNet(port, "I")
            for macro in ("west", "east"):
                add_macro_net(pair_net, macro, macro_net(port), port, name_map)
            pair_nets.append(pair_net)
        elif direction == "O":
            pair_net = PairNet(port, "O")
            add_macro_net(pair_net, "east", macro_net(port), port, name_map)
            pair_nets.append(pair_net)
        else:
            fail(f"port {port} has direction {direction}, which the pair does not wire")

    units = [line for line in header if line.split()[0] in
             ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")]
    if len(units) != 7:
        fail(f"{args.spef} lacks a divider, delimiter or unit line")
    with open(args.out, "w") as out:
        # The date is left empty, so that a rebuild writes the same file.
        out.write('*SPEF "ieee 1481-1999"\n*DESIGN "caloundra_gemm_pair"\n*DATE ""\n')
        out.write('*VENDOR "Caloundra-GEMM"\n*PROGRAM "flow/pair_spef.py"\n*VERSION "1"\n')
        out.write('*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"\n')
        out.write("\n".join(units) + "\n\n*PORTS\n")
        for pair_net in pair_nets:
            if pair_net.port_direction:
                out.write(f"{pair_net.name} {pair_net.port_direction}\n")
        for pair_net in pair_nets:
            total = sum(pair_net.caps.values())
            out.write(f"\n*D_NET {pair_net.name} {total:.6g}\n*CONN\n")
            if pair_net.port_direction:
                out.write(f"*P {pair_net.name} {pair_net.port_direction}\n")
            for line in pair_net.conn:
                out.write(line + "\n")
            out.write("*CAP\n")
            for number, (node, value) in enumerate(pair_net.caps.items(), 1):
                out.write(f"{number} {node} {value:.6g}\n")
            out.write("*RES\n")
            for number, (a, b, value) in enumerate(pair_net.res, 1):
                out.write(f"{number} {a} {b} {value}\n")
            out.write("*END\n")
    print(f"pair_spef: {len(pair_nets)} pair nets written to {args.out}; "
          f"input ports with no net in the macro: {len(set(unwired))} {sorted(set(unwired))[:5]}")


if __name__ == "__main__":
    main()

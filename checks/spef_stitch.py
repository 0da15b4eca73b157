#!/usr/bin/env python3
import argparse
import re
import sys

HEADER_KEYS = ("*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
               "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT",
               "*L_UNIT", "*POWER_NETS", "*GROUND_NETS")
MATCHED_KEYS = ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT",
                "*L_UNIT")
REFERENCE = re.compile(r"\*(\d+)(.*)$")
MAP_INDEX = re.compile(r"\*\d+")


class StitchError(Exception):
    pass


class Net:
    def __init__(self, name, total, line):
        self.name = name
        self.total = total
        self.line = line
        self.conn = []                  # [kind, node, direction, other fields]
        self.caps = []                  # [node, node or None, value]
        self.resistors = []             # [node, node, value]


class Spef:
    """One SPEF file: its header, name map and the nets that keep() selects."""

    def __init__(self, path, keep):
        self.path = path
        self.header = {}
        self.name_map = {}
        self.nets = []
        self.line_number = 0
        self.divider = None
        self.delimiter = None
        with open(path) as stream:
            self.parse(stream, keep)
        if self.delimiter is None:
            raise StitchError(f"{path}: no *D_NET")

    def fail(self, message):
        raise StitchError(f"{self.path}:{self.line_number}: {message}")

    def parse(self, stream, keep):
        section = "header"
        net = None
        for line in stream:
            self.line_number += 1
            fields = line.split("//", 1)[0].split()
            if not fields:
                continue
            key = fields[0]

            # HEADER, NAME MAP AND PORTS
            if net is None:
                if key in HEADER_KEYS and section == "header":
                    self.header[key] = fields[1:]
                elif key == "*NAME_MAP" or key == "*PORTS":
                    section = key
                elif key == "*D_NET":
                    if self.delimiter is None:
                        self.end_header()
                    if len(fields) != 3:
                        self.fail("*D_NET needs a name and a total capacitance")
                    net = Net(fields[1], self.number(fields[2]), self.line_number)
                    section = None
                elif key.startswith("*") and key[1:].isdigit() and section == "*NAME_MAP":
                    if len(fields) != 2:
                        self.fail(f"name map entry {key} needs exactly one name")
                    self.name_map[key] = fields[1]
                elif section == "*PORTS" and not key.startswith("*"):
                    pass
                else:
                    self.fail(f"unexpected '{key}' outside a net")
                continue

            # NET BODY
            if key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif key == "*END":
                if keep(self, net):
                    self.nets.append(net)
                net = None
                section = "between nets"
            elif section == "*CONN" and key in ("*P", "*I"):
                if len(fields) < 3 or fields[2] not in ("I", "O", "B"):
                    self.fail(f"connection '{line.strip()}' needs a node and a direction I, O or B")
                net.conn.append([key, fields[1], fields[2], fields[3:]])
            elif section == "*CAP" and len(fields) in (3, 4):
                second = fields[2] if len(fields) == 4 else None
                net.caps.append([fields[1], second, fields[-1]])
                self.number(fields[-1])
            elif section == "*RES" and len(fields) == 4:
                net.resistors.append([fields[1], fields[2], fields[3]])
                self.number(fields[3])
            else:
                self.fail(f"unexpected '{line.strip()}' in *D_NET {net.name}")
        if net is not None:
            self.fail(f"*D_NET {net.name} has no *END")

    def end_header(self):
        for key in MATCHED_KEYS:
            if not self.header.get(key):
                self.fail(f"no {key} in the header")
        self.divider = self.header["*DIVIDER"][0]
        self.delimiter = self.header["*DELIMITER"][0]

    def number(self, text):
        try:
            return float(text)
        except ValueError:
            self.fail(f"'{text}' is not a single number (triplets are not handled)")

    def resolve(self, token, net):
        """The token with its name-map reference replaced by the name."""
        match = REFERENCE.match(token)
        if not match:
            return token
        name = self.name_map.get("*" + match.group(1))
        rest = match.group(2)
        if name is None or (rest and not rest.startswith(self.delimiter)):
            raise StitchError(f"{self.path}:{net.line}: unknown reference '{token}' in "
                              f"*D_NET {net.name}")
        return name + rest

    def resolve_net(self, net):
        net.name = self.resolve(net.name, net)
        for entry in net.conn:
            entry[1] = self.resolve(entry[1], net)
        for cap in net.caps:
            cap[0] = self.resolve(cap[0], net)
            if cap[1] is not None:
                cap[1] = self.resolve(cap[1], net)
        for resistor in net.resistors:
            resistor[0] = self.resolve(resistor[0], net)
            resistor[1] = self.resolve(resistor[1], net)

    def split_pin(self, node):
        instance, delimiter, pin = node.rpartition(self.delimiter)
        if not delimiter:
            return None, node
        return instance, pin


def plain(name):
    return name.replace("\\", "")


def block_copies(path, block_cell):
    """Instance names of the block in the top, from the *D fields of the top's *CONN entries."""
    name_map = {}
    copies = set()
    delimiter = ":"
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) == 2 and fields[0] == "*DELIMITER":
                delimiter = fields[1]
            elif len(fields) == 2 and MAP_INDEX.fullmatch(fields[0]):
                name_map[fields[0]] = fields[1]
            elif fields[:1] == ["*I"] and "*D" in fields:
                position = fields.index("*D")
                if fields[position + 1:position + 2] == [block_cell]:
                    instance = fields[1].rpartition(delimiter)[0]
                    copies.add(name_map.get(instance, instance))
    return copies


class Part:
    """One side of a merged net: the top net, or one copy's port net with its prefix."""

    def __init__(self, spef, net, copy):
        self.spef = spef
        self.net = net
        self.copy = copy
        self.conn_nodes = {entry[1] for entry in net.conn}

    def node(self, name, merged):
        """The merged net's name for one of this part's nodes, or None if not on this net."""
        instance, pin = self.spef.split_pin(name)
        if self.copy is None:
            if instance is not None and instance in merged.copies and name in self.conn_nodes:
                return merged.boundary(instance, pin)
        elif instance is None and name in self.conn_nodes:
            return merged.boundary(self.copy, pin)
        if instance == self.net.name and pin.isdigit():
            return merged.internal((self.copy, self.net.name, pin))
        if name in self.conn_nodes:
            if self.copy is None:
                return name
            return self.copy + self.spef.divider + name
        return None


class Merged:
    def __init__(self, top, top_net, copies):
        self.top = top
        self.top_net = top_net
        self.copies = copies
        self.name = None
        self.indices = {}

    def index(self, key):
        if key not in self.indices:
            self.indices[key] = len(self.indices) + 1
        return f"{self.name}{self.top.delimiter}{self.indices[key]}"

    def boundary(self, copy, pin):
        return self.index(("boundary", copy, plain(pin)))

    def internal(self, key):
        return self.index(("internal",) + key)


def stitch(top, block, copies):
    port_nets = {}
    for net in block.nets:
        for kind, node, direction, _ in net.conn:
            if kind == "*P":
                port_nets[plain(node)] = (net, direction)

    output = []
    missing = []
    for top_net in top.nets:
        merged = Merged(top, top_net, copies)
        parts = [Part(top, top_net, None)]
        drivers = []
        boundary_pins = set()

        # PARTS AND DRIVER
        for kind, node, direction, _ in top_net.conn:
            instance, pin = top.split_pin(node)
            if kind == "*I" and instance in copies:
                found = port_nets.get(plain(pin))
                if found is None:
                    missing.append(f"{instance}:{pin} (top net {top_net.name})")
                    continue
                block_net, port_direction = found
                if port_direction != direction:
                    raise StitchError(f"{node} is {direction} on top net {top_net.name} but port "
                                      f"{pin} is {port_direction} in {block.path}")
                boundary_pins.add((instance, plain(pin)))
                if not any(part.copy == instance and part.net is block_net for part in parts):
                    parts.append(Part(block, block_net, instance))
            elif (kind == "*P" and direction != "O") or (kind == "*I" and direction != "I"):
                drivers.append(node)
        for part in parts[1:]:
            for kind, node, direction, _ in part.net.conn:
                if kind == "*P" and (part.copy, plain(node)) not in boundary_pins:
                    raise StitchError(f"block net {part.net.name} of {part.copy} also reaches "
                                      f"port {node}, which is not on top net {top_net.name}")
                if kind == "*I" and direction != "I":
                    drivers.append(part.copy + top.divider + node)
        if missing:
            continue
        if len(drivers) != 1:
            raise StitchError(f"top net {top_net.name} has {len(drivers)} drivers "
                              f"across the boundary: {' '.join(drivers) or 'none'}")

        # OpenSTA finds a driver's network under the highest net it connects to, so the
        # joined net keeps the top net's name even when a copy drives it. Under the copy's
        # port net name its driver would stay without parasitics.
        merged.name = top_net.name

        # CONNECTIONS
        conn = []
        for part in parts:
            for kind, node, direction, fields in part.net.conn:
                if part.copy is None and kind == "*I" and top.split_pin(node)[0] in copies:
                    continue
                if part.copy is not None and kind == "*P":
                    continue
                conn.append(" ".join([kind, part.node(node, merged), direction] + fields))

        # CAPACITANCE
        # A coupling capacitor becomes a grounded one on this net's node, as OpenSTA
        # itself does without -keep_capacitive_coupling.
        caps = []
        for part in parts:
            for first, second, value in part.net.caps:
                nodes = [part.node(first, merged)]
                if second is not None:
                    nodes.append(part.node(second, merged))
                owned = [node for node in nodes if node is not None]
                if not owned:
                    raise StitchError(f"{part.spef.path}: capacitor on {first} {second or ''} "
                                      f"has no node on net {part.net.name}")
                if second is None and len(owned) != 1:
                    raise StitchError(f"{part.spef.path}: grounded capacitor on {first} is not "
                                      f"on net {part.net.name}")
                caps.extend((node, value) for node in owned)

        # RESISTANCE
        resistors = []
        for part in parts:
            for first, second, value in part.net.resistors:
                nodes = (part.node(first, merged), part.node(second, merged))
                if None in nodes:
                    raise StitchError(f"{part.spef.path}: resistor {first} {second} leaves "
                                      f"net {part.net.name}")
                resistors.append(nodes + (value,))

        total = sum(part.net.total for part in parts)
        lines = [f"*D_NET {merged.name} {total:.6g}", "*CONN"]
        lines += conn
        lines.append("*CAP")
        lines += [f"{number} {node} {value}" for number, (node, value) in enumerate(caps, 1)]
        lines.append("*RES")
        lines += [f"{number} {first} {second} {value}"
                  for number, (first, second, value) in enumerate(resistors, 1)]
        lines.append("*END")
        output.append("\n".join(lines))
    if missing:
        raise StitchError(f"{block.path}: missing port nets ({len(missing)}): "
                          f"{', '.join(missing[:8])}{' ...' if len(missing) > 8 else ''}")
    return output


def main():
    parser = argparse.ArgumentParser(
        description="Write the nets that cross into copies of a block as joined networks.")
    parser.add_argument("--top", required=True, help="top level SPEF")
    parser.add_argument("--block", required=True, help="SPEF of the block the top holds copies of")
    parser.add_argument("--block-cell", required=True, help="cell name of the block in the top")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        copies = block_copies(args.top, args.block_cell)
        if not copies:
            raise StitchError(f"{args.top}: no instance of {args.block_cell}")

        # Only nets that reach a copy, and the block's port nets, are kept.
        def top_keep(spef, net):
            spef.resolve_net(net)
            return any(kind == "*I" and spef.split_pin(node)[0] in copies
                       for kind, node, _, _ in net.conn)

        def block_keep(spef, net):
            if not any(entry[0] == "*P" for entry in net.conn):
                return False
            spef.resolve_net(net)
            return True

        top = Spef(args.top, top_keep)
        block = Spef(args.block, block_keep)
        for key in MATCHED_KEYS:
            if top.header[key] != block.header[key]:
                raise StitchError(f"{key} is {' '.join(top.header[key])} in {args.top} but "
                                  f"{' '.join(block.header[key])} in {args.block}")
        nets = stitch(top, block, copies)
        if not nets:
            raise StitchError(f"{args.top}: no net reaches a pin of {args.block_cell}")
    except (OSError, StitchError) as error:
        print(f"spef_stitch: {error}", file=sys.stderr)
        return 1

    with open(args.out, "w") as stream:
        for key in ("*SPEF", "*DESIGN"):
            stream.write(f"{key} {' '.join(top.header.get(key, []))}\n")
        stream.write('*DATE ""\n*VENDOR ""\n*PROGRAM "spef_stitch.py"\n*VERSION ""\n')
        for key in ("*DESIGN_FLOW",) + MATCHED_KEYS:
            if key in top.header:
                stream.write(f"{key} {' '.join(top.header[key])}\n")
        for net in nets:
            stream.write("\n" + net + "\n")
    instances = "instance" if len(copies) == 1 else "instances"
    print(f"{args.out}: {len(nets)} boundary nets of {len(copies)} {args.block_cell} {instances}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

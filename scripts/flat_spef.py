#!/usr/bin/env python3
"""Merge the channel SPEF into the top SPEF, one network for every net of the flat die."""

import argparse
import os
import re
import sys

MATCHING_KEYS = ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")


class MergeError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def sta_to_spef(name):
    out = []
    index = 0
    while index < len(name):
        char = name[index]
        if char == "\\" and index + 1 < len(name):
            following = name[index + 1]
            out.append("\\" + following if following in "/[]" else following)
            index += 2
            continue
        out.append(char if char.isalnum() or char in "_/" else "\\" + char)
        index += 1
    return "".join(out)


def split_node(token):
    index = len(token) - 1
    while index > 0:
        if token[index] == ":" and token[index - 1] != "\\":
            return token[:index], token[index + 1:]
        index -= 1
    return token, None


class Spef:
    def __init__(self, path):
        self.path = path
        self.header = []
        self.keys = {}
        self.names = {}
        self.preamble = []
        self.ports = []
        self.nets = []
        try:
            with open(path) as handle:
                self.read(handle)
        except OSError as error:
            raise MergeError(f"{path}: {error.strerror}")
        if "*SPEF" not in self.keys:
            raise MergeError(f"{path}: no *SPEF header")
        if not self.nets:
            raise MergeError(f"{path}: no D_NET")

    def read(self, handle):
        state = "header"
        block = None
        in_ports = False
        for number, line in enumerate(handle, 1):
            if block is not None:
                block.append(line)
                if line.startswith("*END"):
                    self.nets.append(block)
                    block = None
                elif line.startswith("*D_NET"):
                    raise MergeError(f"{self.path}:{number}: D_NET before the *END of the last one")
                continue
            stripped = line.strip()
            if line.startswith("*D_NET"):
                state = "nets"
                block = [line]
                continue
            if state == "nets":
                if stripped:
                    raise MergeError(f"{self.path}:{number}: unexpected text between D_NETs")
                continue
            if state == "header":
                if stripped == "*NAME_MAP":
                    state = "names"
                    continue
                if stripped.startswith("*PORTS"):
                    state = "preamble"
                else:
                    self.header.append(line)
                    fields = stripped.split(None, 1)
                    if fields:
                        self.keys[fields[0]] = fields[1] if len(fields) > 1 else ""
                    continue
            if state == "names":
                if stripped[:1] == "*" and stripped[1:2].isdigit():
                    index, name = stripped.split(None, 1)
                    self.names[int(index[1:])] = name
                    continue
                if not stripped:
                    continue
                state = "preamble"
            self.preamble.append(line)
            if stripped.startswith("*PORTS"):
                in_ports = True
            elif stripped.startswith("*") and not stripped[1:2].isdigit():
                in_ports = False
            elif in_ports and stripped:
                self.ports.append(stripped.split()[0])
        if block is not None:
            raise MergeError(f"{self.path}: the last D_NET has no *END, so the file is cut short")

    def resolve(self, token):
        if token.startswith("*") and token[1:].isdigit():
            name = self.names.get(int(token[1:]))
            if name is None:
                raise MergeError(f"{self.path}: {token} is not in the name map")
            return name
        return token


def sections(block):
    first = block[0].split()
    if len(first) < 2:
        raise MergeError(f"D_NET without a name: {block[0].strip()}")
    conn, caps, resistors = [], [], []
    target = None
    for line in block[1:-1]:
        stripped = line.strip()
        if not stripped:
            continue
        if stripped == "*CONN":
            target = conn
        elif stripped == "*CAP":
            target = caps
        elif stripped == "*RES":
            target = resistors
        elif stripped.startswith("*INDUC"):
            target = None
        elif target is not None:
            target.append(stripped.split())
    return first[1], first[2] if len(first) > 2 else "0", conn, caps, resistors


def largest_subnode(net_token, caps, resistors):
    largest = 0
    for fields in caps + resistors:
        for token in fields[1:-1]:
            head, tail = split_node(token)
            if head == net_token and tail is not None and tail.isdigit():
                largest = max(largest, int(tail))
    return largest


def read_pins(path):
    pins = {}
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        raise MergeError(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 3:
            raise MergeError(f"{path}:{number}: expected an instance, a port and a net")
        instance, port, net = fields
        pins.setdefault(instance, {})[unescape(port)] = None if net == "-" else net
    if not pins:
        raise MergeError(f"{path}: no channel pins")
    return pins


class Merge:
    def __init__(self, top, channel, pins):
        self.top = top
        self.channel = channel
        self.pins = pins
        self.instances = sorted(pins)
        self.grounded = 0
        for key in MATCHING_KEYS:
            if top.keys.get(key) != channel.keys.get(key):
                raise MergeError(f"{key} is {top.keys.get(key)} in {top.path} and {channel.keys.get(key)} in {channel.path}")
        self.divider = top.keys["*DIVIDER"]
        self.design = channel.keys.get("*DESIGN", "").strip('"')
        self.find_ports()
        self.find_joins()
        self.name_nodes()

    def find_ports(self):
        self.port_token = {unescape(self.channel.resolve(token)): token for token in self.channel.ports}
        self.port_net = {}
        self.parts = []
        for position, block in enumerate(self.channel.nets):
            parts = sections(block)
            self.parts.append(parts)
            ports = [unescape(self.channel.resolve(fields[1])) for fields in parts[2] if fields[0] == "*P"]
            if len(ports) > 1:
                raise MergeError(f"{self.channel.path}: one net reaches the ports {' '.join(ports)}")
            for port in ports:
                self.port_net[port] = position
        self.channel.nets = None
        for instance in self.instances:
            missing = sorted(set(self.port_token) - set(self.pins[instance]))
            unknown = sorted(set(self.pins[instance]) - set(self.port_token))
            if missing or unknown:
                raise MergeError(f"the pins of {instance} do not match the ports of {self.design} in "
                                 f"{self.channel.path}: {len(missing)} missing {' '.join(missing[:3])}, "
                                 f"{len(unknown)} unknown {' '.join(unknown[:3])}")

    def find_joins(self):
        top = self.top
        self.instance_token = {}
        for index, name in top.names.items():
            if unescape(name) in self.pins:
                self.instance_token[unescape(name)] = f"*{index}"
        for instance in self.instances:
            self.instance_token.setdefault(instance, sta_to_spef(instance))
        token_instance = {token: instance for instance, token in self.instance_token.items()}

        top_net = {}
        seen = {}
        for position, block in enumerate(top.nets):
            net = unescape(top.resolve(block[0].split()[1]))
            top_net[net] = position
            for line in block:
                if line.startswith("*I "):
                    fields = line.split()
                    head, port = split_node(fields[1])
                    if head in token_instance:
                        seen[(token_instance[head], unescape(port))] = net
                    elif fields[-2:] == ["*D", self.design]:
                        raise MergeError(f"{top.path} has {self.design} instance {top.resolve(head)} with no pins listed")

        # a top D_NET's position, or the net's name when the top has no wire on it
        self.joins = {}
        self.open_pins = []
        for instance in self.instances:
            for port, net in sorted(self.pins[instance].items()):
                found = seen.get((instance, port))
                if net is None:
                    if found is not None:
                        raise MergeError(f"{top.path} connects {instance}/{port} to {found}, the netlist leaves it open")
                    self.open_pins.append((instance, port))
                    continue
                net = unescape(net)
                if found is not None and found != net:
                    raise MergeError(f"{top.path} connects {instance}/{port} to {found}, the netlist to {net}")
                if found is None and net in top_net:
                    raise MergeError(f"{top.path} has net {net} without the pin {instance}/{port}")
                self.joins.setdefault(top_net.get(net, net), []).append((instance, port))

    def name_nodes(self):
        base = max(self.top.names, default=0)
        span = max(self.channel.names, default=0)
        self.offsets = {instance: base + number * span for number, instance in enumerate(self.instances)}
        self.homes = {instance: {} for instance in self.instances}
        self.port_nodes = {instance: {} for instance in self.instances}
        self.joined = {instance: set() for instance in self.instances}
        self.top_parts = {}
        self.largest = {}
        for key, members in self.joins.items():
            if isinstance(key, int):
                parts = sections(self.top.nets[key])
                self.top_parts[key] = parts
                net_token = parts[0]
                shift = largest_subnode(net_token, parts[3], parts[4])
            else:
                net_token = sta_to_spef(self.pins[members[0][0]][members[0][1]])
                self.top_parts[key] = (net_token, "0", [], [], [])
                shift = 0
            for instance, port in members:
                token = self.port_token[port]
                self.port_nodes[instance][token] = f"{self.instance_token[instance]}:{token}"
                position = self.port_net.get(port)
                if position is None:
                    continue
                self.joined[instance].add(position)
                self.homes[instance][int(self.parts[position][0][1:])] = (net_token, shift)
                shift += self.largest_subnode(position)
        for instance, port in self.open_pins:
            token = self.port_token[port]
            position = self.port_net.get(port)
            if position is None:
                self.port_nodes[instance][token] = f"{self.instance_token[instance]}:{token}"
                continue
            # an open port is no pin of the flat net, so it becomes one more subnode of its wire
            net_token = self.parts[position][0]
            self.port_nodes[instance][token] = \
                f"*{int(net_token[1:]) + self.offsets[instance]}:{self.largest_subnode(position) + 1}"

    def largest_subnode(self, position):
        if position not in self.largest:
            name, _, _, caps, resistors = self.parts[position]
            self.largest[position] = largest_subnode(name, caps, resistors)
        return self.largest[position]

    def renamer(self, instance):
        offset = self.offsets[instance]
        homes = self.homes[instance]
        ports = self.port_nodes[instance]
        prefix = sta_to_spef(instance) + self.divider

        def node(token):
            if token.startswith("*"):
                colon = token.find(":")
                if colon < 0:
                    return ports.get(token) or f"*{int(token[1:]) + offset}"
                index = int(token[1:colon])
                rest = token[colon + 1:]
                home = homes.get(index)
                if home is not None and rest.isdigit():
                    return f"{home[0]}:{int(rest) + home[1]}"
                return f"*{index + offset}:{rest}"
            return ports.get(token) or prefix + token

        def net(token):
            return f"*{int(token[1:]) + offset}" if token.startswith("*") else prefix + token

        return node, net

    def write(self, path):
        temporary = path + ".part"
        with open(temporary, "w", buffering=1 << 22) as out:
            out.writelines(self.top.header)
            out.write("\n*NAME_MAP\n")
            out.writelines(f"*{index} {name}\n" for index, name in sorted(self.top.names.items()))
            for instance in self.instances:
                offset = self.offsets[instance]
                prefix = sta_to_spef(instance) + self.divider
                out.writelines(f"*{index + offset} {prefix}{name}\n"
                               for index, name in sorted(self.channel.names.items()))
            out.write("\n")
            out.writelines(self.top.preamble)
            out.write("\n")

            for position, block in enumerate(self.top.nets):
                if position in self.joins:
                    self.write_joined(out, position)
                else:
                    out.writelines(block)
            for key in self.joins:
                if not isinstance(key, int):
                    self.write_joined(out, key)

            for instance in self.instances:
                node, net = self.renamer(instance)
                for position, (name, total, conn, caps, resistors) in enumerate(self.parts):
                    if position in self.joined[instance]:
                        continue
                    out.write(f"*D_NET {net(name)} {total}\n*CONN\n")
                    for fields in conn:
                        if fields[0] != "*P":
                            out.write(" ".join([fields[0], node(fields[1])] + fields[2:]) + "\n")
                    out.write("*CAP\n")
                    for fields in caps:
                        out.write(" ".join([fields[0]] + [node(token) for token in fields[1:-1]] + [fields[-1]]) + "\n")
                    out.write("*RES\n")
                    for fields in resistors:
                        out.write(" ".join([fields[0]] + [node(token) for token in fields[1:-1]] + [fields[-1]]) + "\n")
                    out.write("*END\n\n")
        os.replace(temporary, path)

    def write_joined(self, out, key):
        name, total, conn, caps, resistors = self.top_parts[key]
        total = float(total)
        conn_lines = [" ".join(fields) for fields in conn]
        cap_lines = [fields[1:] for fields in caps]
        res_lines = [fields[1:] for fields in resistors]
        for instance, port in self.joins[key]:
            position = self.port_net.get(port)
            if position is None:
                continue
            node, _ = self.renamer(instance)
            part_name, part_total, part_conn, part_caps, part_resistors = self.parts[position]
            total += float(part_total)
            pins = {fields[1] for fields in part_conn if fields[0] != "*P"}
            conn_lines.extend(" ".join([fields[0], node(fields[1])] + fields[2:])
                              for fields in part_conn if fields[0] != "*P")
            wire = (part_name + ":", self.port_token[port])
            for fields in part_caps:
                nodes = fields[1:-1]
                if len(nodes) == 2:
                    # OpenSTA keeps a coupling cap only at a node whose own net is the D_NET's net, and
                    # the own net of a pin inside the channel is the channel's port net, so the cap
                    # goes to ground at that pin
                    ours = [token in pins or token.startswith(wire[0]) or token == wire[1] for token in nodes]
                    for this, other in ((0, 1), (1, 0)):
                        if nodes[this] in pins and not ours[other]:
                            cap_lines.append([node(nodes[this]), fields[-1]])
                            self.grounded += 1
                            break
                    else:
                        cap_lines.append([node(token) for token in nodes] + [fields[-1]])
                    continue
                cap_lines.append([node(token) for token in nodes] + [fields[-1]])
            res_lines.extend([node(token) for token in fields[1:-1]] + [fields[-1]] for fields in part_resistors)
        out.write(f"*D_NET {name} {total:.6g}\n*CONN\n")
        out.writelines(line + "\n" for line in conn_lines)
        out.write("*CAP\n")
        out.writelines(f"{number} {' '.join(fields)}\n" for number, fields in enumerate(cap_lines, 1))
        out.write("*RES\n")
        out.writelines(f"{number} {' '.join(fields)}\n" for number, fields in enumerate(res_lines, 1))
        out.write("*END\n\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="SPEF of the top level")
    parser.add_argument("--channel", required=True, help="SPEF of the channel")
    parser.add_argument("--pins", required=True,
                        help="one line per channel pin: instance, port, and the top net or - when open")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        pins = read_pins(args.pins)
        merge = Merge(Spef(args.top), Spef(args.channel), pins)
        merge.write(args.out)
    except MergeError as error:
        print(f"flat_spef.py: {error}", file=sys.stderr)
        return 1
    joined_pins = sum(len(members) for members in merge.joins.values())
    print(f"merged SPEF: {len(merge.instances)} instances of {merge.design}, {len(merge.joins)} nets joined at "
          f"{joined_pins} channel pins, {len(merge.open_pins)} open channel pins, "
          f"{merge.grounded} coupling caps at channel pins grounded")
    return 0


if __name__ == "__main__":
    sys.exit(main())

# Flat SPEF from the top and its partition

import argparse
import re
import sys
import time
from dataclasses import dataclass, field

UNITS = {"*C_UNIT": {"FF": 1e-15, "PF": 1e-12}, "*R_UNIT": {"OHM": 1.0, "KOHM": 1e3}}
UNSUPPORTED = ("*R_NET", "*D_PNET", "*R_PNET", "*DEFINE", "*PDEFINE", "*PHYSICAL_PORTS", "*POWER_NETS",
               "*GROUND_NETS", "*VARIATION_PARAMETERS")
CONNECTION = re.compile(r"^\*I (\S+) \S+.* \*D (\S+)")


class StitchError(Exception):
    pass


@dataclass
class Spef:
    path: str
    header: list = field(default_factory=list)
    names: dict = field(default_factory=dict)
    name_lines: list = field(default_factory=list)
    ports: list = field(default_factory=list)
    nets: list = field(default_factory=list)
    settings: dict = field(default_factory=dict)

    def setting(self, key):
        if key not in self.settings:
            raise StitchError(f"{self.path} has no {key} in its header")
        return self.settings[key]


@dataclass
class Net:
    head: list
    conn: list = field(default_factory=list)
    caps: list = field(default_factory=list)
    resistors: list = field(default_factory=list)

    @property
    def name(self):
        return self.head[1]


# Read one SPEF into header, name map, ports and nets
def read_spef(path):
    spef = Spef(path)
    section = "header"
    net = None
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            keyword = words[0]
            if keyword.startswith(UNSUPPORTED):
                raise StitchError(f"{path} line {number}: {keyword} is not supported")

            if keyword == "*NAME_MAP":
                section = "names"
            elif keyword == "*PORTS":
                section = "ports"
            elif keyword == "*D_NET":
                if len(words) != 3:
                    raise StitchError(f"{path} line {number}: unparsed net header '{line}'")
                net = Net(words)
                spef.nets.append(net)
                section = "net"
            elif keyword in ("*CONN", "*CAP", "*RES"):
                if net is None:
                    raise StitchError(f"{path} line {number}: {keyword} outside a net")
                section = keyword
            elif keyword == "*END":
                net = None
                section = "nets"
            elif keyword == "*INDUC":
                raise StitchError(f"{path} line {number}: inductance is not supported")
            elif section == "header":
                spef.header.append(line)
                spef.settings[keyword] = words[1:]
            elif section == "names":
                if len(words) != 2 or not words[0][1:].isdigit():
                    raise StitchError(f"{path} line {number}: unparsed name map entry '{line}'")
                spef.names[int(words[0][1:])] = words[1]
                spef.name_lines.append(line)
            elif section == "ports":
                spef.ports.append(words)
            elif section == "*CONN" and keyword in ("*P", "*I"):
                net.conn.append(words)
            elif section == "*CAP" and len(words) in (3, 4):
                net.caps.append(words[1:])
            elif section == "*RES" and len(words) == 4:
                net.resistors.append(words[1:])
            else:
                raise StitchError(f"{path} line {number}: unparsed line '{line}'")
    if net is not None:
        raise StitchError(f"{path}: net {net.name} has no *END")
    return spef


# Split a node name at its last unescaped delimiter
def split_node(name, delimiter):
    index = len(name)
    while True:
        index = name.rfind(delimiter, 0, index)
        if index <= 0:
            return name, None
        backslashes = len(name[:index]) - len(name[:index].rstrip("\\"))
        if backslashes % 2 == 0:
            return name[:index], name[index + 1:]


# Rewrite a path from one divider to another
def convert_path(name, source, target):
    if source == target:
        return name
    result = []
    escaped = False
    for character in name:
        if escaped:
            result.append(character)
            escaped = False
        elif character == "\\":
            result.append(character)
            escaped = True
        elif character == source:
            result.append(target)
        elif character == target:
            result.append("\\" + character)
        else:
            result.append(character)
    return "".join(result)


def unit_scale(top, part, key):
    scales = []
    for spef in (top, part):
        words = spef.setting(key)
        if len(words) != 2 or words[1].upper() not in UNITS[key]:
            raise StitchError(f"{spef.path}: unparsed {key} {' '.join(words)}")
        scales.append(float(words[0]) * UNITS[key][words[1].upper()])
    return scales[1] / scales[0]


def mapped_name(spef, name):
    if not name.startswith("*"):
        return name
    if int(name[1:]) not in spef.names:
        raise StitchError(f"{spef.path}: no name map entry for {name}")
    return spef.names[int(name[1:])]


def scale_value(text, factor):
    if factor == 1.0:
        return text
    return ":".join(f"{float(part) * factor:.6g}" for part in text.split(":"))


# Name the objects of one partition copy in the flat SPEF
class Copy:
    def __init__(self, path, token, base, part, top, ports):
        self.path = path
        self.token = token
        self.base = base
        self.part = part
        self.ports = ports
        self.divider = top.setting("*DIVIDER")[0]
        self.delimiter = top.setting("*DELIMITER")[0]
        self.part_divider = part.setting("*DIVIDER")[0]
        self.part_delimiter = part.setting("*DELIMITER")[0]
        self.joined = {}

    # Map a partition name without delimiter
    def object_name(self, name):
        if name.startswith("*"):
            return f"*{int(name[1:]) + self.base}"
        return self.path + self.divider + convert_path(name, self.part_divider, self.divider)

    # Map a partition node: an instance pin, a subnode or a port
    def node(self, name):
        head, tail = split_node(name, self.part_delimiter)
        if tail is None:
            port = mapped_name(self.part, name)
            if port not in self.ports:
                raise StitchError(f"{self.part.path}: node {name} is no pin, subnode or port")
            return f"{self.token}{self.delimiter}{port}"
        if head in self.joined and tail.isdigit():
            net, offset = self.joined[head]
            return f"{net}{self.delimiter}{int(tail) + offset}"
        return f"{self.object_name(head)}{self.delimiter}{tail}"


def connection_line(words, node, cap_scale):
    kind, name, direction, *attributes = words
    if kind == "*P":
        # A partition port is an instance pin of the copy in the flat file.
        kind = "*I"
        if "*S" in attributes:
            at = attributes.index("*S")
            del attributes[at:at + 3]
    if cap_scale != 1.0 and "*L" in attributes:
        at = attributes.index("*L") + 1
        attributes[at] = scale_value(attributes[at], cap_scale)
    return " ".join([kind, node(name), direction] + attributes)


def total_value(net, scale):
    return float(net.head[2].split(":")[0]) * scale


# Find the highest subnode number of a net
def last_subnode(net, delimiter):
    last = 0
    for words in net.caps + net.resistors:
        for name in words[:-1]:
            head, tail = split_node(name, delimiter)
            if head == net.name and tail.isdigit():
                last = max(last, int(tail))
    return last


def write_net(output, name, total, conn, caps, resistors):
    output.write(f"*D_NET {name} {total}\n")
    if conn:
        output.write("*CONN\n")
        output.writelines(line + "\n" for line in conn)
    if caps:
        output.write("*CAP\n")
        output.writelines(f"{number} {' '.join(words)}\n" for number, words in enumerate(caps, 1))
    if resistors:
        output.write("*RES\n")
        output.writelines(f"{number} {' '.join(words)}\n" for number, words in enumerate(resistors, 1))
    output.write("*END\n\n")


def copy_devices(net, node, cap_scale, res_scale):
    caps = [[node(name) for name in words[:-1]] + [scale_value(words[-1], cap_scale)] for words in net.caps]
    resistors = [[node(words[0]), node(words[1]), scale_value(words[2], res_scale)] for words in net.resistors]
    return caps, resistors


def stitch(top_path, part_path, output_path, log=print):
    start = time.monotonic()
    log(f"reading {top_path}")
    top = read_spef(top_path)
    log(f"reading {part_path}")
    part = read_spef(part_path)
    design = part.setting("*DESIGN")[0].strip('"')
    for key in ("*BUS_DELIMITER", "*T_UNIT"):
        if top.setting(key) != part.setting(key):
            raise StitchError(f"{key} differs: {' '.join(top.setting(key))} in the top, "
                              f"{' '.join(part.setting(key))} in {design}")
    cap_scale = unit_scale(top, part, "*C_UNIT")
    res_scale = unit_scale(top, part, "*R_UNIT")
    delimiter = top.setting("*DELIMITER")[0]
    part_delimiter = part.setting("*DELIMITER")[0]

    # Index the partition's port nets
    ports = {mapped_name(part, words[0]) for words in part.ports}
    port_nets = {}
    for index, net in enumerate(part.nets):
        for words in net.conn:
            if words[0] == "*P":
                port = mapped_name(part, words[1])
                if port not in ports:
                    raise StitchError(f"net {net.name} of {design} names {port}, which is no port")
                if port in port_nets:
                    raise StitchError(f"port {port} of {design} is on two nets")
                port_nets[port] = index

    # Find the copies by the cell of their pins
    tokens = set()
    crossing = {}
    for index, net in enumerate(top.nets):
        for words in net.conn:
            match = CONNECTION.match(" ".join(words))
            if match and match.group(2) == design:
                instance, pin = split_node(match.group(1), delimiter)
                if pin is None:
                    raise StitchError(f"net {net.name} has an unparsed pin {match.group(1)}")
                tokens.add(instance)
                crossing.setdefault(index, []).append((instance, pin))
    if not tokens:
        raise StitchError(f"no instance of {design} in {top_path}")
    top_last = max(top.names, default=0)
    part_last = max(part.names, default=0)
    copies = {}
    for number, token in enumerate(sorted(tokens, key=lambda token: mapped_name(top, token))):
        copies[token] = Copy(mapped_name(top, token), token, top_last + number * part_last, part, top, ports)

    # Pair every partition pin on a top net with its port net
    # The port net's subnodes become subnodes of the top net, because OpenSTA
    # grounds a coupling capacitor only on the nodes of the net that it reads.
    joins = {}
    unjoined = []
    for index, pins in crossing.items():
        net = top.nets[index]
        last = last_subnode(net, delimiter)
        for instance, pin in pins:
            copy = copies[instance]
            if pin not in port_nets:
                unjoined.append(f"{copy.path}{delimiter}{pin} on net {mapped_name(top, net.name)}")
                continue
            inner = part.nets[port_nets[pin]]
            if inner.name in copy.joined:
                raise StitchError(f"port net {mapped_name(part, inner.name)} of {copy.path} meets two top nets")
            copy.joined[inner.name] = (net.name, last + 1)
            last += 1 + last_subnode(inner, part_delimiter)
            joins.setdefault(index, []).append((copy, inner))

    # Write header, name map and ports
    log(f"writing {output_path} with {len(copies)} copies of {design}: "
        f"{' '.join(copy.path for copy in copies.values())}")
    with open(output_path, "w") as output:
        output.writelines(line + "\n" for line in top.header)
        output.write("\n*NAME_MAP\n")
        output.writelines(line + "\n" for line in top.name_lines)
        for copy in copies.values():
            output.writelines(f"*{number + copy.base} {copy.path}{copy.divider}"
                              f"{convert_path(name, copy.part_divider, copy.divider)}\n"
                              for number, name in part.names.items())
        output.write("\n*PORTS\n")
        output.writelines(" ".join(words) + "\n" for words in top.ports)
        output.write("\n")

        # Join every top net with the port nets on its partition pins
        for index, net in enumerate(top.nets):
            conn = [" ".join(words) for words in net.conn]
            if index not in joins:
                write_net(output, net.name, net.head[2], conn, net.caps, net.resistors)
                continue
            total = total_value(net, 1.0)
            caps = list(net.caps)
            resistors = list(net.resistors)
            for copy, inner in joins[index]:
                total += total_value(inner, cap_scale)
                conn += [connection_line(words, copy.node, cap_scale) for words in inner.conn if words[0] == "*I"]
                inner_caps, inner_resistors = copy_devices(inner, copy.node, cap_scale, res_scale)
                caps += inner_caps
                resistors += inner_resistors
            write_net(output, net.name, f"{total:.6g}", conn, caps, resistors)

        # Copy the other partition nets once per copy
        for copy in copies.values():
            for net in part.nets:
                if net.name in copy.joined:
                    continue
                conn = [connection_line(words, copy.node, cap_scale) for words in net.conn]
                caps, resistors = copy_devices(net, copy.node, cap_scale, res_scale)
                write_net(output, copy.object_name(net.name), scale_value(net.head[2], cap_scale), conn, caps,
                          resistors)

    pins = sum(len(pairs) for pairs in joins.values())
    alone = len(copies) * len(port_nets) - pins
    log(f"{len(joins)} nets joined at {pins} partition pins, {alone} port nets of {design} "
        f"left on their own, {len(unjoined)} partition pins not joined, {time.monotonic() - start:.0f} s")
    return {"copies": [copy.path for copy in copies.values()], "nets": len(joins), "pins": pins,
            "alone": alone, "unjoined": unjoined}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top_spef")
    parser.add_argument("part_spef")
    parser.add_argument("output")
    args = parser.parse_args()
    try:
        summary = stitch(args.top_spef, args.part_spef, args.output, log=lambda line: print(f"spef_stitch: {line}"))
    except (StitchError, OSError) as error:
        print(f"FAIL spef_stitch: {error}")
        sys.exit(1)
    for pin in summary["unjoined"]:
        print(f"spef_stitch: not joined {pin}")
    if summary["unjoined"]:
        print(f"FAIL spef_stitch: {len(summary['unjoined'])} partition pins not joined")
        sys.exit(1)
    print(f"PASS spef_stitch: {summary['nets']} nets joined at {summary['pins']} partition pins")


if __name__ == "__main__":
    main()

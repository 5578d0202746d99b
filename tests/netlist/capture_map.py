# Scan capture map of the final netlists

import argparse
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDFHx[1-4]_ASAP7_75t_(L|R|SL)$")
PLAIN_FLOP = re.compile(r"^DFF[A-Z]*x[1-4]_ASAP7_75t_(L|R|SL)$")
LATCH = re.compile(r"^DLLx[1-3]_ASAP7_75t_(L|R|SL)$")
BUFFER = re.compile(r"^(BUF|HB)[0-9]*x")
INVERTER = re.compile(r"^INVx")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "CO", "S"}
MACROS = {"fakeram7_64x256": ("mem", "rd_out"), "fakeregfile_128x64": ("mem", "rdata_out")}

INSTANCE = re.compile(r"^([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\{[^}]*\}|\\\S+|[^()\s]+)?\s*\)")
PORT = re.compile(r"^(input|output)\s+(\[(\d+):(\d+)\]\s*)?(\\\S+|[A-Za-z_][A-Za-z0-9_]*)$")

# cell models already seen to hold IQN
modelled = set()


class MapError(Exception):
    pass


def plain(name):
    return name.strip().lstrip("\\").strip()


# Read one flat module of a netlist written by OpenROAD
class Netlist:
    def __init__(self, path, module):
        self.path = path
        self.module = module
        self.ports = {}
        self.instances = {}
        self.drivers = {}
        text = Path(path).read_text()
        match = re.search(rf"^module {module}\s*\(.*?\);(.*?)^endmodule", text, re.S | re.M)
        if not match:
            raise MapError(f"{path} holds no module {module}")
        for statement in match.group(1).split(";"):
            statement = " ".join(statement.split())
            if not statement:
                continue
            port = PORT.match(statement)
            if port:
                self.add_port(port)
                continue
            if statement.startswith(("wire ", "assign ")):
                if statement.startswith("assign "):
                    raise MapError(f"{path}: assign statements are not read ({statement[:60]})")
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                raise MapError(f"{path}: unparsed statement {statement[:80]}")
            cell, name, body = instance.groups()
            pins = {}
            for pin, net in PIN.findall(body):
                pins[pin] = self.bits(net) if net else []
            self.instances[plain(name)] = (cell, pins)

    def add_port(self, match):
        direction, _, high, low, name = match.groups()
        name = plain(name)
        if high is None:
            bits = [name]
        else:
            bits = [f"{name}[{index}]" for index in range(int(low), int(high) + 1)]
        self.ports[name] = (direction, bits)
        if direction == "input":
            for bit in bits:
                self.drivers[bit] = ("port", bit)

    # Give the bits of a connection, lowest first
    def bits(self, net):
        net = net.strip()
        if net.startswith("{"):
            parts = [plain(part) for part in net[1:-1].split(",")]
            return list(reversed(parts))
        return [plain(net)]

    def index_drivers(self, output_pins):
        for name, (cell, pins) in self.instances.items():
            outputs = output_pins.get(cell, OUTPUT_PINS)
            for pin, bits in pins.items():
                if pin in outputs:
                    for index, bit in enumerate(bits):
                        self.drivers[bit] = (name, pin if len(bits) == 1 else f"{pin}[{index}]")

    def net(self, instance, pin):
        cell, pins = self.instances[instance]
        base, index = pin, 0
        bus = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        if bus:
            base, index = bus.group(1), int(bus.group(2))
        if base not in pins or index >= len(pins[base]):
            raise MapError(f"{self.path}: {instance} ({cell}) has no pin {pin}")
        return pins[base][index]

    # Follow a net back through buffers and inverters to the pin that drives it
    def source(self, net):
        inversions = 0
        for _ in range(64):
            if net not in self.drivers:
                raise MapError(f"{self.path}: net {net} has no driver")
            instance, pin = self.drivers[net]
            if instance == "port":
                return ("port", pin, inversions)
            cell = self.instances[instance][0]
            if BUFFER.match(cell) or INVERTER.match(cell):
                inversions += 1 if INVERTER.match(cell) else 0
                net = self.net(instance, "A")
                continue
            return (instance, pin, inversions)
        raise MapError(f"{self.path}: net {net} runs through more than 64 buffers")


# Read the chain description
def read_description(path):
    chains = {}
    current = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 8 and words[0].isdigit():
            chains[int(words[0])] = {"length": int(words[2]), "scan_in": words[3], "scan_out": words[4],
                                     "inversions": int(words[6]), "elements": []}
        elif len(words) == 2 and words[0] == "chain":
            current = chains[int(words[1])]
        elif len(words) == 3 and words[0].isdigit() and current is not None:
            current["elements"].append((words[1], words[2]))
    if not chains:
        raise MapError(f"no chain in {path}")
    return chains


# Walk one chain, checking each hop, and give its flops with their inversions from the chain input
def walk(netlist, index, chain, part_walks):
    flops = []
    inversions = 0
    previous = ("port", chain["scan_in"])

    def arrive(instance, pin):
        nonlocal inversions
        source = netlist.source(netlist.net(instance, pin))
        if source[:2] != previous:
            raise MapError(f"{netlist.module} chain {index}: {instance}.{pin} is fed by {source[0]}.{source[1]}, "
                           f"expected {previous[0]}.{previous[1]}")
        inversions += source[2]

    for kind, name in chain["elements"]:
        if kind == "flop":
            cell = netlist.instances.get(name, (None,))[0]
            if cell is None or not SCAN_FLOP.match(cell):
                raise MapError(f"{netlist.module} chain {index}: {name} is no scan flop ({cell})")
            arrive(name, "SI")
            inversions += 1
            flops.append(("", name, cell, inversions))
            previous = (name, "QN")
        elif kind == "lockup":
            cell = netlist.instances.get(name, (None,))[0]
            if cell is None or not LATCH.match(cell):
                raise MapError(f"{netlist.module} chain {index}: {name} is no lockup latch ({cell})")
            arrive(name, "D")
            previous = (name, "Q")
        elif kind == "partition" and part_walks:
            instance, part_chain = name.split("/")
            arrive(instance, f"scan_in[{part_chain}]")
            part_flops, part_inversions = part_walks[int(part_chain)]
            for _, flop, cell, count in part_flops:
                flops.append((instance, flop, cell, inversions + count))
            inversions += part_inversions
            previous = (instance, f"scan_out[{part_chain}]")
        else:
            raise MapError(f"{netlist.module} chain {index}: unexpected element {kind} {name}")

    source = netlist.source(chain["scan_out"])
    if source[:2] != previous:
        raise MapError(f"{netlist.module} chain {index}: {chain['scan_out']} is fed by {source[0]}.{source[1]}, "
                       f"expected {previous[0]}.{previous[1]}")
    inversions += source[2]
    if len(flops) != chain["length"]:
        raise MapError(f"{netlist.module} chain {index}: {len(flops)} flops, described {chain['length']}")
    if inversions % 2 != chain["inversions"] % 2:
        raise MapError(f"{netlist.module} chain {index}: {inversions} inversions, described {chain['inversions']}")
    return flops, inversions


def state_register(cells, cell):
    if cell not in modelled:
        match = re.search(rf"^module {cell}\(.*?^endmodule", cells, re.S | re.M)
        if not match or not re.search(r"^\s*reg IQN;", match.group(0), re.M):
            raise MapError(f"the cell models give {cell} no register IQN")
        modelled.add(cell)
    return "IQN"


def reference(root, scope, name, register):
    scope = f".{scope}" if scope else ""
    return f"{root}{scope}.\\{name} .{register}"


# Write the tasks that reach into the two instances
def write_tasks(out, flops, copied):
    lines = []
    chunk = 2000

    def tasks(task, statements):
        names = []
        for start in range(0, len(statements), chunk):
            name = f"{task}_{start // chunk}"
            names.append(name)
            lines.append(f"task automatic {name}();")
            lines.extend(f"  {statement}" for statement in statements[start:start + chunk])
            lines.append("endtask")
            lines.append("")
        lines.append(f"task automatic {task}();")
        lines.extend(f"  {name}();" for name in names)
        lines.append("endtask")
        lines.append("")

    tasks("sample_dut", [f"dut_state[{i}] = {reference('dut', *flop)};" for i, flop in enumerate(flops)])
    tasks("sample_ref", [f"ref_state[{i}] = {reference('ref_top', *flop)};" for i, flop in enumerate(flops)])
    tasks("force_ref", [f"{reference('ref_top', *flop)} = loaded[{i}];" for i, flop in enumerate(flops)])
    tasks("copy_unscanned", [f"{reference('ref_top', *item)} = {reference('dut', *item)};" for item in copied])
    Path(out).write_text("// Generated by tests/netlist/capture_map.py\n\n" + "\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top")
    parser.add_argument("top_chains")
    parser.add_argument("part")
    parser.add_argument("part_chains")
    parser.add_argument("--cells", required=True)
    parser.add_argument("--tasks", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--constants", required=True)
    args = parser.parse_args()

    try:
        cells = Path(args.cells).read_text()
        output_pins = {name: {pin} for name, (_, pin) in MACROS.items()}

        # trace the partition's chains once, for all four instances
        part = Netlist(args.part, "gpm_part")
        part.index_drivers(output_pins)
        part_walks = {}
        for index, chain in sorted(read_description(args.part_chains).items()):
            part_walks[index] = walk(part, index, chain, {})
        print(f"capture_map: gpm_part, {len(part_walks)} chains traced in {args.part}")

        output_pins["gpm_part"] = {name for name, (direction, _) in part.ports.items() if direction == "output"}
        top = Netlist(args.top, "gpm_top")
        top.index_drivers(output_pins)
        chains = read_description(args.top_chains)
        if sorted(chains) != list(range(len(chains))):
            raise MapError(f"chain numbers in {args.top_chains} are not 0 to {len(chains) - 1}")

        # flops of every chain in order, with their load and unload inversions
        table = []
        flops = []
        for index, chain in sorted(chains.items()):
            chain_flops, total = walk(top, index, chain, part_walks)
            for position, (scope, name, cell, count) in enumerate(chain_flops):
                table.append((index, position, count % 2, (total - count) % 2))
                flops.append((scope, name, state_register(cells, cell)))
            print(f"capture_map: chain {index}, {len(chain_flops)} flops, {total} inversions")
        scanned = {(scope, name) for scope, name, _ in flops}
        if len(scanned) != len(flops):
            raise MapError("a flop is listed twice in the chains")
        if len(chains) > 0xff or max(chain["length"] for chain in chains.values()) > 0xffff:
            raise MapError("the table holds at most 255 chains of 65,535 flops")

        # state that no chain reaches, copied from the loaded instance
        copied = []
        unscanned = 0
        macros = 0
        scopes = [("", top)] + [(name, part) for name, (cell, _) in sorted(top.instances.items())
                                if cell == "gpm_part"]
        for scope, netlist in scopes:
            for name, (cell, _) in sorted(netlist.instances.items()):
                if (SCAN_FLOP.match(cell) or PLAIN_FLOP.match(cell)) and (scope, name) not in scanned:
                    copied.append((scope, name, state_register(cells, cell)))
                    unscanned += 1
                elif cell in MACROS:
                    copied.extend((scope, name, register) for register in MACROS[cell])
                    macros += 1

        write_tasks(args.tasks, flops, copied)
        Path(args.table).write_text("".join(f"{c:02x}{p:04x}{l:x}{u:x}\n" for c, p, l, u in table))
        lengths = ", ".join(str(chains[index]["length"]) for index in sorted(chains))
        Path(args.constants).write_text(
            "// Generated by tests/netlist/capture_map.py\n"
            f"localparam int CHAINS = {len(chains)};\n"
            f"localparam int FLOPS = {len(flops)};\n"
            f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        print(f"capture_map: gpm_top, {len(chains)} chains, {len(flops)} flops, "
              f"{unscanned} unscanned flops and {macros} macros to copy")
    except (MapError, OSError) as error:
        print(f"FAIL capture_map: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()

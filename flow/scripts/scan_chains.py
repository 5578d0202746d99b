# Scan chain description

import re
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).parent))
from scan import BUFFER, INVERTER, SCAN_FLOP, SYNC_FIRST, clock_source, port_index

LATCH = re.compile(r"^DLLx[1-3]_ASAP7_75t_")


class ChainError(Exception):
    pass


class Element:
    def __init__(self, kind, name, domain, length=1, master=None):
        self.kind = kind
        self.name = name
        self.domain = domain
        self.length = length
        self.master = master


class Chain:
    def __init__(self, index, scan_in):
        self.index = index
        self.scan_in = scan_in
        self.scan_out = None
        self.elements = []
        self.inversions = 0

    @property
    def length(self):
        return sum(element.length for element in self.elements if element.kind != "lockup")

    @property
    def lockups(self):
        return [element for element in self.elements if element.kind == "lockup"]

    # Count the lockups inside partitions too
    def lockup_count(self):
        return len(self.lockups) + sum(element.part_lockups for element in self.elements
                                       if element.kind == "partition")

    def domains(self):
        order = []
        for element in self.elements:
            if element.kind != "lockup" and (not order or order[-1] != element.domain):
                order.append(element.domain)
        return order


# Read the chains of a partition from its own description
def read_description(path):
    chains = {}
    text = Path(path).read_text().splitlines()
    for line in text:
        words = line.split()
        if len(words) == 8 and words[0].isdigit():
            chain = Chain(int(words[0]), words[3])
            chain.scan_out = words[4]
            chain.described = {"domain": words[1], "length": int(words[2]),
                               "lockups": int(words[5]), "inversions": int(words[6]),
                               "last": words[7]}
            chains[chain.index] = chain
    current = None
    for line in text:
        words = line.split()
        if line.startswith("chain ") and len(words) == 2:
            current = chains[int(words[1])]
        elif current is not None and len(words) == 3 and words[0].isdigit():
            current.elements.append(Element(words[1], words[2], current.described["domain"]))
    return chains


class Tracer:
    def __init__(self, block, part_chains=None):
        self.block = block
        self.part_chains = part_chains or {}
        self.used = set()

    # Follow a net through buffers and inverters to the pins that it reaches
    def sinks(self, net, inversions=0, depth=0):
        if depth > 32:
            raise ChainError(f"net {net.getName()} runs through more than 32 buffers")
        found = []
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                found.append((bterm, inversions))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            master = iterm.getInst().getMaster().getName()
            output = iterm.getInst().getFirstOutput()
            if (BUFFER.match(master) or INVERTER.match(master)) and output is not None and output.getNet():
                step = 1 if INVERTER.match(master) else 0
                found += self.sinks(output.getNet(), inversions + step, depth + 1)
            else:
                found.append((iterm, inversions))
        return found

    # Keep only the pins that can continue a chain
    def scan_sinks(self, net):
        kept = []
        for sink, inversions in self.sinks(net):
            if isinstance(sink, odb.dbBTerm):
                if sink.getName().startswith("scan_out"):
                    kept.append((sink, inversions))
                continue
            pin = sink.getMTerm().getName()
            master = sink.getInst().getMaster()
            if (SCAN_FLOP.match(master.getName()) and pin == "SI") or (LATCH.match(master.getName()) and pin == "D"):
                kept.append((sink, inversions))
            elif master.isBlock() and pin.startswith("scan_in"):
                kept.append((sink, inversions))
        return kept

    def trace(self, scan_in):
        bterm = self.block.findBTerm(scan_in)
        chain = Chain(port_index(scan_in), scan_in)
        net = bterm.getNet()
        while True:
            if net is None:
                raise ChainError(f"chain from {scan_in} stops at an unconnected pin")
            sinks = self.scan_sinks(net)
            if len(sinks) != 1:
                names = ", ".join(describe(sink) for sink, _ in sinks) or "nothing"
                raise ChainError(f"chain from {scan_in} reaches {len(sinks)} scan inputs "
                                 f"after {chain.length} flops, from net {net.getName()}: {names}")
            sink, inversions = sinks[0]
            chain.inversions += inversions
            if isinstance(sink, odb.dbBTerm):
                chain.scan_out = sink.getName()
                return chain
            inst = sink.getInst()
            master = inst.getMaster()
            visit = f"{inst.getName()}/{sink.getMTerm().getName()}" if master.isBlock() else inst.getName()
            if visit in self.used:
                raise ChainError(f"chain from {scan_in} meets {visit} a second time")
            self.used.add(visit)
            domain = clock_source(inst.findITerm("CLK")) if not master.isBlock() else "clk"
            if master.isBlock():
                net = self.through_partition(chain, inst, sink)
            elif LATCH.match(master.getName()):
                chain.elements.append(Element("lockup", inst.getName(), domain, master=master.getName()))
                net = inst.findITerm("Q").getNet()
            else:
                chain.elements.append(Element("flop", inst.getName(), domain))
                chain.inversions += 1
                net = inst.findITerm("QN").getNet()

    # Step over a partition's own chain
    def through_partition(self, chain, inst, sink):
        index = port_index(sink.getMTerm().getName())
        described = self.part_chains.get(index)
        if described is None:
            raise ChainError(f"no description of chain {index} of {inst.getName()}")
        facts = described.described
        chain.elements.append(Element("partition", f"{inst.getName()}/{index}", facts["domain"],
                                      facts["length"]))
        chain.elements[-1].last = facts["last"]
        chain.elements[-1].part_lockups = facts["lockups"]
        chain.inversions += facts["inversions"]
        iterm = inst.findITerm(f"scan_out[{index}]")
        return iterm.getNet() if iterm is not None else None

    def all_chains(self):
        ports = sorted((bterm.getName() for bterm in self.block.getBTerms()
                        if bterm.getName().startswith("scan_in")), key=port_index)
        return [self.trace(port) for port in ports]


def describe(sink):
    if isinstance(sink, odb.dbBTerm):
        return sink.getName()
    return f"{sink.getInst().getName()}/{sink.getMTerm().getName()}"


# Drop the escapes that the database keeps in bus names
def plain(name):
    return name.replace("\\", "")


def last_flop(chain):
    for element in reversed(chain.elements):
        if element.kind == "flop":
            return plain(element.name)
        if element.kind == "partition":
            return element.last
    return "-"


# Write the hand-off description
def write(level, chains, path):
    lines = [f"# {level} scan chains",
             "# Shift with test_mode and scan_en high. Each chain takes one bit a clock, and",
             "# scan_out shows scan_in after length cycles, inverted when inversions is odd.",
             "",
             f"{'chain':>5} {'domain':<14} {'length':>6} {'scan_in':<13} {'scan_out':<13} "
             f"{'lockups':>7} {'inversions':>10} last",
             ]
    for chain in chains:
        domain = "+".join(chain.domains())
        lines.append(f"{chain.index:>5} {domain:<14} {chain.length:>6} {chain.scan_in:<13} "
                     f"{chain.scan_out:<13} {chain.lockup_count():>7} {chain.inversions:>10} "
                     f"{last_flop(chain)}")
    for chain in chains:
        lines += ["", f"chain {chain.index}"]
        for position, element in enumerate(chain.elements):
            lines.append(f"{position:>6} {element.kind} {plain(element.name)}")
    # Written beside and renamed, since make signoff reads the partition's
    # description while the top's build writes it again.
    staged = Path(str(path) + ".part")
    staged.write_text("\n".join(lines) + "\n")
    staged.replace(path)


def main():
    level, db_file, out_file = sys.argv[1:4]
    db = odb.dbDatabase.create()
    odb.read_db(db, db_file)
    block = db.getChip().getBlock()
    part_chains = read_description(Path(db_file).parent.parent / "gpm_part" / "scan_chains.txt") \
        if level == "gpm_top" else {}
    try:
        chains = Tracer(block, part_chains).all_chains()
    except ChainError as error:
        print(f"FAIL scan_chains: {error}")
        sys.exit(1)
    write(level, chains, out_file)
    for chain in chains:
        print(f"scan_chains: chain {chain.index} {'+'.join(chain.domains())}, {chain.length} flops, "
              f"{chain.lockup_count()} lockups, {chain.scan_in} to {chain.scan_out}")
    print(f"scan_chains: wrote {out_file}")


if __name__ == "__main__":
    main()

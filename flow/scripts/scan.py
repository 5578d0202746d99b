# Scan insertion

import re
import sys

import odb

SCAN_FLOP = re.compile(r"^SDFHx([1-4])_ASAP7_75t_(L|R|SL)$")
PLAIN_FLOP = re.compile(r"^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$")
BUFFER = re.compile(r"^(BUF|HB)[0-9]*x")
INVERTER = re.compile(r"^INVx")
CLOCK_GATE = re.compile(r"^ICGx")
TIE = re.compile(r"^TIE(LO|HI)x")
SYNC_FIRST = re.compile(r"^(.*)\.stage1(\\?\[[0-9]+\\?\])?_reg$")
SCANNED_DOMAINS = ("clk", "ring_clk")

# Placement order runs in horizontal strips of 20 rows, alternating direction.
STRIP_UM = 5.4


def fail(message):
    print(f"FAIL scan: {message}")
    sys.exit(1)


def port_index(name):
    match = re.fullmatch(r"[a-z_]+\[([0-9]+)\]", name)
    return int(match.group(1)) if match else 0


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


# Tell whether a net reaches a hardened block through buffers
def reaches_block(net):
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if inst.getMaster().isBlock():
            return True
        output = inst.getFirstOutput()
        if BUFFER.match(inst.getMaster().getName()) and output is not None and output.getNet() is not None:
            if reaches_block(output.getNet()):
                return True
    return False


def single_input(inst):
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    return inputs[0] if len(inputs) == 1 else None


# Find the clock port behind a clock pin
# The trace steps back through buffers, inverters and clock gates.
def clock_source(iterm):
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        bterms = net.getBTerms()
        if bterms:
            return bterms[0].getName()
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        name = inst.getMaster().getName()
        if CLOCK_GATE.match(name):
            net = inst.findITerm("CLK").getNet()
        elif BUFFER.match(name) or INVERTER.match(name):
            net = single_input(inst).getNet()
        else:
            return None
    return None


class Design:
    def __init__(self, db_file):
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, db_file)
        self.block = self.db.getChip().getBlock()
        self.dbu = self.block.getDbUnitsPerMicron()

    def master(self, name):
        master = self.db.findMaster(name)
        if master is None:
            fail(f"no master {name}")
        return master

    def net(self, name):
        net = self.block.findNet(name)
        return net if net is not None else odb.dbNet_create(self.block, name)

    def output_net(self, inst, pin):
        iterm = inst.findITerm(pin)
        if iterm.getNet() is None:
            iterm.connect(odb.dbNet_create(self.block, f"{inst.getName()}_{pin}"))
        return iterm.getNet()

    def port_net(self, name):
        bterm = self.block.findBTerm(name)
        if bterm is None:
            fail(f"no port {name}")
        if bterm.getNet() is None:
            bterm.connect(odb.dbNet_create(self.block, name))
        return bterm.getNet()

    def scan_enable(self):
        net = self.port_net("scan_en")

        # Take the port buffer's output once buffer_ports has run
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        if len(loads) == 1 and BUFFER.match(loads[0].getInst().getMaster().getName()):
            return self.output_net(loads[0].getInst(), "Y")
        return net

    # Sort flops by clock port
    def flops(self, pattern):
        domains = {}
        for inst in self.block.getInsts():
            if pattern.match(inst.getMaster().getName()):
                domains.setdefault(clock_source(inst.findITerm("CLK")), []).append(inst)
        return domains


# Replace plain flops with scan flops
# Each SI is looped to its own QN until the chains are stitched after global placement.
def swap(design):
    domains = design.flops(PLAIN_FLOP)
    scan_enable = design.scan_enable()
    swapped = 0
    for domain, flops in sorted(domains.items(), key=lambda item: str(item[0])):
        if domain not in SCANNED_DOMAINS:
            print(f"scan: {len(flops)} flops on {domain} stay out of the chains")
            continue
        for old in flops:
            drive, vt = PLAIN_FLOP.match(old.getMaster().getName()).groups()
            name = old.getName()
            nets = {pin: old.findITerm(pin).getNet() for pin in ("CLK", "D", "QN")}
            old.rename(f"{name}_plain")
            new = odb.dbInst_create(design.block, design.master(f"SDFHx{drive}_ASAP7_75t_{vt}"), name)
            for pin, net in nets.items():
                if net is not None:
                    new.findITerm(pin).connect(net)
            new.findITerm("SE").connect(scan_enable)
            new.findITerm("SI").connect(design.output_net(new, "QN"))
            odb.dbInst_destroy(old)
            swapped += 1
        print(f"scan: {len(flops)} flops on {domain} swapped")
    if swapped == 0:
        fail("no flop to swap")


# Split a placement-ordered list into balanced chains
# A synchronizer's two stages stay together, so that no chain ends on a first stage.
def cut(units, count):
    total = sum(len(unit) for unit in units)
    chains = [[]]
    done = 0
    for unit in units:
        boundary = round(total * len(chains) / count)
        if chains[-1] and len(chains) < count and done + len(unit) / 2 > boundary:
            chains.append([])
        chains[-1].extend(unit)
        done += len(unit)
    if len(chains) != count:
        fail(f"{total} flops gave {len(chains)} chains, expected {count}")
    return chains


class Stitcher:
    def __init__(self, design, level):
        self.design = design
        self.level = level
        self.block = design.block
        self.lockups = 0
        self.supplies = {net.getSigType(): net for net in self.block.getNets()
                         if net.getSigType() in ("POWER", "GROUND")}
        if len(self.supplies) != 2:
            fail(f"supply nets {sorted(self.supplies)}, expected one POWER and one GROUND")

    def location(self, inst):
        x, y = inst.getLocation()
        return x / self.design.dbu, y / self.design.dbu

    # Order flops in alternating strips
    def serpentine(self, flops):
        def key(inst):
            x, y = self.location(inst)
            strip = int(y // STRIP_UM)
            return (strip, x if strip % 2 == 0 else -x)
        return sorted(flops, key=key)

    # Find the second stage by what the first one drives, since synthesis names it after the output
    def second_stage(self, first, names):
        found = []
        nets = [first.findITerm("QN").getNet()]
        while nets:
            net = nets.pop()
            if net is None:
                continue
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster().getName()
                if BUFFER.match(master) or INVERTER.match(master):
                    nets.append(inst.getFirstOutput().getNet())
                elif iterm.getMTerm().getName() == "D" and inst.getName() in names:
                    found.append(inst)
        if len(found) != 1:
            fail(f"{first.getName()} drives {len(found)} flops of its domain, not one second stage")
        return found[0]

    def units(self, flops):
        names = {inst.getName(): inst for inst in flops}
        seconds = set()
        pairs = {}
        for name, inst in names.items():
            if SYNC_FIRST.match(name):
                partner = self.second_stage(inst, names)
                pairs[name] = partner
                seconds.add(partner.getName())
        units = []
        for inst in self.serpentine(flops):
            name = inst.getName()
            if name in seconds:
                continue
            units.append([inst, pairs[name]] if name in pairs else [inst])
        return units

    # Find the net that the chain head reads
    def head_net(self, port):
        net = self.design.port_net(port)
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        if len(loads) == 1 and BUFFER.match(loads[0].getInst().getMaster().getName()):
            return self.design.output_net(loads[0].getInst(), "Y")
        if loads:
            fail(f"{port} already drives {loads[0].getInst().getName()}")
        return net

    # Drive a scan output from the chain end in place of its tie cell
    def drive_port(self, port, net):
        target = self.design.port_net(port)
        load = None
        for _ in range(8):
            source = driver(target)
            if source is None:
                fail(f"{port} has no driver")
            inst = source.getInst()
            name = inst.getMaster().getName()
            if TIE.match(name):
                break
            if not BUFFER.match(name):
                fail(f"{port} is driven by {inst.getName()} ({name}), not by a tie")
            load = single_input(inst)
            target = load.getNet()
        else:
            fail(f"{port} has no tie within 8 buffers")
        if load is None:
            tie_net = target
            load = odb.dbInst_create(self.block, self.design.master("BUFx2_ASAP7_75t_L"),
                                     f"scan_out_buffer_{port_index(port)}")
            load.setLocation(*inst.getLocation())
            load.setPlacementStatus("PLACED")
            load.findITerm("Y").connect(tie_net)
            load = load.findITerm("A")
        tie_net = load.getNet()
        load.disconnect()
        load.connect(net)
        if not any(iterm.isInputSignal() for iterm in tie_net.getITerms()):
            odb.dbInst_destroy(driver(tie_net).getInst())
            odb.dbNet_destroy(tie_net)

    # Insert a lockup latch clocked like the flop that launches into it
    def lockup(self, launch, name):
        vt = SCAN_FLOP.match(launch.getMaster().getName()).group(2)
        latch = odb.dbInst_create(self.block, self.design.master(f"DLLx1_ASAP7_75t_{vt}"), name)
        latch.setLocation(*launch.getLocation())
        latch.setPlacementStatus("PLACED")
        latch.findITerm("CLK").connect(launch.findITerm("CLK").getNet())
        latch.findITerm("D").connect(self.design.output_net(launch, "QN"))
        output = self.design.output_net(latch, "Q")

        # Connect the supplies
        for iterm in latch.getITerms():
            if iterm.getSigType() in self.supplies:
                iterm.connect(self.supplies[iterm.getSigType()])
        self.lockups += 1
        return output

    def connect(self, chain, index, in_port, out_port, end_lockup):
        net = self.head_net(in_port)
        previous = None
        for flop in chain:
            if previous is not None:
                if self.domains[previous.getName()] != self.domains[flop.getName()]:
                    net = self.lockup(previous, f"scan_lockup_{index}_domain")
                else:
                    net = self.design.output_net(previous, "QN")
            si = flop.findITerm("SI")
            si.disconnect()
            si.connect(net)
            previous = flop
        if end_lockup:
            net = self.lockup(previous, f"scan_lockup_{index}_end")
        else:
            net = self.design.output_net(previous, "QN")
        self.drive_port(out_port, net)

    def run(self):
        by_domain = self.design.flops(SCAN_FLOP)
        unknown = [domain for domain in by_domain if domain not in SCANNED_DOMAINS]
        if unknown:
            fail(f"scan flops on {unknown}")
        self.domains = {inst.getName(): domain for domain, flops in by_domain.items() for inst in flops}

        # Find the chain ports of this level
        # Ports that already reach a hardened block carry its chains straight through.
        ports = []
        for bterm in self.block.getBTerms():
            if not bterm.getName().startswith("scan_in"):
                continue
            if bterm.getNet() is None or not reaches_block(bterm.getNet()):
                ports.append(port_index(bterm.getName()))
        ports.sort()
        if not ports:
            fail("no free scan_in port")

        # Take ring_clk flops first, so that a chain changes domain at most once
        units = []
        for domain in ("ring_clk", "clk"):
            units += self.units(by_domain.get(domain, []))
        chains = cut(units, len(ports))

        # Retime every partition chain on its way out
        partition = self.level == "gpm_part"
        for index, chain in zip(ports, chains):
            self.connect(chain, index, f"scan_in[{index}]", f"scan_out[{index}]", partition)
            print(f"scan: chain {index} holds {len(chain)} flops from "
                  f"{chain[0].getName()} to {chain[-1].getName()}")
        print(f"scan: {len(chains)} chains, {sum(len(chain) for chain in chains)} flops, "
              f"{self.lockups} lockup latches")


def main():
    step, level, db_in, db_out = sys.argv[1:5]
    design = Design(db_in)
    if step == "swap":
        swap(design)
    elif step == "stitch":
        Stitcher(design, level).run()
    else:
        fail(f"unknown step {step}")
    odb.write_db(design.db, db_out)


if __name__ == "__main__":
    main()

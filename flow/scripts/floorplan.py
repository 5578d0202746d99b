# Macro and pin placement

import fnmatch
import re
import sys

import odb

sys.path.insert(0, "flow/scripts")
from flow_settings import Settings


def fail(message):
    print(f"FAIL floorplan: {message}")
    sys.exit(1)


class Floorplan:
    def __init__(self, level, db_file):
        self.settings = Settings(level)
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, db_file)
        self.block = self.db.getChip().getBlock()
        self.tech = self.db.getTech()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.core = self.block.getCoreArea()
        self.die = self.block.getDieArea()

    def to_dbu(self, microns):
        return int(round(microns * self.dbu))

    def to_um(self, dbu):
        return dbu / self.dbu

    # Find macros by master and index
    def macros(self, master_setting, pattern_setting):
        master = self.settings.text(master_setting)
        pattern = re.compile(self.settings.text(pattern_setting))
        found = {}
        for inst in self.block.getInsts():
            if inst.getMaster().getName() != master:
                continue
            match = pattern.search(inst.getName())
            if not match:
                fail(f"{inst.getName()} does not match {pattern.pattern}")
            index = int(match.group(1))
            if index in found:
                fail(f"{inst.getName()} and {found[index].getName()} share index {index}")
            found[index] = inst
        return found

    def pick(self, found, indices, label):
        missing = [index for index in indices if index not in found]
        if missing:
            fail(f"no {label} with index {missing}, found {sorted(found)}")
        return [found[index] for index in indices]

    def place(self, inst, x, y, orient):
        inst.setOrient(orient)
        inst.setLocation(x, y)
        inst.setPlacementStatus("FIRM")
        print(f"floorplan: {inst.getName()} at ({self.to_um(x):.3f}, {self.to_um(y):.3f}) {orient}")

    # Collect ports by pattern
    def ports(self, patterns, taken):
        names = []
        for pattern in patterns:
            matched = [bterm.getName() for bterm in self.block.getBTerms()
                       if fnmatch.fnmatchcase(bterm.getName(), pattern)
                       and bterm.getSigType() not in ("POWER", "GROUND")
                       and bterm.getName() not in taken]
            if not matched:
                fail(f"pin pattern {pattern} matches no port")
            matched.sort(key=bit_order)
            names.extend(matched)
            taken.update(matched)
        return names

    # Spread pins over an edge stretch
    def place_pins(self, names, edge, start, end, layer_names):
        layers = [self.tech.findLayer(name) for name in layer_names]
        vertical = edge in ("north", "south")
        usable = []
        for layer in layers:
            grid = self.block.findTrackGrid(layer)
            if grid is None:
                fail(f"no tracks on {layer.getName()}")
            tracks = grid.getGridX() if vertical else grid.getGridY()
            usable.append([track for track in tracks if start <= track <= end])

        # Use the second layer only when the first would put pins on neighbouring tracks.
        count = len(names)
        layer_count = 1 if len(usable[0]) >= 2 * count else len(layers)
        length = self.to_dbu(self.settings.number("pin_length"))
        for layer_index in range(layer_count):
            group = names[layer_index::layer_count]
            tracks = usable[layer_index]
            if len(group) > len(tracks):
                fail(f"{len(group)} pins on {edge} {layers[layer_index].getName()} "
                     f"but only {len(tracks)} tracks from {self.to_um(start):.1f} to {self.to_um(end):.1f}")
            step = len(tracks) / len(group) if group else 1
            half = layers[layer_index].getWidth() // 2
            for order, name in enumerate(group):
                track = tracks[int((order + 0.5) * step)]
                bterm = self.block.findBTerm(name)
                for old in bterm.getBPins():
                    odb.dbBPin.destroy(old)
                pin = odb.dbBPin.create(bterm)
                if edge == "south":
                    box = (track - half, self.die.yMin(), track + half, self.die.yMin() + length)
                elif edge == "north":
                    box = (track - half, self.die.yMax() - length, track + half, self.die.yMax())
                elif edge == "west":
                    box = (self.die.xMin(), track - half, self.die.xMin() + length, track + half)
                else:
                    box = (self.die.xMax() - length, track - half, self.die.xMax(), track + half)
                odb.dbBox.create(pin, layers[layer_index], *box)
                pin.setPlacementStatus("FIRM")
        print(f"floorplan: {count} pins on the {edge} edge from "
              f"{self.to_um(start):.1f} to {self.to_um(end):.1f} um on {' '.join(layer_names[:layer_count])}")

    # Offsets of a master's signal pins on a horizontal layer, from its origin
    def pin_offsets(self, master, layer_name):
        offsets = set()
        for mterm in master.getMTerms():
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            for mpin in mterm.getMPins():
                for box in mpin.getGeometry():
                    if box.getTechLayer().getName() == layer_name:
                        offsets.add((box.yMin() + box.yMax()) // 2)
        return offsets

    # Highest macro origin at or below y_max that stands on a row edge and puts
    # the master's signal pins on the tracks of their horizontal layer, so that
    # the router reaches every pin on a track.
    def on_pin_tracks(self, master, y_max, layer_name):
        grid = self.block.findTrackGrid(self.tech.findLayer(layer_name))
        origin, _, pitch = grid.getGridPatternY(0)
        offsets = self.pin_offsets(master, layer_name)
        if not offsets:
            fail(f"{master.getName()} has no signal pins on {layer_name}")
        phases = {offset % pitch for offset in offsets}
        if len(phases) != 1:
            fail(f"{master.getName()} pins on {layer_name} lie on {len(phases)} track phases")
        phase = phases.pop()
        row_height = self.block.getRows()[0].getSite().getHeight()
        y = self.core.yMin() + ((y_max - self.core.yMin()) // row_height) * row_height
        for _ in range(pitch):
            if (y + phase - origin) % pitch == 0:
                return y
            y -= row_height
        fail(f"no row edge puts {master.getName()} pins on {layer_name} tracks")

    # Refuse illegal macro placements
    def check_macros(self):
        grid = self.tech.getManufacturingGrid() if self.tech.hasManufacturingGrid() else 1
        boxes = []
        for inst in self.block.getInsts():
            if not inst.getMaster().isBlock():
                continue
            box = inst.getBBox()
            name = inst.getName()
            if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "PLACED"):
                fail(f"{name} is not placed")
            if box.xMin() % grid or box.yMin() % grid:
                fail(f"{name} is off the manufacturing grid")
            if (box.xMin() < self.core.xMin() or box.yMin() < self.core.yMin()
                    or box.xMax() > self.core.xMax() or box.yMax() > self.core.yMax()):
                fail(f"{name} lies outside the core")
            for other_name, other in boxes:
                if (box.xMin() < other.xMax() and other.xMin() < box.xMax()
                        and box.yMin() < other.yMax() and other.yMin() < box.yMax()):
                    fail(f"{name} overlaps {other_name}")
            boxes.append((name, box))
        print(f"floorplan: {len(boxes)} macros legal")


def bit_order(name):
    match = re.fullmatch(r"(.*)\[([0-9]+)\]", name)
    if not match:
        return (name, 0)
    return (match.group(1), int(match.group(2)))


# Keep the three fields of a sample side by side, since they meet in its abs differences.
def sample_order(name):
    bit = bit_order(name)[1]
    field, rest = divmod(bit, 160)
    sample, position = divmod(rest, 10)
    return (sample, field, position)


def plan_partition(plan):
    settings = plan.settings
    found = plan.macros("macro_master", "macro_index_pattern")
    line = plan.pick(found, settings.integers("line_macros"), "line macro")
    prefix = plan.pick(found, settings.integers("prefix_macros"), "prefix macro")
    if len(found) != len(line) + len(prefix):
        fail(f"{len(found)} macros, expected {len(line) + len(prefix)}")

    # Stand macros in four columns
    # Each logic column lies between two macro columns whose pins face it.
    master = line[0].getMaster()
    width = master.getWidth()
    height = master.getHeight()
    core = plan.core
    logic_width = (core.dx() - 4 * width) // 2
    if plan.to_um(logic_width) < settings.number("min_logic_column"):
        fail(f"logic columns {plan.to_um(logic_width):.1f} um wide")
    column_x = [core.xMin(),
                core.xMin() + width + logic_width,
                core.xMin() + 2 * width + logic_width,
                core.xMax() - width]
    column_orient = ["MY", "R0", "MY", "R0"]
    upper_y = plan.on_pin_tracks(master, core.yMax() - height, settings.text("macro_pin_layer"))
    lower_y = plan.on_pin_tracks(master, upper_y - height, settings.text("macro_pin_layer"))
    stacks = [line[0:2], line[2:4], prefix[0:2], prefix[2:4]]
    for column, stack in enumerate(stacks):
        plan.place(stack[0], column_x[column], upper_y, column_orient[column])
        plan.place(stack[1], column_x[column], lower_y, column_orient[column])
    plan.check_macros()
    print(f"floorplan: logic columns {plan.to_um(logic_width):.2f} um, "
          f"south strip {plan.to_um(lower_y - core.yMin()):.2f} um")

    # Place pins on the south edge
    halo = plan.to_dbu(settings.number("macro_halo"))
    layers = settings.words("pin_layers")
    edge = settings.text("pin_edge")
    taken = set()
    line_pins = plan.ports(settings.words("pins_line_column"), taken)
    prefix_pins = plan.ports(settings.words("pins_prefix_column"), taken)
    middle_pins = plan.ports(settings.words("pins_middle"), taken)
    data_pins = sorted(plan.ports(["bc_data*"], taken), key=sample_order)
    split = 30 * int(settings.number("bc_data_split"))
    line_pins = line_pins + data_pins[:split]
    prefix_pins = data_pins[split:] + prefix_pins
    left_over = [bterm.getName() for bterm in plan.block.getBTerms()
                 if bterm.getName() not in taken and bterm.getSigType() not in ("POWER", "GROUND")]
    if left_over:
        fail(f"ports without a pin place: {' '.join(left_over[:10])}")

    plan.place_pins(line_pins, edge, column_x[0] + width + halo, column_x[1] - halo, layers)
    plan.place_pins(prefix_pins, edge, column_x[2] + width + halo, column_x[3] - halo, layers)
    middle = (column_x[1] + column_x[2] + width) // 2
    reach = (width * 3) // 4
    plan.place_pins(middle_pins, edge, middle - reach, middle + reach, layers)


def snap_down(value, step):
    return (value // step) * step


def plan_top(plan):
    settings = plan.settings
    core = plan.core

    # Place partitions about the spine
    # The lower row is mirrored so that its pins face the spine.
    found = plan.macros("partition_master", "partition_index_pattern")
    upper = plan.pick(found, settings.integers("upper_partitions"), "upper partition")
    lower = plan.pick(found, settings.integers("lower_partitions"), "lower partition")
    master = upper[0].getMaster()
    width = master.getWidth()
    height = master.getHeight()
    step = plan.to_dbu(settings.number("partition_step"))
    row_height = plan.block.getRows()[0].getSite().getHeight()
    channel = plan.to_dbu(settings.number("partition_channel"))
    east_x = snap_down(core.xMax() - width, step)
    west_x = snap_down(east_x - channel - width, step)
    north_strip = plan.to_dbu(settings.number("north_strip"))
    upper_y = core.yMin() + snap_down(core.yMax() - north_strip - height - core.yMin(), row_height)
    lower_y = core.yMin()
    for inst, x in zip(upper, (west_x, east_x)):
        plan.place(inst, x, upper_y, "R0")
    for inst, x in zip(lower, (west_x, east_x)):
        plan.place(inst, x, lower_y, "MX")
    spine_low = lower_y + height
    spine_high = upper_y
    print(f"floorplan: spine {plan.to_um(spine_high - spine_low):.2f} um high, "
          f"partition channel {plan.to_um(east_x - west_x - width):.2f} um, "
          f"store region {plan.to_um(west_x - core.xMin()):.2f} um wide")

    # Stack the store in four columns
    regfiles = plan.macros("regfile_master", "regfile_index_pattern")
    per_column = len(regfiles) // int(settings.number("regfile_columns"))
    order = sorted(regfiles)
    if len(order) != 16:
        fail(f"{len(order)} store macros, expected 16")
    regfile = regfiles[order[0]].getMaster()
    regfile_width = regfile.getWidth()
    regfile_height = regfile.getHeight()
    logic = plan.to_dbu(settings.number("regfile_channel"))
    column_x = [core.xMin(),
                core.xMin() + regfile_width + logic,
                core.xMin() + 2 * regfile_width + logic,
                core.xMin() + 3 * regfile_width + 2 * logic]
    column_orient = ["MY", "R0", "MY", "R0"]
    halo = plan.to_dbu(settings.number("macro_halo"))
    if column_x[3] + regfile_width + halo > west_x:
        fail("store columns run into the partitions")
    middle_y = (spine_low + spine_high) // 2
    stack_low = plan.on_pin_tracks(regfile, middle_y - per_column * regfile_height // 2,
                                   settings.text("macro_pin_layer"))
    if regfile_height % plan.block.findTrackGrid(plan.tech.findLayer(settings.text("macro_pin_layer"))).getGridPatternY(0)[2]:
        fail("stacked regfiles would leave the pin tracks")
    for position, index in enumerate(order):
        column, level = divmod(position, per_column)
        plan.place(regfiles[index], column_x[column], stack_low + level * regfile_height,
                   column_orient[column])
    plan.check_macros()

    # Place pins on three edges
    taken = set()
    west = plan.ports(settings.words("pins_west"), taken)
    east = plan.ports(settings.words("pins_east"), taken)
    north = plan.ports(settings.words("pins_north"), taken)
    left_over = [bterm.getName() for bterm in plan.block.getBTerms()
                 if bterm.getName() not in taken and bterm.getSigType() not in ("POWER", "GROUND")]
    if left_over:
        fail(f"ports without a pin place: {' '.join(left_over[:10])}")
    stack_high = stack_low + per_column * regfile_height
    plan.place_pins(west, "west", stack_low, stack_high, settings.words("pin_layers_west"))
    plan.place_pins(east, "east", spine_low + halo, spine_high - halo, settings.words("pin_layers_east"))
    plan.place_pins(north, "north", core.xMin(), core.xMax(), settings.words("pin_layers_north"))


def main():
    level, db_file, def_file = sys.argv[1:4]
    plan = Floorplan(level, db_file)
    if level == "gpm_part":
        plan_partition(plan)
    else:
        plan_top(plan)
    odb.write_def(plan.block, def_file)


if __name__ == "__main__":
    main()

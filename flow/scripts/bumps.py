# Power bump feed points

import sys

import odb

sys.path.insert(0, "flow/scripts")
from flow_settings import Settings

POINTS_PER_STRAP = 4


def fail(message):
    print(f"FAIL bumps: {message}")
    sys.exit(1)


# Find a net's vertical straps
def straps(block, net_name, layer_name):
    net = block.findNet(net_name)
    if net is None:
        fail(f"no net {net_name}")
    found = []
    for swire in net.getSWires():
        for wire in swire.getWires():
            if wire.isVia() or wire.getTechLayer().getName() != layer_name:
                continue
            if wire.getDY() > wire.getDX():
                found.append(((wire.xMin() + wire.xMax()) // 2, wire.yMin(), wire.yMax()))
    if not found:
        fail(f"no {layer_name} straps on {net_name}")
    return sorted(found)


def main():
    level, db_file, out_file = sys.argv[1:4]
    settings = Settings(level)
    db = odb.dbDatabase.create()
    odb.read_db(db, db_file)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    layer = settings.text("supply_top_layer")
    pitch = int(settings.number("bump_pitch") * dbu)
    size = int(settings.number("bump_size") * dbu)

    # Each rail gets its own 50 um grid, the ground grid shifted by half a pitch both ways.
    sources = {}
    for net, shift in (("VDD", 0), ("VSS", pitch // 2)):
        net_straps = straps(block, net, layer)
        points = []
        bumps = 0
        y = die.yMin() + pitch // 4 + shift
        while y + size // 2 <= die.yMax():
            x = die.xMin() + pitch // 4 + shift
            while x + size // 2 <= die.xMax():

                # Centre the pad on the nearest strap of its own net
                centre = min(net_straps, key=lambda strap: abs(strap[0] - x))[0]
                low, high = centre - size // 2, centre + size // 2
                for strap_x, strap_low, strap_high in net_straps:
                    if not low <= strap_x <= high:
                        continue
                    for k in range(POINTS_PER_STRAP):
                        point_y = y - size // 2 + (2 * k + 1) * size // (2 * POINTS_PER_STRAP)
                        if strap_low <= point_y <= strap_high:
                            points.append((strap_x / dbu, point_y / dbu))
                bumps += 1
                x += pitch
            y += pitch
        sources[net] = points
        print(f"bumps: {bumps} {net} bumps, {len(points)} feed points on {layer}")

    with open(out_file, "w") as out:
        out.write(f"# Power bumps of {level} as feed points on the {layer} straps\n")
        out.write(f"# {settings.number('bump_size'):g} um pads at {settings.number('bump_pitch'):g} um "
                  f"per rail, written by flow/scripts/bumps.py\n")
        out.write("[power.sources]\n")
        for net, points in sources.items():
            out.write(f"{net} = [\n")
            for x, y in points:
                out.write(f'  ["{layer}", {x:.3f}, {y:.3f}],\n')
            out.write("]\n")
    print(f"bumps: wrote {out_file}")


if __name__ == "__main__":
    main()

import os
import re
import sys
import tomllib

import odb

# The outline is sized from the synthesized netlist and its scan twins. Taps and port buffers add
# about half a point by global placement, and the floorplan's timing repair added up to 1.6 more
# on a netlist that missed timing by 330 ps, so 2.5 points still catch an outline that was not
# derived from this netlist.
UTILIZATION_TOLERANCE = 0.025
ORIENTATIONS = {"R180": "S", "MX": "FS"}
CHAINS = 16
BUS_CHAIN = 15

failures = []


def fail(message):
    failures.append(message)
    print(f"check_floorplan: FAIL {message}")


def settings():
    values = {}
    for line in os.environ.get("CHE_CONFIG", "").splitlines():
        if ":" in line:
            key, value = line.split(":", 1)
            values[key.strip()] = value.strip()
    for key in ("MAX_ROUTING_LAYER", "CHE_UTILIZATION", "CHE_MACRO_CHANNEL", "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"):
        if not values.get(key):
            sys.exit(f"check_floorplan: flow setting {key} not given")
    return values


def pin_order(path):
    edges = {}
    for line in open(path):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        edge, items = words[0], words[1:]
        for item in items:
            match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", item)
            if match:
                bus, first, last = match.group(1), int(match.group(2)), int(match.group(3))
                step = 1 if last >= first else -1
                edges.setdefault(edge, []).extend(f"{bus}[{bit}]" for bit in range(first, last + step, step))
            else:
                edges.setdefault(edge, []).append(item)
    return edges


def area(box, dbu):
    return (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / dbu / dbu


def overlaps(first, second):
    return (first.xMin() < second.xMax() and second.xMin() < first.xMax()
            and first.yMin() < second.yMax() and second.yMin() < first.yMax())


def contains(box, x, y):
    return box.xMin() < x < box.xMax() and box.yMin() < y < box.yMax()


def check_outline(block, dbu, target):
    die = block.getDieArea()
    core = block.getCoreArea()
    width = (die.xMax() - die.xMin()) / dbu
    height = (die.yMax() - die.yMin()) / dbu
    if abs(width - 2 * height) > 0.54:
        fail(f"die is {width:.2f} x {height:.2f} um, not 2:1")

    cells = 0.0
    macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        size = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macros += size
        elif not master.isFiller():
            cells += size
    utilization = (cells + macros) / area(core, dbu)
    print(f"check_floorplan: die {width:.2f} x {height:.2f} um, cells {cells:.1f} um2, "
          f"macros {macros:.1f} um2, utilization {100 * utilization:.1f}%")
    if abs(utilization - target) > UTILIZATION_TOLERANCE:
        fail(f"utilization {100 * utilization:.1f}% is off the target of {100 * target:.0f}%")


def check_macros(block, dbu, channel):
    core = block.getCoreArea()
    macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()),
                    key=lambda inst: inst.getBBox().xMin())
    if len(macros) != 10:
        fail(f"{len(macros)} macros, 10 expected")
    for index, inst in enumerate(macros):
        box = inst.getBBox()
        orient = inst.getOrient()
        expected = "R180" if index % 2 == 0 else "MX"
        if orient != expected:
            fail(f"macro {inst.getName()} is {ORIENTATIONS.get(orient, orient)}, "
                 f"{ORIENTATIONS[expected]} expected at place {index} of the row")
        if box.yMin() != core.yMin():
            fail(f"macro {inst.getName()} is not flush with the core's south edge")
        if index:
            gap = (box.xMin() - macros[index - 1].getBBox().xMax()) / dbu
            if index % 2 and not 0 < gap <= channel:
                fail(f"channel of {gap:.3f} um west of {inst.getName()}, at most {channel} um allowed")
            if index % 2 == 0 and gap != 0:
                fail(f"{gap:.3f} um between the pairs west of {inst.getName()}, abutted expected")
    return macros


def check_keepouts(block, dbu, macros, halo_x, halo_y):
    channels = []
    for index in range(0, len(macros) - 1, 2):
        west = macros[index].getBBox()
        east = macros[index + 1].getBBox()
        channels.append(odb.Rect(west.xMax(), west.yMin(), east.xMin(), west.yMax()))
    # The blockages leave the end cells of the channel rows free.
    inset = round((halo_x + 0.6) * dbu)
    interiors = [odb.Rect(box.xMin() + inset, box.yMin(), box.xMax() - inset, box.yMax()) for box in channels]
    blocked = [blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft()]
    bare = [box for box in interiors if not any(
        cover.xMin() <= box.xMin() and cover.xMax() >= box.xMax()
        and cover.yMin() <= box.yMin() and cover.yMax() >= box.yMax() for cover in blocked)]
    if bare:
        fail(f"{len(bare)} macro channels have no placement blockage")

    for macro in macros:
        box = macro.getBBox()
        halo = odb.Rect(box.xMin() - round(halo_x * dbu), box.yMin() - round(halo_y * dbu),
                        box.xMax() + round(halo_x * dbu), box.yMax() + round(halo_y * dbu))
        for row in block.getRows():
            if overlaps(row.getBBox(), halo):
                fail(f"row {row.getName()} enters the halo of {macro.getName()}")
                break

    # Global placement leaves cells overlapping until they are legalized, which moves them out of
    # the blockages, so these counts are figures for the run record.
    inside = 0
    crowded = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or inst.isFixed() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        x = (box.xMin() + box.xMax()) // 2
        y = (box.yMin() + box.yMax()) // 2
        if any(contains(macro.getBBox(), x, y) for macro in macros):
            inside += 1
        elif any(contains(channel, x, y) for channel in channels):
            crowded += 1
    print(f"check_floorplan: {inside} movable cells have their centre on a macro, {crowded} lie in the "
          f"macro channels")


def check_pins(block, dbu, order):
    die = block.getDieArea()
    sides = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        box = bterm.getBBox()
        placed = {
            "north": box.yMax() == die.yMax(),
            "south": box.yMin() == die.yMin(),
            "west": box.xMin() == die.xMin(),
            "east": box.xMax() == die.xMax(),
        }
        sides[name] = [edge for edge, here in placed.items() if here]
    for edge, names in order.items():
        along = []
        for name in names:
            if name not in sides:
                fail(f"pin {name} of the pin order is not a port")
                continue
            if sides[name] != [edge]:
                fail(f"pin {name} is on {sides[name] or 'no edge'}, {edge} expected")
            box = block.findBTerm(name).getBBox()
            along.append(box.xMin() if edge in ("north", "south") else box.yMin())
        if along != sorted(along):
            fail(f"pins on the {edge} edge are out of the listed order")
    missing = set(sides) - {name for names in order.values() for name in names}
    for name in sorted(missing):
        fail(f"port {name} is not in the pin order")


def next_scan_input(net):
    # Repair may have put buffers or inverters between one flop and the next, so the search
    # passes through single-input cells.
    frontier = [net]
    seen = {net.getId()}
    for _ in range(6):
        following = []
        for current in frontier:
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                if iterm.getMTerm().getName() == "SI":
                    return iterm.getInst()
                inst = iterm.getInst()
                inputs = [term for term in inst.getITerms() if term.isInputSignal() and term.getNet()]
                outputs = [term for term in inst.getITerms() if term.isOutputSignal() and term.getNet()]
                if len(inputs) == 1 and len(outputs) == 1 and not inst.getMaster().isSequential():
                    output = outputs[0].getNet()
                    if output.getId() not in seen:
                        seen.add(output.getId())
                        following.append(output)
        frontier = following
    return None


def chain_from(block, name):
    port = block.findBTerm(name)
    net = port.getNet() if port else None
    chain = []
    visited = set()
    while net:
        flop = next_scan_input(net)
        if flop is None or flop.getId() in visited:
            break
        visited.add(flop.getId())
        chain.append(flop)
        net = flop.findITerm("QN").getNet()
    return chain


def clock_port(inst):
    # The clock port behind a flop, through buffers, inverters and clock gates.
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        driver = drivers[0].getInst()
        if driver.getMaster().getName().startswith("ICG"):
            net = driver.findITerm("CLK").getNet()
            continue
        inputs = [iterm for iterm in driver.getITerms() if iterm.isInputSignal() and iterm.getNet()]
        if len(inputs) != 1:
            return None
        net = inputs[0].getNet()
    return None


def check_chains(block):
    flops = [inst for inst in block.getInsts() if re.match(r"SDF[HL]x", inst.getMaster().getName())]
    plain = [inst for inst in block.getInsts() if re.match(r"DFF", inst.getMaster().getName())]
    if plain:
        fail(f"{len(plain)} flops were not swapped to scan flops")
    looped = sum(1 for inst in flops if inst.findITerm("SI").getNet()
                 and inst.findITerm("SI").getNet() == inst.findITerm("QN").getNet())
    chains = [chain_from(block, f"scan_in[{index}]") for index in range(CHAINS)]
    lengths = [len(chain) for chain in chains]
    print(f"check_floorplan: {len(flops)} scan flops, chain lengths {lengths}")
    if looped == len(flops):
        print("check_floorplan: chains are not stitched yet")
        return
    if looped:
        fail(f"{looped} scan flops are on no chain")
    if sum(lengths) != len(flops):
        fail(f"chains hold {sum(lengths)} of {len(flops)} scan flops")
    for index, length in enumerate(lengths):
        if not length:
            fail(f"chain {index} is empty")

    # Chains 0 to 14 share the clk_core flops within 10%. Chain 15 holds every hclk flop, however
    # few they are, because a chain never changes clock.
    core = lengths[:BUS_CHAIN]
    if min(core) and (max(core) - min(core)) > 0.10 * max(core):
        fail(f"chains 0 to {BUS_CHAIN - 1} are {min(core)} to {max(core)} flops, more than 10% apart")
    clocks = {inst.getId(): clock_port(inst) for inst in flops}
    unclocked = sum(1 for clock in clocks.values() if clock is None)
    if unclocked:
        fail(f"{unclocked} scan flops have no clock port behind them")
    for index, chain in enumerate(chains):
        expected = "hclk" if index == BUS_CHAIN else "clk_core"
        strays = sum(1 for inst in chain if clocks[inst.getId()] != expected)
        if strays:
            fail(f"chain {index} holds {strays} flops that are not on {expected}")
    bus_flops = sum(1 for clock in clocks.values() if clock == "hclk")
    if len(chains[BUS_CHAIN]) != bus_flops:
        fail(f"chain {BUS_CHAIN} holds {len(chains[BUS_CHAIN])} of the {bus_flops} hclk flops")


def check_layers(block, tech, top_signal, top_supply, flow_top):
    if flow_top != top_signal:
        fail(f"the flow routes signals up to {flow_top}, the specification's top is {top_signal}")
    supply_layers = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            if net.getWire():
                fail(f"signal net {net.getName()} is routed before the flow's routing stage")
            continue
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.isVia():
                    via = shape.getTechVia() or shape.getBlockVia()
                    layers = [via.getTopLayer(), via.getBottomLayer()]
                else:
                    layers = [shape.getTechLayer()]
                supply_layers.update(layer.getRoutingLevel() for layer in layers if layer)
    top = tech.findLayer(top_supply).getRoutingLevel()
    if not supply_layers or max(supply_layers) != top:
        fail(f"supply straps end on level {max(supply_layers, default=0)}, {top_supply} expected")
    for bterm in block.getBTerms():
        if bterm.getSigType() not in ("POWER", "GROUND"):
            levels = {box.getTechLayer().getRoutingLevel() for pin in bterm.getBPins() for box in pin.getBoxes()}
            if max(levels, default=0) > tech.findLayer(top_signal).getRoutingLevel():
                fail(f"signal pin {bterm.getName()} is above {top_signal}")
            continue
        levels = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
        if levels != {top_supply}:
            fail(f"supply pin {bterm.getName()} is on {sorted(levels)}, {top_supply} expected")


def check_sources(block, dbu, sources):
    if not sources:
        fail("signoff/che.toml gives no power sources")
    for net_name, points in sources.items():
        net = block.findNet(net_name)
        straps = []
        if net:
            for swire in net.getSWires():
                straps += [shape for shape in swire.getWires()
                           if not shape.isVia() and shape.getTechLayer().getName() == "M9"]
        for layer, x, y in points:
            x, y = round(x * dbu), round(y * dbu)
            if layer != "M9" or not any(strap.xMin() <= x <= strap.xMax() and strap.yMin() <= y <= strap.yMax()
                                        for strap in straps):
                fail(f"power source {net_name} {layer} ({x / dbu}, {y / dbu}) is not on an M9 strap of its net")


def main():
    config = settings()
    limits = tomllib.load(open(os.environ.get("CHE_LIMITS", "signoff/che.limits.toml"), "rb"))
    routing = limits["routing"]

    database = odb.dbDatabase.create()
    odb.read_db(database, os.environ["CHE_ODB"])
    block = database.getChip().getBlock()
    tech = database.getTech()
    dbu = block.getDbUnitsPerMicron()

    check_outline(block, dbu, float(config["CHE_UTILIZATION"]))
    macros = check_macros(block, dbu, float(config["CHE_MACRO_CHANNEL"]))
    check_keepouts(block, dbu, macros, float(config["MACRO_ROWS_HALO_X"]), float(config["MACRO_ROWS_HALO_Y"]))
    check_pins(block, dbu, pin_order(os.environ.get("CHE_PIN_ORDER", "flow/che.pins")))
    check_chains(block)
    check_layers(block, tech, routing["top_layer"], routing["top_supply_layer"], config["MAX_ROUTING_LAYER"])
    signoff = tomllib.load(open(os.environ.get("CHE_SIGNOFF", "signoff/che.toml"), "rb"))
    check_sources(block, dbu, signoff.get("power", {}).get("sources", {}))

    if failures:
        print(f"check_floorplan: {len(failures)} failures")
        sys.exit(1)
    print("check_floorplan: passed")


main()

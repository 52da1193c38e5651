import argparse
import os
import re
import sys

# odb comes with OpenROAD, so this runs under 'openroad -python -no_init -exit'.
import odb

SUPPLY_LAYER = "M6"
PIN_LAYERS = {"M3", "M5"}
CHAIN_LIMIT = 1000
CHAIN_BALANCE = 0.05
UTILIZATION_TOLERANCE = 1.5
ASPECT_TOLERANCE = 0.02
KEEP_OUT_UM = 2.0
MIN_CHANNEL_UM = 8.0
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# TOP
TOP_ROUTING_LAYER = "M7"
TOP_CHANNEL_UM = 12.0
TOP_PIN_SIDES = [
    (r"link_|clk_link$|rst_link_n$", "west"),
    (r"local_", "east"),
    (r"ahb_|clk_ahb$|rst_ahb_n$|clk_core$|rst_core_n$", "south"),
    (r"test_mode$|scan_", "north"),
]
TOP_PIN_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "south": {"M5", "M7"}, "north": {"M5", "M7"}}


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def expect(self, name, good, detail):
        word = "PASS" if good else "FAIL"
        print(f"{word} {name}: {detail}")
        if good:
            self.passed += 1
        else:
            self.failed += 1

    def summary(self):
        print(f"check_floorplan: {self.passed} passed, {self.failed} failed")
        return 1 if self.failed else 0


def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
    return settings


def open_block(path):
    if not os.path.isfile(path):
        raise FileNotFoundError(path)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError(f"{path} holds no design")
    return chip.getBlock()


def um(block, value):
    return value / block.getDefUnits()


def is_scan_flop(inst):
    return re.match(r"SDFHx\d_ASAP7_75t_", inst.getMaster().getName()) is not None


def scan_area(db_masters, master):
    found = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", master.getName())
    if found:
        master = db_masters.get(f"SDFHx{found.group(1)}_ASAP7_75t_{found.group(2)}", master)
    return master.getWidth() * master.getHeight()


def check_utilization(checks, floorplan, settings):
    target = float(settings["CORE_UTILIZATION"])
    aspect = float(settings["CORE_ASPECT_RATIO"])
    masters = {}
    for library in floorplan.getDb().getLibs():
        for master in library.getMasters():
            masters[master.getName()] = master
    area = 0
    for inst in floorplan.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_WELLTAP", "ENDCAP"):
            continue
        area += scan_area(masters, master)
    core = floorplan.getCoreArea()
    utilization = 100.0 * area / (core.dx() * core.dy())
    checks.expect("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
                  f"{utilization:.1f}% of the core at the floorplan (flops at scan size), target {target:.0f}%")
    ratio = core.dy() / core.dx()
    checks.expect("aspect", abs(ratio - aspect) <= ASPECT_TOLERANCE * aspect,
                  f"height over width {ratio:.3f}, target {aspect:.3f}")


def corners(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def check_outline(checks, floorplan, placed):
    same = (corners(floorplan.getDieArea()) == corners(placed.getDieArea())
            and corners(floorplan.getCoreArea()) == corners(placed.getCoreArea()))
    die = placed.getDieArea()
    checks.expect("outline", same,
                  f"die {um(placed, die.dx()):.3f} x {um(placed, die.dy()):.3f} um, as at the floorplan" if same
                  else "die or core changed after the floorplan")


def check_macros(checks, block):
    core = block.getCoreArea()
    macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()),
                    key=lambda inst: inst.getBBox().xMin())
    names = [inst.getMaster().getName() for inst in macros]
    expected = ["fakeram_256x64", "fakeram_256x64", "fakeram7_256x32", "fakeram_256x64", "fakeram_256x64"]
    checks.expect("macro order", names == expected, "west to east: " + ", ".join(names))
    orients = [str(inst.getOrient()) for inst in macros]
    checks.expect("macro orientation", orients == ["MY", "R0", "R0", "MY", "R0"],
                  "west to east: " + ", ".join(orients) + " (FN, N, N, FN, N wanted)")
    north = [inst.getName() for inst in macros
             if core.yMax() - inst.getBBox().yMax() > block.getDefUnits() * 0.1]
    checks.expect("macros on the north edge", not north and len(macros) == 5,
                  "every SRAM within 0.1 um of the core's top" if not north else "away from it: " + ", ".join(north))
    if len(macros) == 5:
        gaps = [um(block, macros[i + 1].getBBox().xMin() - macros[i].getBBox().xMax()) for i in range(4)]
        channels = [gaps[0], gaps[1], gaps[3]]
        checks.expect("pin channels", min(channels) >= MIN_CHANNEL_UM and gaps[2] >= 0,
                      "channels A, C, B " + ", ".join(f"{gap:.2f}" for gap in channels) + " um")
    overlaps = []
    for index, first in enumerate(macros):
        a = corners(first.getBBox())
        for second in macros[index + 1:]:
            b = corners(second.getBBox())
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                overlaps.append(f"{first.getName()}/{second.getName()}")
    checks.expect("macro overlap", not overlaps, "none" if not overlaps else ", ".join(overlaps))
    return macros


def check_keep_outs(checks, block, macros, kind="an SRAM"):
    halo = int(KEEP_OUT_UM * block.getDefUnits())
    zones = []
    for inst in macros:
        box = inst.getBBox()
        zones.append((inst.getName(), box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))
    inside = []
    unplaced = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        if not inst.isPlaced():
            unplaced += 1
            continue
        box = inst.getBBox()
        for name, x0, y0, x1, y1 in zones:
            if box.xMax() > x0 and box.xMin() < x1 and box.yMax() > y0 and box.yMin() < y1:
                inside.append(f"{inst.getName()} near {name}")
                break
    checks.expect("placed", unplaced == 0, f"{unplaced} cells without a place")
    checks.expect("keep-outs", not inside,
                  f"no cell within {KEEP_OUT_UM} um of {kind}" if not inside
                  else f"{len(inside)} cells inside, first {inside[0]}")


def check_pins(checks, block):
    die = block.getDieArea()
    wrong_side = []
    wrong_layer = []
    supply_layers = set()
    count = 0
    for bterm in block.getBTerms():
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if bterm.getSigType() in ("POWER", "GROUND"):
            supply_layers.update(box.getTechLayer().getName() for box in boxes)
            continue
        count += 1
        if not boxes:
            wrong_side.append(f"{bterm.getName()} (unplaced)")
            continue
        for box in boxes:
            if box.yMin() != die.yMin():
                wrong_side.append(bterm.getName())
            if box.getTechLayer().getName() not in PIN_LAYERS:
                wrong_layer.append(f"{bterm.getName()} on {box.getTechLayer().getName()}")
    checks.expect("pin side", not wrong_side and count > 0,
                  f"{count} signal pins on the south edge" if not wrong_side
                  else f"{len(wrong_side)} elsewhere, first {wrong_side[0]}")
    checks.expect("pin layers", not wrong_layer,
                  "all on M3 or M5" if not wrong_layer else f"{len(wrong_layer)} others, first {wrong_layer[0]}")
    checks.expect("supply pins", supply_layers == {SUPPLY_LAYER},
                  "on " + (", ".join(sorted(supply_layers)) or "no layer"))


def check_layers(checks, block, settings, highest=SUPPLY_LAYER, grid=("M1", "M2", "M5", "M6"),
                 supply_highest=SUPPLY_LAYER):
    if settings is not None:
        top = settings.get("MAX_ROUTING_LAYER", "")
        checks.expect("routing layer setting", top == highest,
                      f"MAX_ROUTING_LAYER = {top or 'unset'}, {highest} wanted")
    limit = LAYER_ORDER.index(highest)
    supply_limit = LAYER_ORDER.index(supply_highest)
    high = set()
    straps = set()
    for net in block.getNets():
        supply = net.getSigType() in ("POWER", "GROUND")
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia():
                    continue
                layer = wire.getTechLayer().getName()
                if supply:
                    straps.add(layer)
                if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > (supply_limit if supply else limit):
                    high.add(f"{net.getName()} on {layer}")
        wire = net.getWire()
        if wire is not None:
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while True:
                kind = decoder.next()
                if kind == odb.dbWireDecoder.END_DECODE:
                    break
                layer = decoder.getLayer()
                if layer is not None and layer.getName() in LAYER_ORDER and LAYER_ORDER.index(layer.getName()) > limit:
                    high.add(f"{net.getName()} on {layer.getName()}")
    checks.expect("grid layers", set(grid) <= straps,
                  "supply wires on " + ", ".join(sorted(straps)))
    allowed = f"nothing above {highest}" + (f", supplies up to {supply_highest}" if supply_highest != highest else "")
    checks.expect("top layer", not high, allowed if not high else ", ".join(sorted(high)[:5]))


def check_partitions(checks, block):
    copies = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName() == "spm_bank"}
    names = [f"u_bank{index}" for index in range(8)]
    checks.expect("partitions", sorted(copies) == names, f"{len(copies)} copies of spm_bank")
    if sorted(copies) != names:
        return list(copies.values())
    north = [copies[name] for name in names[:4]]
    south = [copies[name] for name in names[4:]]
    fixed = [name for name, inst in copies.items() if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER")]
    checks.expect("partitions fixed", not fixed, "every copy placed before the cells" if not fixed
                  else "not fixed: " + ", ".join(fixed))
    orients = [str(inst.getOrient()) for inst in north + south]
    checks.expect("partition orientation", orients == ["R0"] * 4 + ["MX"] * 4,
                  "u_bank0 to u_bank7: " + ", ".join(orients) + " (north row R0, south row MX wanted)")
    rows = (len({inst.getLocation()[1] for inst in north}) == 1 and len({inst.getLocation()[1] for inst in south}) == 1
            and all(a.getBBox().xMin() == b.getBBox().xMin() for a, b in zip(north, south)))
    order = all(row[i].getBBox().xMax() <= row[i + 1].getBBox().xMin() for row in (north, south) for i in range(3))
    spine = um(block, north[0].getBBox().yMin() - south[0].getBBox().yMax())
    checks.expect("partition rows", rows and order and spine > 0,
                  f"two rows of four, u_bank0 and u_bank4 in the west, spine {spine:.3f} um" if rows and order
                  else "copies out of their rows or order")
    channels = [um(block, row[i + 1].getBBox().xMin() - row[i].getBBox().xMax()) for row in (north, south) for i in range(3)]
    checks.expect("channels", all(0 < width <= TOP_CHANNEL_UM for width in channels),
                  "between copies " + ", ".join(f"{width:.3f}" for width in channels) + f" um, at most {TOP_CHANNEL_UM}")
    return north + south


def check_top_pins(checks, block):
    die = block.getDieArea()
    wrong_side = []
    wrong_layer = []
    unknown = []
    count = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        count += 1
        name = bterm.getName()
        wanted = next((side for pattern, side in TOP_PIN_SIDES if re.match(pattern, name)), None)
        if wanted is None:
            unknown.append(name)
            continue
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            wrong_side.append(f"{name} (unplaced)")
        for box in boxes:
            sides = {"west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(),
                     "south": box.yMin() == die.yMin(), "north": box.yMax() == die.yMax()}
            if not sides[wanted]:
                wrong_side.append(f"{name} (not {wanted})")
            if box.getTechLayer().getName() not in TOP_PIN_LAYERS[wanted]:
                wrong_layer.append(f"{name} on {box.getTechLayer().getName()}")
    checks.expect("pin side", not wrong_side and not unknown and count > 0,
                  f"{count} signal pins, flit port west, local port east, AHB-Lite south, test north"
                  if not wrong_side and not unknown
                  else f"{len(wrong_side)} elsewhere, first {(wrong_side + [''])[0]}; {len(unknown)} without a side")
    checks.expect("pin layers", not wrong_layer,
                  "M4 or M6 on the west and east edges, M5 or M7 on the south and north edges" if not wrong_layer
                  else f"{len(wrong_layer)} others, first {wrong_layer[0]}")


def follow(block, net, visited):
    """Yield the scan flop whose SI the net feeds, through buffers and inverters."""
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if inst.getName() in visited:
            continue
        name = iterm.getMTerm().getName()
        if is_scan_flop(inst):
            if name == "SI":
                return inst, 0
            continue
        outputs = [term for term in inst.getITerms() if term.isOutputSignal() and term.getNet() is not None]
        inputs = [term for term in inst.getITerms() if term.isInputSignal()]
        if len(outputs) == 1 and len(inputs) == 1 and re.match(r"(BUF|INV|HB)", inst.getMaster().getName()):
            visited.add(inst.getName())
            flop, inversions = follow(block, outputs[0].getNet(), visited)
            if flop is not None:
                return flop, inversions + (1 if inst.getMaster().getName().startswith("INV") else 0)
    return None, 0


def reaches_port(block, net, port, visited):
    if any(bterm.getName() == port for bterm in net.getBTerms()):
        return True
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if not iterm.isInputSignal() or inst.getName() in visited or is_scan_flop(inst):
            continue
        if re.match(r"(BUF|INV|HB)", inst.getMaster().getName()):
            visited.add(inst.getName())
            for term in inst.getITerms():
                if term.isOutputSignal() and term.getNet() is not None:
                    if reaches_port(block, term.getNet(), port, visited):
                        return True
    return False


def driver_port(net, visited):
    """Name the input port that drives the net, through buffers."""
    if net is None:
        return None
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm.getName()
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            inst = iterm.getInst()
            if inst.getName() in visited or not re.match(r"BUF", inst.getMaster().getName()):
                return None
            visited.add(inst.getName())
            source = [term for term in inst.getITerms() if term.isInputSignal()]
            return driver_port(source[0].getNet(), visited) if source else None
    return None


def read_description(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("chain "):
                chains.append([])
            elif line.strip():
                chains[-1].append(line.strip())
    return chains


def check_scan_flops(checks, block):
    flops = [inst for inst in block.getInsts() if is_scan_flop(inst)]
    plain = [inst.getName() for inst in block.getInsts()
             if re.match(r"DFF", inst.getMaster().getName())]
    checks.expect("scan flops", flops and not plain,
                  f"{len(flops)} scan flops, {len(plain)} plain flops")
    return flops


def check_scan_enable(checks, flops):
    loose = []
    for flop in flops:
        if driver_port(flop.findITerm("SE").getNet(), set()) != "scan_en":
            loose.append(flop.getName())
    checks.expect("scan enable", not loose, "every SE from scan_en" if not loose
                  else f"{len(loose)} SE pins not from scan_en, first {loose[0]}")


def check_chains(checks, block, description):
    flops = check_scan_flops(checks, block)
    ports = sorted((bterm.getName() for bterm in block.getBTerms() if bterm.getName().startswith("scan_in[")),
                   key=lambda name: int(re.search(r"\d+", name).group()))
    chains = []
    broken = []
    for port in ports:
        index = re.search(r"\d+", port).group()
        net = block.findBTerm(port).getNet()
        order = []
        visited = set()
        while True:
            flop, _ = follow(block, net, visited)
            if flop is None:
                break
            visited.add(flop.getName())
            order.append(flop.getName())
            net = flop.findITerm("QN").getNet()
            if net is None:
                break
        if net is None or not reaches_port(block, net, f"scan_out[{index}]", set()):
            broken.append(port)
        chains.append(order)
    lengths = [len(order) for order in chains]
    checks.expect("chains stitched", ports and not broken,
                  f"{len(ports)} chains from scan_in to scan_out" if not broken
                  else "no path to scan_out from " + ", ".join(broken))
    longest = max(lengths) if lengths else 0
    checks.expect("chain length", 0 < longest <= CHAIN_LIMIT, f"longest {longest}, limit {CHAIN_LIMIT}")
    balanced = bool(lengths) and min(lengths) >= (1 - CHAIN_BALANCE) * longest
    checks.expect("chain balance", balanced, "lengths " + " ".join(str(length) for length in lengths))
    stitched = sum(lengths)
    checks.expect("every flop on a chain", stitched == len(flops) == len(set().union(*map(set, chains))),
                  f"{stitched} stitched of {len(flops)}")
    check_scan_enable(checks, flops)
    if description:
        written = read_description(description)
        same = written == chains
        checks.expect("chain description", same, f"{description} matches the stitched order" if same
                      else f"{description} differs from the stitched order")


def check_bank(checks, arguments):
    settings = read_config(arguments.config)
    floorplan = open_block(arguments.floorplan)
    placed = open_block(arguments.db)
    check_utilization(checks, floorplan, settings)
    check_outline(checks, floorplan, placed)
    macros = check_macros(checks, placed)
    check_keep_outs(checks, placed, macros)
    check_pins(checks, placed)
    check_layers(checks, placed, settings)
    check_chains(checks, placed, arguments.chains)


def check_top(checks, arguments):
    floorplan = open_block(arguments.floorplan)
    placed = open_block(arguments.db)
    check_outline(checks, floorplan, placed)
    partitions = check_partitions(checks, placed)
    check_keep_outs(checks, placed, partitions, "a partition")
    check_top_pins(checks, placed)
    check_layers(checks, placed, None, TOP_ROUTING_LAYER, ("M1", "M2", "M7", "M8", "M9"), "M9")
    check_scan_enable(checks, check_scan_flops(checks, placed))
    print("note: the top's chains run through the partitions and lockup latches, and are traced by "
          "make scan-describe")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to its floorplan and scan targets.")
    parser.add_argument("--level", choices=["spm_bank", "ceiba_spm"], default="spm_bank")
    parser.add_argument("--db", required=True, help="placed database")
    parser.add_argument("--floorplan", required=True, help="database written by the floorplan stage")
    parser.add_argument("--config", help="the partition's config.mk")
    parser.add_argument("--chains", help="chain description written by scan insertion")
    arguments = parser.parse_args(sys.argv[1:])

    checks = Checks()
    try:
        if arguments.level == "ceiba_spm":
            check_top(checks, arguments)
        else:
            check_bank(checks, arguments)
    except Exception as error:
        checks.expect("run", False, f"{type(error).__name__}: {error}")
    sys.exit(checks.summary())


main()

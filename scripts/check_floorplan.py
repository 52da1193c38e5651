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


def check_keep_outs(checks, block, macros):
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
                  f"no cell within {KEEP_OUT_UM} um of an SRAM" if not inside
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


def check_layers(checks, block, settings):
    top = settings.get("MAX_ROUTING_LAYER", "")
    checks.expect("routing layer setting", top == SUPPLY_LAYER,
                  f"MAX_ROUTING_LAYER = {top or 'unset'}, M6 wanted")
    limit = LAYER_ORDER.index(SUPPLY_LAYER)
    high = set()
    straps = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia():
                    continue
                layer = wire.getTechLayer().getName()
                if net.getSigType() in ("POWER", "GROUND"):
                    straps.add(layer)
                if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > limit:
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
    checks.expect("grid layers", {"M1", "M2", "M5", "M6"} <= straps,
                  "supply wires on " + ", ".join(sorted(straps)))
    checks.expect("top layer", not high, "nothing above M6" if not high else ", ".join(sorted(high)[:5]))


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


def check_chains(checks, block, description):
    flops = [inst for inst in block.getInsts() if is_scan_flop(inst)]
    plain = [inst.getName() for inst in block.getInsts()
             if re.match(r"DFF", inst.getMaster().getName())]
    checks.expect("scan flops", flops and not plain,
                  f"{len(flops)} scan flops, {len(plain)} plain flops")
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
    loose = []
    for flop in flops:
        if driver_port(flop.findITerm("SE").getNet(), set()) != "scan_en":
            loose.append(flop.getName())
    checks.expect("scan enable", not loose, "every SE from scan_en" if not loose
                  else f"{len(loose)} SE pins not from scan_en, first {loose[0]}")
    if description:
        written = read_description(description)
        same = written == chains
        checks.expect("chain description", same, f"{description} matches the stitched order" if same
                      else f"{description} differs from the stitched order")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed partition to its floorplan and scan targets.")
    parser.add_argument("--db", required=True, help="placed database")
    parser.add_argument("--floorplan", required=True, help="database written by the floorplan stage")
    parser.add_argument("--config", required=True, help="the partition's config.mk")
    parser.add_argument("--chains", help="chain description written by scan insertion")
    arguments = parser.parse_args(sys.argv[1:])

    checks = Checks()
    try:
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
    except Exception as error:
        checks.expect("run", False, f"{type(error).__name__}: {error}")
    print(f"check_floorplan: {checks.passed} passed, {checks.failed} failed")
    sys.exit(1 if checks.failed else 0)


main()

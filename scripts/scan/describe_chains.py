import argparse
import os
import re
import sys

import odb

FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_")
LATCH = re.compile(r"^D[HL]Lx\d+_ASAP7_75t_")
GATE = re.compile(r"^ICGx\d+_ASAP7_75t_")
BUFFER = re.compile(r"^(BUFx\w+|HB\dxp67)_ASAP7_75t_")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)\w*_ASAP7_75t_")
SCAN_CLOCKS = ("scan_clk0", "scan_clk1", "scan_clk2", "scan_clk3")
TREE_CLOCKS = ("clk", "clk_core", "clk_link", "clk_ahb")
PORT_INDEX = re.compile(r"^scan_(in|out)\[(\d+)\]$")

FLOP_LIMIT = 1000
BALANCE = 0.95
BUFFER_DEPTH = 32
ENABLE_DEPTH = 256


class Level:
    def __init__(self, block):
        self.block = block
        self.clock_memo = {}
        self.enable_memo = {}
        self.faults = []

    def fault(self, text):
        self.faults.append(text)

    # FORWARD TRACE
    # From a scan output net, follow buffers and inverters to the next chain element. Functional
    # loads of the same net end at other pins and drop out of the search.
    def next_elements(self, net):
        found = []
        frontier = [(net, 0, [])]
        seen = set()
        while frontier:
            net, inversions, path = frontier.pop()
            if net is None or net.getName() in seen or len(path) > BUFFER_DEPTH:
                continue
            seen.add(net.getName())
            for bterm in net.getBTerms():
                if bterm.getIoType() == "OUTPUT" and PORT_INDEX.match(bterm.getName()):
                    found.append(("port", bterm, inversions, path))
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster()
                pin = iterm.getMTerm().getName()
                name = master.getName()
                if FLOP.match(name) and pin == "SI":
                    found.append(("flop", inst, inversions, path))
                elif LATCH.match(name) and pin == "D":
                    found.append(("latch", inst, inversions, path))
                elif master.isBlock() and PORT_INDEX.match(pin):
                    found.append(("block", iterm, inversions, path))
                elif BUFFER.match(name) or INVERTER.match(name):
                    step = 1 if INVERTER.match(name) else 0
                    kind = "inverter" if step else "buffer"
                    output = output_net(inst)
                    frontier.append((output, inversions + step, path + [(kind, inst)]))
        return found

    # CLOCK CONE
    # The ports behind a clock pin, through buffers, muxes and the clock input of a gate.
    def clock_ports(self, net):
        if net is None:
            return frozenset()
        key = net.getName()
        if key in self.clock_memo:
            return self.clock_memo[key]
        self.clock_memo[key] = frozenset()
        ports = set(b.getName() for b in net.getBTerms() if b.getIoType() == "INPUT")
        for iterm in net.getITerms():
            if not iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            name = inst.getMaster().getName()
            if inst.getMaster().isBlock() or (SEQUENTIAL.match(name) and not GATE.match(name)):
                continue
            for source in inst.getITerms():
                if not source.isInputSignal():
                    continue
                if GATE.match(name) and source.getMTerm().getName() != "CLK":
                    continue
                ports |= self.clock_ports(source.getNet())
        result = frozenset(p for p in ports if p in SCAN_CLOCKS + TREE_CLOCKS)
        self.clock_memo[key] = result
        return result

    def clocking(self, inst, pin):
        ports = self.clock_ports(inst.findITerm(pin).getNet())
        phase = sorted(p for p in ports if p in SCAN_CLOCKS)
        tree = sorted(p for p in ports if p in TREE_CLOCKS)
        return phase, tree

    # SCAN ENABLE
    # Placement repair can string the enable through a long run of buffers, so this trace has
    # a deeper limit than the chain links.
    def reaches_scan_enable(self, net):
        visited = []
        result = False
        for depth in range(ENABLE_DEPTH):
            if net is None:
                break
            key = net.getName()
            if key in self.enable_memo:
                result = self.enable_memo[key]
                break
            visited.append(key)
            if any(b.getName() == "scan_en" for b in net.getBTerms()):
                result = True
                break
            drivers = [i for i in net.getITerms() if i.isOutputSignal()]
            if len(drivers) != 1 or not BUFFER.match(drivers[0].getInst().getMaster().getName()):
                break
            net = drivers[0].getInst().findITerm("A").getNet()
        for key in visited:
            self.enable_memo[key] = result
        return result


# The net that a clock net leads back to through buffers alone: the first net whose driver is
# not a single buffer.
def clock_source(net):
    for _ in range(ENABLE_DEPTH):
        drivers = [i for i in net.getITerms() if i.isOutputSignal()]
        if len(drivers) != 1 or not BUFFER.match(drivers[0].getInst().getMaster().getName()):
            break
        upstream = drivers[0].getInst().findITerm("A").getNet()
        if upstream is None:
            break
        net = upstream
    return net.getName()


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


def port_number(name):
    match = PORT_INDEX.match(name)
    return int(match.group(2)) if match else None


def read_partition(path):
    chains = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    start = lines.index("CHAINS") + 2
    for line in lines[start:]:
        if not line.strip():
            break
        fields = line.split()
        chains[int(fields[0])] = {"flops": int(fields[4]), "inversions": int(fields[6])}
    return chains


def trace_chain(level, index, scan_in, partition):
    block = level.block
    chain = {"index": index, "scan_in": scan_in.getName(), "scan_out": None, "flops": 0,
             "lockups": 0, "inversions": 0, "cells": [], "phases": set(), "members": []}
    net = scan_in.getNet()
    previous_tree = None
    pending_latch = None
    while True:
        found = level.next_elements(net)
        if len(found) != 1:
            where = chain["cells"][-1][1] if chain["cells"] else chain["scan_in"]
            targets = ", ".join(element_name(kind, item) for kind, item, _, _ in found)
            level.fault(f"chain {index} breaks after {where}: "
                        + (f"{len(found)} next elements ({targets})" if found else "no next element"))
            return chain
        kind, item, inversions, path = found[0]
        chain["inversions"] += inversions
        for step_kind, inst in path:
            chain["cells"].append((step_kind, inst.getName(), inst.getMaster().getName(), ""))

        if kind == "port":
            chain["scan_out"] = item.getName()
            if port_number(item.getName()) != index:
                level.fault(f"chain {index} from {chain['scan_in']} ends at {item.getName()}")
            return chain

        if kind == "block":
            inst = item.getInst()
            bank_chain = port_number(item.getMTerm().getName())
            if item.getMTerm().getName().startswith("scan_out") or bank_chain not in partition:
                level.fault(f"chain {index} enters {inst.getName()} at {item.getMTerm().getName()}, "
                            "which is no partition chain input")
                return chain
            phase, _ = level.clocking(inst, "clk")
            chain["phases"].update(phase)
            # The partition's first flop is clocked through its own tree, so the chain must enter
            # through a latch clocked from the partition's own clock: its clock net and the
            # partition's clock pin net lead back through buffers alone to one net, the output
            # of the partition's root gate. Since top-21 each root gate drives its latches
            # through a branch of repeaters of their own, beside the partition's clock pin net.
            clock_net = inst.findITerm("clk").getNet()
            latch_net = pending_latch[0].findITerm("CLK").getNet() if pending_latch else None
            if clock_net is None or latch_net is None or clock_source(latch_net) != clock_source(clock_net):
                level.fault(f"chain {index} enters {inst.getName()} without a lockup latch on its clock pin")
            pending_latch = None
            inner = partition[bank_chain]
            chain["flops"] += inner["flops"]
            chain["inversions"] += inner["inversions"]
            chain["cells"].append(("block", inst.getName(), inst.getMaster().getName(),
                                   f"chain {bank_chain}, {inner['flops']} flops"))
            chain["members"].append(f"{inst.getName()}/scan_in[{bank_chain}]")
            net = inst.findITerm(f"scan_out[{bank_chain}]").getNet()
            previous_tree = None
            continue

        inst = item
        master = inst.getMaster().getName()
        if kind == "latch":
            phase, tree = level.clocking(inst, "CLK")
            chain["phases"].update(phase)
            chain["lockups"] += 1
            pending_latch = (inst, tree)
            chain["cells"].append(("lockup", inst.getName(), master, " ".join(tree)))
            net = inst.findITerm("Q").getNet()
            continue

        phase, tree = level.clocking(inst, "CLK")
        chain["phases"].update(phase)
        if len(tree) != 1:
            level.fault(f"chain {index}: {inst.getName()} is clocked from {tree or 'no clock port'}")
        if previous_tree is not None and tree != previous_tree:
            if pending_latch is None:
                level.fault(f"chain {index}: {inst.getName()} changes clock tree from {previous_tree} "
                            f"to {tree} without a lockup latch")
            elif pending_latch[1] != previous_tree:
                level.fault(f"chain {index}: lockup {pending_latch[0].getName()} is clocked from "
                            f"{pending_latch[1]}, not the launching tree {previous_tree}")
        if not level.reaches_scan_enable(inst.findITerm("SE").getNet()):
            level.fault(f"chain {index}: SE of {inst.getName()} does not come from scan_en")
        previous_tree = tree
        pending_latch = None
        chain["flops"] += 1
        chain["inversions"] += 1
        chain["members"].append(inst.getName())
        chain["cells"].append(("flop", inst.getName(), master, " ".join(tree)))
        net = inst.findITerm("QN").getNet()
        if net is None:
            level.fault(f"chain {index}: QN of {inst.getName()} is open")
            return chain


def element_name(kind, item):
    if kind == "port":
        return item.getName()
    if kind == "block":
        return f"{item.getInst().getName()}/{item.getMTerm().getName()}"
    return item.getName()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--partition", help="description of the hardened partition's chains")
    args = parser.parse_args()

    if not os.path.isfile(args.db):
        sys.exit(f"no database {args.db}")
    db = odb.dbDatabase.create()
    odb.read_db(db, args.db)
    block = db.getChip().getBlock()
    level = Level(block)
    partition = read_partition(args.partition) if args.partition else {}
    macros = [i for i in block.getInsts() if i.getMaster().isBlock() and
              any(port_number(t.getMTerm().getName()) is not None for t in i.getITerms())]
    if macros and not partition:
        sys.exit(f"{len(macros)} blocks carry scan pins, and --partition was not given")

    # CHAINS
    scan_ins = sorted((b for b in block.getBTerms() if b.getIoType() == "INPUT"
                       and PORT_INDEX.match(b.getName())), key=lambda b: port_number(b.getName()))
    scan_outs = [b for b in block.getBTerms() if b.getIoType() == "OUTPUT" and PORT_INDEX.match(b.getName())]
    if not scan_ins or len(scan_ins) != len(scan_outs):
        level.fault(f"{len(scan_ins)} scan_in and {len(scan_outs)} scan_out ports")
    chains = [trace_chain(level, port_number(b.getName()), b, partition) for b in scan_ins]

    # COVERAGE
    flops = [i for i in block.getInsts() if FLOP.match(i.getMaster().getName())]
    plain = [i.getName() for i in block.getInsts() if re.match(r"^DFF", i.getMaster().getName())]
    if plain:
        level.fault(f"{len(plain)} flops are not scan flops, first {plain[0]}")
    placed = {}
    for chain in chains:
        for member in chain["members"]:
            if member in placed:
                level.fault(f"{member} is on chains {placed[member]} and {chain['index']}")
            placed[member] = chain["index"]
    missing = [i.getName() for i in flops if i.getName() not in placed]
    if missing:
        level.fault(f"{len(missing)} scan flops are on no chain, first {missing[0]}")
    unplaced = [f"{m.getName()}/scan_in[{k}]" for m in macros for k in partition
                if f"{m.getName()}/scan_in[{k}]" not in placed]
    if unplaced:
        level.fault(f"partition chains on no chain of this level: {', '.join(unplaced)}")

    # PHASES AND LIMITS
    for chain in chains:
        chain["phase"] = "clk" if not chain["phases"] else ",".join(sorted(chain["phases"]))
        if len(chain["phases"]) > 1:
            level.fault(f"chain {chain['index']} changes phase: {chain['phase']}")
        if chain["flops"] > FLOP_LIMIT:
            level.fault(f"chain {chain['index']} has {chain['flops']} flops, over {FLOP_LIMIT}")
    lengths = [c["flops"] for c in chains] or [0]
    longest = max(lengths)
    shortest = min(lengths)
    for chain in chains:
        if chain["flops"] < BALANCE * longest:
            level.fault(f"chain {chain['index']} has {chain['flops']} flops, under 95% of the "
                        f"longest ({longest})")

    write_description(args, block, chains, flops, longest, shortest, level.faults)
    for text in level.faults:
        print(f"scan fault: {text}", file=sys.stderr)
    print(f"{block.getName()}: {len(chains)} chains, {shortest} to {longest} flops, "
          f"{len(level.faults)} faults, written to {args.output}")
    sys.exit(1 if level.faults else 0)


def write_description(args, block, chains, flops, longest, shortest, faults):
    source = args.db + (f" and {args.partition}" if args.partition else "")
    lines = [f"# Generated by scripts/scan/describe_chains.py from {source}.", ""]
    total = sum(c["flops"] for c in chains)
    lines += ["SUMMARY",
              f"level            {block.getName()}",
              f"chains           {len(chains)}",
              f"flops            {total} ({len(flops)} at this level)",
              f"longest          {longest}",
              f"shortest         {shortest}",
              f"balance          {shortest / longest if longest else 0:.3f} of the longest, "
              f"{BALANCE:.2f} required",
              f"flop limit       {FLOP_LIMIT}",
              f"lockup latches   {sum(c['lockups'] for c in chains)}",
              f"faults           {len(faults)}",
              ""]
    lines += ["CHAINS",
              f"{'chain':<6} {'scan_in':<13} {'scan_out':<13} {'phase':<10} {'flops':>5} "
              f"{'lockups':>7} {'inversions':>10}"]
    for c in chains:
        lines.append(f"{c['index']:<6} {c['scan_in']:<13} {c['scan_out'] or 'none':<13} {c['phase']:<10} "
                     f"{c['flops']:>5} {c['lockups']:>7} {c['inversions']:>10}")
    lines.append("")
    if faults:
        lines.append("FAULTS")
        lines += faults
        lines.append("")
    for c in chains:
        lines.append(f"CHAIN {c['index']}")
        for position, (kind, name, master, note) in enumerate(c["cells"], 1):
            lines.append(f"{position:<5} {kind:<9} {master:<22} {name}" + (f"  ({note})" if note else ""))
        lines.append("")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    main()

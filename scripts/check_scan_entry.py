import argparse
import os
import re
import sys
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# CELL CLASSES
KIT_SUFFIX = r"_ASAP7_75t_(?:R|L|SL|SRAM)"
TRANSPARENT = {
    "BUFx*": (re.compile(r"BUFx\d+f?" + KIT_SUFFIX), 0),
    "HB*xp67": (re.compile(r"HB[1-4]xp67" + KIT_SUFFIX), 0),
    "INVx*": (re.compile(r"INVx(?:p33|p67|\d+)" + KIT_SUFFIX), 1),
}
SCAN_FLOP = re.compile(r"SDF[HL]x\d+" + KIT_SUFFIX)
KIT_CELL = re.compile(r"[A-Za-z0-9]+" + KIT_SUFFIX)
KIT_OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
# The kit's multi-bit flops come from placeholder Liberty files whose pin directions cannot be
# taken from the pin names, so a trace that meets one fails instead of guessing.
KIT_UNCLASSIFIED = re.compile(r"DFFHQN(?:V2X|V4X|H2V2X)")

TOKEN = re.compile(r"\\\S+|//[^\n]*|/\*.*?\*/|[A-Za-z_][A-Za-z0-9_$]*"
                   r"|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S", re.S)
CONSTANT = re.compile(r"\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+")
IDENTIFIER = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*")


def transparent(cell):
    for pattern, inverting in TRANSPARENT.values():
        if pattern.fullmatch(cell):
            return inverting
    return None


def base_name(net):
    return net if net.startswith("\\") else re.sub(r"\[\d+\]$", "", net)


class Netlist:
    def __init__(self, path, top):
        self.ports = {}
        self.buses = set()
        self.cells = {}
        self.pins = {}
        self.connections = defaultdict(list)
        self.forward_assign = defaultdict(list)
        self.backward_assign = defaultdict(list)
        self.unparsed = defaultdict(list)
        self.unparsed_count = 0
        self.modules = []
        with open(path) as handle:
            text = handle.read()
        tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
        self.read(tokens, top)

    # MODULE SELECTION
    def read(self, tokens, top):
        statement = []
        module = None
        for token in tokens:
            if token == "endmodule":
                module = None
                statement = []
            elif token == ";":
                if statement and statement[0] == "module":
                    module = statement[1]
                    self.modules.append(module)
                elif module == top:
                    self.statement(statement)
                statement = []
            else:
                statement.append(token)
        if top not in self.modules:
            raise ValueError(f"module {top} not found (modules: {', '.join(self.modules) or 'none'})")

    # STATEMENTS
    def statement(self, tokens):
        keyword = tokens[0]
        if keyword in ("input", "output", "inout", "wire"):
            if not self.declaration(tokens):
                self.note_unparsed(tokens)
        elif keyword == "assign":
            if not self.assignment(tokens):
                self.note_unparsed(tokens)
        elif IDENTIFIER.fullmatch(keyword) and len(tokens) > 2 and tokens[2] == "(":
            if not self.instance(tokens):
                self.note_unparsed(tokens)
        else:
            self.note_unparsed(tokens)

    def declaration(self, tokens):
        position = 1
        width = None
        if tokens[position:position + 1] == ["["]:
            if len(tokens) < position + 5 or tokens[position + 2] != ":" or tokens[position + 4] != "]":
                return False
            if not (tokens[position + 1].isdigit() and tokens[position + 3].isdigit()):
                return False
            width = (int(tokens[position + 1]), int(tokens[position + 3]))
            position += 5
        names = tokens[position::2]
        if any(not IDENTIFIER.fullmatch(name) for name in names):
            return False
        if any(separator != "," for separator in tokens[position + 1::2]):
            return False
        for name in names:
            if width:
                self.buses.add(name)
            if tokens[0] == "wire":
                continue
            low, high = sorted(width) if width else (None, None)
            bits = [f"{name}[{index}]" for index in range(low, high + 1)] if width else [name]
            self.ports[name] = (tokens[0], bits)
        return True

    def assignment(self, tokens):
        if "=" not in tokens:
            return False
        equals = tokens.index("=")
        target = self.reference(tokens[1:equals])
        source = self.reference(tokens[equals + 1:])
        if not target or not source:
            return False
        self.forward_assign[source].append(target)
        self.backward_assign[target].append(source)
        return True

    def instance(self, tokens):
        cell, name = tokens[0], tokens[1]
        if not IDENTIFIER.fullmatch(name) or tokens[-1] != ")":
            return False
        body = tokens[3:-1]
        pins = {}
        parsed = True
        position = 0
        while position < len(body):
            if body[position] != "." or position + 3 >= len(body) or body[position + 2] != "(":
                return False
            pin = body[position + 1]
            depth = 0
            end = position + 2
            while end < len(body):
                depth += {"(": 1, ")": -1}.get(body[end], 0)
                if depth == 0:
                    break
                end += 1
            expression = body[position + 3:end]
            position = end + 2
            if not expression or (len(expression) == 1 and CONSTANT.fullmatch(expression[0])):
                continue
            net = self.reference(expression)
            if net is None:
                parsed = False
                continue
            pins[pin] = net
            self.connections[net].append((name, pin))
        self.cells[name] = cell
        self.pins[name] = pins
        return parsed

    def reference(self, tokens):
        if len(tokens) == 1 and IDENTIFIER.fullmatch(tokens[0]) and tokens[0] not in self.buses:
            return tokens[0]
        if len(tokens) == 4 and IDENTIFIER.fullmatch(tokens[0]) and tokens[1] == "[" \
                and tokens[2].isdigit() and tokens[3] == "]":
            return f"{tokens[0]}[{tokens[2]}]"
        return None

    # Statements the reader does not understand are kept by every name they mention, so that a
    # trace through any of those names fails rather than missing a connection.
    def note_unparsed(self, tokens):
        self.unparsed_count += 1
        text = " ".join(tokens)
        for token in tokens:
            if IDENTIFIER.fullmatch(token):
                self.unparsed[token].append(text[:100])

    def unparsed_use(self, net):
        for name in {net, base_name(net)}:
            if self.unparsed.get(name):
                return self.unparsed[name][0]
        return None

    def port_direction(self, net):
        for direction, bits in self.ports.values():
            if net in bits:
                return direction
        return None


# SCAN INPUT, FORWARD
def trace_scan_input(netlist, bit):
    flops = []
    cells = [0, 0]
    problems = []
    pending = [(bit, None, 0)]
    seen = set()
    while pending:
        net, source, inversions = pending.pop()
        if net in seen:
            problems.append(f"{net} is reached twice")
            continue
        seen.add(net)
        text = netlist.unparsed_use(net)
        if text:
            problems.append(f"{net} appears in an unparsed statement: {text}")
        if net != bit and netlist.port_direction(net):
            problems.append(f"reaches {netlist.port_direction(net)} port {net}")
        for target in netlist.forward_assign.get(net, []):
            pending.append((target, ("assign", net), inversions))
        for origin in netlist.backward_assign.get(net, []):
            if source != ("assign", origin):
                problems.append(f"{net} is also driven by assign from {origin}")
        for name, pin in netlist.connections.get(net, []):
            if (name, pin) == source:
                continue
            cell = netlist.cells[name]
            inverting = transparent(cell)
            if inverting is not None and pin == "A":
                output = netlist.pins[name].get("Y")
                if output is None:
                    problems.append(f"{name} ({cell}) has its output open")
                    continue
                cells[inverting] += 1
                pending.append((output, (name, "Y"), inversions + inverting))
            elif SCAN_FLOP.fullmatch(cell) and pin == "SI":
                flops.append((name, cell, inversions))
            else:
                problems.append(f"{net} reaches {name} ({cell}) pin {pin}")
    if not flops:
        problems.append("no SI pin of a scan flop is reached")
    return flops, cells, problems


# SCAN ENABLE, BACKWARD
def trace_scan_enable(netlist, net):
    cells = 0
    inversions = 0
    seen = set()
    while True:
        if net in seen:
            return cells, inversions, f"{net} is part of a loop"
        seen.add(net)
        text = netlist.unparsed_use(net)
        if text:
            return cells, inversions, f"{net} appears in an unparsed statement: {text}"
        drivers = [("assign", source) for source in netlist.backward_assign.get(net, [])]
        for name, pin in netlist.connections.get(net, []):
            cell = netlist.cells[name]
            if transparent(cell) is not None:
                if pin == "Y":
                    drivers.append((name, cell))
                elif pin != "A":
                    return cells, inversions, f"{name} ({cell}) pin {pin} is not a buffer pin"
            elif not KIT_CELL.fullmatch(cell) or KIT_UNCLASSIFIED.match(cell):
                return cells, inversions, f"{name} ({cell}) on {net} cannot be classified"
            elif pin in KIT_OUTPUTS:
                drivers.append((name, cell))
        if net == "scan_en":
            if netlist.port_direction(net) != "input":
                return cells, inversions, "scan_en is not an input port"
            if drivers:
                return cells, inversions, f"scan_en is also driven by {drivers[0][0]}"
            return cells, inversions, None
        if netlist.port_direction(net):
            return cells, inversions, f"reaches {netlist.port_direction(net)} port {net}, not scan_en"
        if not drivers:
            return cells, inversions, f"{net} has no driver"
        if len(drivers) > 1:
            return cells, inversions, f"{net} has {len(drivers)} drivers"
        name, cell = drivers[0]
        if name == "assign":
            net = cell
            continue
        inverting = transparent(cell)
        if inverting is None:
            return cells, inversions, f"{net} is driven by {name} ({cell}), not a buffer or inverter"
        net = netlist.pins[name].get("A")
        if net is None:
            return cells, inversions, f"{name} ({cell}) has its input open or tied"
        cells += 1
        inversions += inverting


# CHAIN DESCRIPTION
def described_chains(path):
    with open(path) as handle:
        for line in handle:
            match = re.fullmatch(r"chains\s+(\d+)\s*", line)
            if match:
                return int(match.group(1))
    return None


def check(args):
    failures = 0
    print("transparent cells: " + ", ".join(TRANSPARENT) + " (INVx* inverting); scan flops: SDFH*, SDFL*")

    if not os.path.isfile(args.netlist):
        print(f"FAIL netlist {args.netlist} not found")
        return 1
    try:
        netlist = Netlist(args.netlist, args.top)
    except ValueError as error:
        print(f"FAIL {args.netlist}: {error}")
        return 1
    print(f"netlist {args.netlist}, module {args.top}: {len(netlist.cells)} instances, "
          f"{netlist.unparsed_count} statements not parsed")

    direction, bits = netlist.ports.get("scan_in", (None, []))
    if direction != "input" or not bits:
        print("FAIL the module has no input port scan_in")
        return 1
    if netlist.port_direction("scan_en") != "input":
        print("FAIL the module has no input port scan_en")
        return 1

    # EACH SCAN INPUT
    for bit in bits:
        flops, (buffers, inverters), problems = trace_scan_input(netlist, bit)
        enables = []
        for name, cell, _ in flops:
            enable = netlist.pins[name].get("SE")
            if enable is None:
                problems.append(f"SE of {name} is open or tied")
                enables.append("open")
                continue
            cells, inversions, problem = trace_scan_enable(netlist, enable)
            if problem:
                problems.append(f"SE of {name}: {problem}")
                enables.append("not traced")
            elif inversions % 2:
                problems.append(f"SE of {name} reaches scan_en through {inversions} inversions (odd)")
                enables.append(f"cells {cells}, inversions {inversions}")
            else:
                enables.append(f"cells {cells}, inversions {inversions}")
        flop_text = ", ".join(f"{name} ({cell})" for name, cell, _ in flops) or "none"
        verdict = "FAIL" if problems else "PASS"
        print(f"{verdict} {bit}  SI loads {len(flops)}: {flop_text}  path buffers {buffers}, "
              f"inverters {inverters}  SE {'; '.join(enables) or 'not traced'}")
        for problem in problems[:8]:
            print(f"    {problem}")
        if len(problems) > 8:
            print(f"    and {len(problems) - 8} more")
        failures += bool(problems)

    # CHAIN COUNT
    if os.path.isfile(args.chains):
        chains = described_chains(args.chains)
        if chains is None:
            print(f"FAIL {args.chains} gives no chain count")
            failures += 1
        elif chains != len(bits):
            print(f"FAIL {len(bits)} scan_in bits against {chains} chains in {args.chains}")
            failures += 1
        else:
            print(f"PASS {len(bits)} scan_in bits and {chains} chains in {args.chains}")
    else:
        print(f"SKIP chain count: {args.chains} does not exist, so the bits are not compared")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default=os.path.join(ROOT, "build", "spm_bank", "final.v"))
    parser.add_argument("--chains", default=os.path.join(ROOT, "scan", "spm_bank.chains"))
    parser.add_argument("--top", default="spm_bank")
    args = parser.parse_args()
    try:
        result = check(args)
    except Exception as error:
        print(f"FAIL the check stopped: {type(error).__name__}: {error}")
        result = 1
    print("SCAN-ENTRY FAIL" if result else "SCAN-ENTRY PASS")
    sys.exit(result)


if __name__ == "__main__":
    main()

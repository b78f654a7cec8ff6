#!/usr/bin/env python3
import argparse
import bisect
import hashlib
import re
import sys
from pathlib import Path

root = Path(__file__).resolve().parent.parent

token_pattern = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#]|\S")
identifier = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*$")
constant = re.compile(r"\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+$")

output_pins = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}
buffer_cell = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|clkdlybuf\w+|dlygate\w+|dlymetal\w+)_\d+$")
inverter_cell = re.compile(r"sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$")
clock_gate_cell = re.compile(r"sky130_fd_sc_hd__s?dlclkp_\d+$")
clock_mux_cell = re.compile(r"sky130_fd_sc_hd__mux2_\d+$")
lockup_cell = re.compile(r"sky130_fd_sc_hd__dlxtn_\d+$")

# generated clocks by the gate that makes them, as the constraints name them
generated_clocks = {"u_clock_root.u_divider_gate.u_gate": "axi_clk"}


class NetlistError(Exception):
    pass


class ChainError(Exception):
    pass


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = {}
        self.widths = {}
        self.cells = {}
        self.connections = {}
        self.loads = {}
        self.drivers = {}
        self.aliases = {}


def display(name):
    return name[1:] if name.startswith("\\") else name


def tokenize(path):
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", lambda match: re.sub(r"[^\n]", " ", match.group(0)), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    newlines = [index for index, character in enumerate(text) if character == "\n"]
    return [(match.group(0), bisect.bisect_left(newlines, match.start()) + 1)
            for match in token_pattern.finditer(text)]


# A net expression in bits, most significant first. Escaped names keep their backslash, so that an escaped name with
# brackets never meets a bit of a bus.
def expression_bits(module, tokens, where):
    if not tokens:
        raise NetlistError(f"{where}: empty net expression")
    if tokens[0] == "{":
        if tokens[-1] != "}":
            raise NetlistError(f"{where}: unclosed concatenation")
        result = []
        part = []
        depth = 0
        for token in tokens[1:-1]:
            depth += token == "{"
            depth -= token == "}"
            if token == "," and depth == 0:
                result += expression_bits(module, part, where)
                part = []
            else:
                part.append(token)
        return result + expression_bits(module, part, where)
    if len(tokens) == 1 and constant.match(tokens[0]):
        width = int(tokens[0].split("'")[0])
        return [None] * width
    name = tokens[0]
    if not identifier.match(name):
        raise NetlistError(f"{where}: cannot read net expression {' '.join(tokens)}")
    if len(tokens) == 1:
        width = module.widths.get(name)
        if width is None:
            return [name]
        high, low = width
    elif len(tokens) == 4 and tokens[1] == "[" and tokens[2].isdigit() and tokens[3] == "]":
        return [f"{name}[{tokens[2]}]"]
    elif len(tokens) == 6 and tokens[1] == "[" and tokens[3] == ":" and tokens[5] == "]" \
            and tokens[2].isdigit() and tokens[4].isdigit():
        high, low = int(tokens[2]), int(tokens[4])
    else:
        raise NetlistError(f"{where}: cannot read net expression {' '.join(tokens)}")
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def read_declaration(module, statement, where):
    keyword = statement[0]
    names = statement[1:]
    width = None
    if names and names[0] == "[":
        if len(names) < 6 or names[2] != ":" or names[4] != "]" or not (names[1].isdigit() and names[3].isdigit()):
            raise NetlistError(f"{where}: cannot read the range of a {keyword} declaration")
        width = (int(names[1]), int(names[3]))
        names = names[5:]
    if not names or names[-1] == "," or any(name != "," for name in names[1::2]):
        raise NetlistError(f"{where}: cannot read a {keyword} declaration")
    for name in names[0::2]:
        if not identifier.match(name):
            raise NetlistError(f"{where}: {name} is not a name")
        module.widths[name] = width
        if keyword != "wire":
            module.ports[name] = keyword


def read_instance(module, statement, where):
    if len(statement) < 4 or not identifier.match(statement[0]) or not identifier.match(statement[1]) \
            or statement[2] != "(" or statement[-1] != ")":
        raise NetlistError(f"{where}: cannot parse {' '.join(statement[:6])}")
    cell, instance = statement[0], statement[1]
    if instance in module.cells:
        raise NetlistError(f"{where}: instance {display(instance)} appears twice")
    pins = {}
    index = 3
    end = len(statement) - 1
    while index < end:
        if statement[index] != "." or index + 2 >= end or statement[index + 2] != "(":
            raise NetlistError(f"{where}: {display(instance)} has a connection that is not by name")
        pin = statement[index + 1]
        depth = 0
        stop = index + 2
        while stop < end:
            depth += statement[stop] == "("
            depth -= statement[stop] == ")"
            if depth == 0:
                break
            stop += 1
        if depth != 0:
            raise NetlistError(f"{where}: unbalanced connection of {display(instance)}.{pin}")
        inside = statement[index + 3:stop]
        pins[pin] = expression_bits(module, inside, where) if inside else []
        index = stop + 1
        if index < end:
            if statement[index] != ",":
                raise NetlistError(f"{where}: {display(instance)} has a connection that is not by name")
            index += 1
    module.cells[instance] = cell
    module.connections[instance] = pins


def parse(path):
    if not path.is_file():
        raise NetlistError(f"netlist {path} does not exist")
    tokens = tokenize(path)
    modules = {}
    position = 0
    while position < len(tokens):
        token, line = tokens[position]
        if token != "module" or position + 1 >= len(tokens):
            raise NetlistError(f"{path}:{line}: cannot parse '{token}' outside a module")
        module = Module(tokens[position + 1][0], path)
        modules[module.name] = module
        while position < len(tokens) and tokens[position][0] != ";":
            position += 1
        position += 1
        while True:
            if position >= len(tokens):
                raise NetlistError(f"{path}: module {display(module.name)} has no endmodule")
            token, line = tokens[position]
            if token == "endmodule":
                position += 1
                break
            end = position
            while end < len(tokens) and tokens[end][0] not in (";", "endmodule"):
                end += 1
            if end == len(tokens) or tokens[end][0] != ";":
                raise NetlistError(f"{path}:{line}: statement without a semicolon")
            statement = [text for text, _ in tokens[position:end]]
            where = f"{path}:{line}"
            position = end + 1
            if token in ("input", "output", "inout", "wire"):
                read_declaration(module, statement, where)
            elif token == "assign":
                if "=" not in statement:
                    raise NetlistError(f"{where}: cannot parse an assign")
                equal = statement.index("=")
                targets = expression_bits(module, statement[1:equal], where)
                sources = expression_bits(module, statement[equal + 1:], where)
                if len(targets) != len(sources):
                    raise NetlistError(f"{where}: assign of {len(sources)} bits to {len(targets)}")
                for target, source in zip(targets, sources):
                    module.aliases[target] = source
            else:
                read_instance(module, statement, where)
    return modules


def port_bits(module, name):
    width = module.widths[name]
    if width is None:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


# Pin bits of every instance, with the loads and the driver of every net. A bus pin of a module takes the bits of its
# port; a bus pin of a cell counts down to bit 0.
def connect(modules):
    for module in modules.values():
        for instance, cell in module.cells.items():
            child = modules.get(cell)
            if child is None and not cell.startswith("sky130_"):
                raise NetlistError(f"{module.path}: {display(instance)} is a {display(cell)}, which no netlist defines")
            bits = {}
            for pin, nets in module.connections[instance].items():
                if child is not None:
                    if pin not in child.ports:
                        raise NetlistError(f"{module.path}: {display(instance)} has no port {pin}")
                    names = port_bits(child, pin)
                    if nets and len(nets) != len(names):
                        raise NetlistError(f"{module.path}: {display(instance)}.{pin} takes {len(names)} bits, "
                                           f"not {len(nets)}")
                elif len(nets) == 1:
                    names = [pin]
                else:
                    names = [f"{pin}[{len(nets) - 1 - offset}]" for offset in range(len(nets))]
                for name, net in zip(names, nets):
                    bits[name] = net
                    if net is None:
                        continue
                    is_output = child.ports[name.split("[")[0]] == "output" if child else pin in output_pins \
                        or pin.startswith("dout")
                    if is_output:
                        module.drivers[net] = (instance, name)
                    else:
                        module.loads.setdefault(net, []).append((instance, name))
            module.connections[instance] = bits


class Design:
    def __init__(self, modules, top):
        self.modules = modules
        self.top = top
        self.domains = {}
        self.enables = {}

    def module(self, path):
        module = self.modules[self.top]
        for instance in path:
            module = self.modules[module.cells[instance]]
        return module

    # The net that a module net is at its source: through assigns, and out of the module through its input ports.
    def source(self, path, net):
        while True:
            module = self.module(path)
            while net in module.aliases:
                net = module.aliases[net]
            if net is None or not path or module.ports.get(net.split("[")[0]) != "input":
                return path, net
            parent = self.module(path[:-1])
            net = parent.connections[path[-1]].get(net)
            path = path[:-1]

    # The clock domain of a clock net, named by the generated clock nearest the root on its way back, or by the
    # functional clock port.
    def domain(self, path, net):
        key = (path, net)
        if key in self.domains:
            return self.domains[key]
        path, net = self.source(path, net)
        module = self.module(path)
        domain = None
        if net is None:
            raise ChainError(f"a clock pin in {'/'.join(map(display, path)) or self.top} is tied")
        if net in module.ports:
            domain = display(net)
        elif net not in module.drivers:
            raise ChainError(f"clock net {display(net)} has no driver")
        else:
            instance, pin = module.drivers[net]
            cell = module.cells[instance]
            if buffer_cell.match(cell) or inverter_cell.match(cell):
                domain = self.domain(path, module.connections[instance].get("A"))
            elif clock_gate_cell.match(cell):
                domain = self.domain(path, module.connections[instance].get("CLK"))
                if display(instance) in generated_clocks:
                    domain = generated_clocks[display(instance)]
            elif clock_mux_cell.match(cell):
                # scan_clk enters on A1 and replaces every domain alike, so a domain keeps its functional name
                domain = self.domain(path, module.connections[instance].get("A0"))
            else:
                raise ChainError(f"clock net {display(net)} is driven by {display(instance)} ({cell})")
        self.domains[key] = domain
        return domain

    # Inversions between the scan_en port and a net, or an error where the net comes from anything else.
    def enable_parity(self, path, net):
        key = (path, net)
        if key in self.enables:
            return self.enables[key]
        path, net = self.source(path, net)
        module = self.module(path)
        if net is None:
            raise ChainError("scan enable tied to a constant")
        if net == "scan_en" and not path:
            parity = 0
        elif net not in module.drivers:
            raise ChainError(f"scan enable net {display(net)} does not come from scan_en")
        else:
            instance, pin = module.drivers[net]
            cell = module.cells[instance]
            if buffer_cell.match(cell):
                parity = self.enable_parity(path, module.connections[instance].get("A"))
            elif inverter_cell.match(cell):
                parity = 1 - self.enable_parity(path, module.connections[instance].get("A"))
            else:
                raise ChainError(f"scan enable net {display(net)} is driven by {display(instance)} ({cell})")
        self.enables[key] = parity
        return parity

    # The scan inputs that a net reaches through buffers and inverters, with the inversions on the way. A net
    # reaches a scan_out port only as an output port of its own module, and a partition only at a scan_in pin.
    def scan_loads(self, path, net):
        module = self.module(path)
        found = []
        seen = set()
        pending = [(net, 0)]
        while pending:
            current, parity = pending.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            pending += [(target, parity) for target, source in module.aliases.items() if source == current]
            if current.startswith("scan_out[") and module.ports.get("scan_out") == "output":
                found.append(("port", current, parity))
            for instance, pin in module.loads.get(current, []):
                cell = module.cells[instance]
                pins = module.connections[instance]
                if buffer_cell.match(cell) and pin == "A":
                    pending.append((pins.get("X"), parity))
                elif inverter_cell.match(cell) and pin == "A":
                    pending.append((pins.get("Y"), 1 - parity))
                elif pin == "SCD":
                    found.append(("flop", instance, parity))
                elif lockup_cell.match(cell) and pin == "D":
                    found.append(("lockup", instance, parity))
                elif cell in self.modules and pin.startswith("scan_in["):
                    found.append(("block", instance, parity, pin))
        return found

    def trace(self, chain):
        path = ()
        net = f"scan_in[{chain}]"
        flops = []
        members = set()
        lockups = []
        crossings = []
        inversions = 0
        pending_lockup = None
        while True:
            links = self.scan_loads(path, net)
            where = "/".join(map(display, path + (net,)))
            if len(links) != 1:
                names = ", ".join("/".join(map(display, path + (link[1],))) for link in links)
                after = f" after {flops[-1][0]}" if flops else ""
                raise ChainError(f"breaks at net {where}{after}, which reaches {len(links)} scan inputs"
                                 + (f" ({names})" if names else ""))
            kind, name, parity = links[0][:3]
            inversions += parity
            if kind == "port" and path:
                net = self.module(path[:-1]).connections[path[-1]].get(name)
                if net is None:
                    raise ChainError(f"{display(path[-1])}/{name} is unconnected")
                crossings.append(name)
                path = path[:-1]
                continue
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    raise ChainError(f"ends at {name}")
                break
            if kind == "block":
                crossings.append(links[0][3])
                path = path + (name,)
                net = links[0][3]
                continue
            instance = path + (name,)
            if instance in members:
                raise ChainError(f"loops back to {'/'.join(map(display, instance))}")
            members.add(instance)
            module = self.module(path)
            pins = module.connections[name]
            label = "/".join(map(display, instance))
            if kind == "flop":
                try:
                    inverted = self.enable_parity(path, pins.get("SCE"))
                    domain = self.domain(path, pins.get("CLK"))
                except ChainError as error:
                    raise ChainError(f"at {label}: {error}")
                if inverted:
                    raise ChainError(f"at {label}: scan enable inverted")
                if flops and domain != flops[-1][1]:
                    if pending_lockup is None:
                        raise ChainError(f"{label} ({domain}) follows {flops[-1][0]} ({flops[-1][1]}) without a "
                                         f"lockup latch")
                    lockups.append((pending_lockup, flops[-1][0], flops[-1][1], domain))
                pending_lockup = None
                flops.append((label, domain))
            else:
                if not flops:
                    raise ChainError(f"lockup latch {label} stands before the first flop")
                try:
                    gate = self.domain(path, pins.get("GATE_N"))
                except ChainError as error:
                    raise ChainError(f"at {label}: {error}")
                if gate != flops[-1][1]:
                    raise ChainError(f"lockup latch {label} is clocked by {gate}, the flop before it by "
                                     f"{flops[-1][1]}")
                pending_lockup = label
            net = pins.get("Q")
            if net is None:
                raise ChainError(f"{label} drives no net from Q")
        return flops, lockups, crossings, inversions


def scan_flop_count(modules, name):
    module = modules[name]
    count = 0
    for instance, cell in module.cells.items():
        if cell in modules:
            count += scan_flop_count(modules, cell)
        elif "SCD" in module.connections[instance]:
            count += 1
    return count


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def literal(text):
    return f"``{text}``"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="build/signoff/jet_trigger/layout/final.v")
    parser.add_argument("--partition", default="build/signoff/jet_finder/layout/final.v")
    parser.add_argument("--output", default="doc/scan_chains.rst")
    parser.add_argument("--run", help="run that made the netlists, for the fragment's first line")
    parser.add_argument("--order", help="file for every chain's flops in shift order, nearest scan_in first")
    arguments = parser.parse_args()

    # Relative paths are taken from the repository, wherever the script is called from.
    netlists = [Path(arguments.top), Path(arguments.partition)]
    output = root / arguments.output
    try:
        modules = {}
        for netlist in netlists:
            found = parse(netlist if netlist.is_absolute() else root / netlist)
            for name in found:
                if name in modules:
                    raise NetlistError(f"module {display(name)} is defined twice")
            modules.update(found)
        for name in ("jet_trigger", "jet_finder"):
            if name not in modules:
                raise NetlistError(f"no netlist defines {name}")
        connect(modules)
    except (NetlistError, OSError) as error:
        print(f"FAIL: {error}")
        return 1

    design = Design(modules, "jet_trigger")
    top = modules["jet_trigger"]
    if top.widths.get("scan_in") is None or top.widths.get("scan_out") != top.widths["scan_in"]:
        print("FAIL: jet_trigger has no scan_in and scan_out buses of one width")
        return 1
    chains = len(port_bits(top, "scan_in"))

    failed = False
    order = []
    rows = []
    lockup_rows = []
    stitched = 0
    longest = 0
    for chain in range(chains):
        try:
            flops, lockups, crossings, inversions = design.trace(chain)
        except ChainError as error:
            print(f"FAIL: chain {chain} {error}")
            failed = True
            continue
        if not flops:
            print(f"FAIL: chain {chain} holds no flop")
            failed = True
            continue
        instances = sorted({label.split("/")[0] if "/" in label else "jet_trigger" for label, _ in flops})
        levels = sorted({"partition" if "/" in label else "top" for label, _ in flops}, reverse=True)
        domains = {}
        for _, domain in flops:
            domains[domain] = domains.get(domain, 0) + 1
        order += [f"{chain} {position} {label} {domain}" for position, (label, domain) in enumerate(flops)]
        stitched += len(flops)
        longest = max(longest, len(flops))
        print(f"chain {chain:2d}: {len(flops)} flops in {', '.join(instances)}, {len(lockups)} lockup latches, "
              f"{inversions} inversions")
        rows.append([
            str(chain),
            literal(f"scan_in[{chain}]"),
            literal(f"scan_out[{chain}]"),
            f"{len(flops):,}",
            ", ".join(f"{literal(domain)} ({count:,})" for domain, count in domains.items()),
            " and ".join(levels),
            ", ".join(literal(instance) for instance in instances),
            ", ".join(literal(pin) for pin in crossings) or "\\-",
            str(len(lockups)),
            "yes" if inversions % 2 else "no",
        ])
        for latch, flop, source, target in lockups:
            lockup_rows.append([str(chain), literal(latch), literal(flop), literal(source), literal(target)])

    total = scan_flop_count(modules, "jet_trigger")
    print(f"{total} scan flops in the design, {stitched} on the chains")
    if not failed and stitched != total:
        print(f"FAIL: {total - stitched} scan flops are on no chain")
        failed = True
    if failed:
        print(f"FAIL: {output} is left unchanged")
        return 1

    hashes = ", ".join(f"{netlist} {hashlib.sha256((root / netlist).read_bytes()).hexdigest()[:12]}"
                       for netlist in netlists)
    run = f" (run {arguments.run})" if arguments.run else ""
    lines = [f".. Generated by scripts/scan_chains.py from {arguments.top} and {arguments.partition}{run}.",
             f"   sha256 {hashes}", ""]
    lines += table(["Chain", "Scan in", "Scan out", "Flops", "Clock domains (flops)", "Level", "Instance",
                    "Partition pins", "Lockup latches", "Inverting"], rows)
    lines += [""]
    lines += table(["Chain", "Lockup latch", "After flop", "From", "To"], lockup_rows) if lockup_rows \
        else ["No chain crosses from one clock domain to another."]
    lines += [""]
    lines += table(["Item", "Value"], [
        ["chains", str(chains)],
        ["scan flops", f"{stitched:,}"],
        ["shift cycles per load, the longest chain", f"{longest:,}"],
        ["shift time per load at 20 MHz", f"{longest * 0.05:.1f} us"],
        ["lockup latches", str(len(lockup_rows))],
    ])
    output.write_text("\n".join(lines) + "\n")
    if arguments.order:
        (root / arguments.order).write_text("\n".join(order) + "\n")
    print(f"pass: {chains} chains traced, longest {longest} flops, written to {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

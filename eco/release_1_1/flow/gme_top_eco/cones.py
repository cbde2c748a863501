"""usage: cones.py NEW_SYNTH OLD_SYNTH FINAL_NETLIST INSTANCE ROOTS PLAN

ROOTS lines: 'new' (every register that only the new netlist has),
'register NAME' or 'output PORT[BIT]' of INSTANCE whose function changes.
"""

import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "H", "L", "CON", "SN", "GCLK"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram|gme_tile)")


def strip(text):
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return text


def name_of(token):
    token = token.strip()
    if token.startswith("\\"):
        token = token[1:]
    return token.strip()


def split_modules(text):
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)\s*\((.*?)\);(.*?)\bendmodule", text, flags=re.S):
        modules[name_of(match.group(1))] = match.group(3)
    return modules


IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"
INSTANCE = re.compile(r"^\s*(" + IDENTIFIER + r")\s*(" + IDENTIFIER + r")\s*\((.*)\)\s*$", flags=re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", flags=re.S)


def widths(body):
    sizes = {}
    for match in re.finditer(r"\b(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*;", body):
        if match.group(2):
            sizes[name_of(match.group(5))] = (int(match.group(3)), int(match.group(4)))
    return sizes


def bits(expression, sizes):
    """The bit names of a connection, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        parts = [part for part in re.split(r",(?![^\[]*\])", expression.strip("{} \n")) if part.strip()]
        return [bit for part in parts for bit in bits(part, sizes)]
    if re.fullmatch(r"\d+'[hbd][0-9a-fA-FxXzZ]+", expression):
        return ["const:" + expression]
    if not expression:
        return [None]
    name = name_of(expression)
    if name in sizes and "[" not in name:
        high, low = sizes[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def parse(body):
    """Cells of a module body: name -> (master, {pin: [bits]})."""
    sizes = widths(body)
    cells = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or re.match(r"^(input|output|inout|wire|assign|reg)\b", statement):
            continue
        match = INSTANCE.match(statement + " ")
        if not match:
            continue
        master, name, connections = name_of(match.group(1)), name_of(match.group(2)), match.group(3)
        pins = {pin: bits(expression, sizes) for pin, expression in CONNECTION.findall(connections)}
        cells[name] = (master, pins)
    return cells, sizes


def assigns(body):
    found = {}
    for match in re.finditer(r"\bassign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[\w\[\]']+)\s*;", body):
        found[name_of(match.group(1))] = name_of(match.group(2))
    return found


class Netlist:
    def __init__(self, cells):
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in cells.items():
            for pin, nets in pins.items():
                net = nets[0]
                if net is None:
                    continue
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def sequential(self, name):
        return bool(SEQUENTIAL.match(self.cells[name][0]))


def module_of(modules, instance):
    for name in modules:
        if name.endswith("." + instance) or name == instance:
            return name
    raise SystemExit(f"no module for instance {instance}")


def main():
    new_path, old_path, final_path, instance, roots_path, plan_path = sys.argv[1:]
    new_modules = split_modules(strip(open(new_path).read()))
    old_modules = split_modules(strip(open(old_path).read()))
    final_modules = split_modules(strip(open(final_path).read()))
    top = "gme_top"

    new_module, sizes = parse(new_modules[module_of(new_modules, instance)])
    old_module, _ = parse(old_modules[module_of(old_modules, instance)])
    new_cells = Netlist(new_module)
    old_cells = Netlist(old_module)
    old_top, _ = parse(old_modules[top])
    final, _ = parse(final_modules[top])
    final_cells = Netlist(final)
    for body in (new_modules[module_of(new_modules, instance)], old_modules[module_of(old_modules, instance)]):
        if assigns(body):
            raise SystemExit(f"assign statements in {instance}: not handled")

    # the roots: pins whose new cone is built
    new_registers = sorted(name for name, (master, _) in new_module.items()
                           if new_cells.sequential(name) and name not in old_module)
    roots = []
    for line in open(roots_path):
        words = line.split()
        if not words:
            continue
        if words[0] == "new":
            roots += [("register", name) for name in new_registers]
        else:
            roots.append((words[0], words[1]))

    # new cone, from each root back to registers, module inputs and constants
    cone = set()
    boundary = set()
    pending = []
    for kind, name in roots:
        if kind == "register":
            if name not in new_module:
                raise SystemExit(f"register {name} is not in the new netlist")
            pending.append(new_module[name][1]["D"][0])
        elif kind == "output":
            pending.append(name)
        else:
            raise SystemExit(f"unknown root kind {kind}")
    outputs = re.findall(r"\boutput\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*;", new_modules[module_of(new_modules, instance)])
    kept_outputs = set()
    for high, low, port in outputs:
        port = name_of(port)
        if high:
            kept_outputs.update(f"{port}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1))
        else:
            kept_outputs.add(port)
    kept_outputs -= {name for kind, name in roots if kind == "output"}
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("const:"):
            raise SystemExit(f"constant {net} in the cone: not handled")
        if net not in new_cells.driver or net in kept_outputs:
            boundary.add(net)
            continue
        cell, _ = new_cells.driver[net]
        if new_cells.sequential(cell):
            boundary.add(net)
            continue
        cone.add(cell)
        for pin, nets in new_module[cell][1].items():
            if pin not in OUTPUT_PINS:
                pending.append(nets[0])

    # each boundary net as a net of the routed top
    old_instance = old_top[instance][1]
    port_bits = {}
    for port, nets in old_instance.items():
        if port in sizes:
            high, low = sizes[port]
            step = -1 if high >= low else 1
            for bit, net in zip(range(high, low + step, step), nets):
                port_bits[f"{port}[{bit}]"] = net
        else:
            port_bits[port] = nets[0]
    mapped = {}
    new_flop_nets = {}
    for net in sorted(boundary):
        cell = new_cells.driver.get(net)
        if cell and new_cells.sequential(cell[0]):
            name, pin = cell
            if name in new_registers:
                new_flop_nets[net] = name
                continue
            final_name = f"{instance}/{name}"
            if final_name not in final:
                raise SystemExit(f"register {final_name} is not in the routed top")
            mapped[net] = final[final_name][1][pin][0]
            continue
        # an unchanged output, as the routed top has it
        if net in kept_outputs:
            if port_bits.get(net) not in final_cells.driver:
                raise SystemExit(f"module output {net} has no driven net in the routed top")
            mapped[net] = port_bits[net]
            continue
        # a module input: a surviving load of it in the released module, else the top net
        candidates = []
        for load, pin in old_cells.loads.get(net, []):
            final_name = f"{instance}/{load}"
            if final_name in final and pin in final[final_name][1]:
                candidates.append(final[final_name][1][pin][0])
        if candidates:
            mapped[net] = sorted(candidates)[0]
        elif net in port_bits and port_bits[net] in final_cells.driver:
            mapped[net] = port_bits[net]
        else:
            raise SystemExit(f"module input {net} has no net in the routed top")

    # names in the routed top
    def final_net(net):
        if net in mapped:
            return mapped[net]
        return f"{instance}/eco_{net.strip('_')}"

    def final_cell(name):
        if name in new_registers:
            return f"{instance}/{name}"
        return f"{instance}/eco_{name.strip('_')}"

    plan = []
    created_nets = set()
    for cell in sorted(cone) + new_registers:
        master, pins = new_module[cell]
        connections = []
        for pin, nets in sorted(pins.items()):
            if cell in new_registers and pin == "CLK":
                continue
            net = final_net(nets[0])
            if nets[0] not in mapped:
                created_nets.add(net)
            connections += [pin, net]
        plan.append(("cell", final_cell(cell), master, *connections))
    for net in sorted(created_nets):
        if net in final_cells.driver or net in final_cells.loads:
            raise SystemExit(f"net {net} is already in the routed top")
    net_entries = [("net", net) for net in sorted(created_nets)]

    # pins of the routed top moved onto the new cones
    rewired = []
    for kind, name in roots:
        if kind == "register" and name not in new_registers:
            rewired.append((f"{instance}/{name}", "D", final_net(new_module[name][1]["D"][0])))
        elif kind == "output":
            top_net = port_bits[name]
            top_loads = [load for load, (_, pins) in old_top.items()
                         if load != instance and any(top_net in nets for nets in pins.values())]
            for load in top_loads:
                module = module_of(old_modules, load)
                inner, inner_sizes = parse(old_modules[module])
                inner_cells = Netlist(inner)
                port_name = None
                for port_key, nets in old_top[load][1].items():
                    if top_net in nets:
                        index = nets.index(top_net)
                        if port_key in inner_sizes:
                            high, low = inner_sizes[port_key]
                            bit = high - index if high >= low else high + index
                            port_name = f"{port_key}[{bit}]"
                        else:
                            port_name = port_key
                for flop, pin in inner_cells.loads.get(port_name, []):
                    if not inner_cells.sequential(flop) or pin != "D":
                        raise SystemExit(f"{top_net} reaches {load}/{flop} pin {pin}, not a register input")
                    rewired.append((f"{load}/{flop}", "D", final_net(name)))
    for cell, pin, _ in rewired:
        if cell not in final or pin not in final[cell][1]:
            raise SystemExit(f"{cell}/{pin} is not in the routed top")

    # old cells left without a load once the pins have moved
    old_cone = set()
    pending = [final[cell][1][pin][0] for cell, pin, _ in rewired]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen or net not in final_cells.driver:
            continue
        seen.add(net)
        cell, _ = final_cells.driver[net]
        if final_cells.sequential(cell):
            continue
        old_cone.add(cell)
        for pin, nets in final[cell][1].items():
            if pin not in OUTPUT_PINS and nets[0]:
                pending.append(nets[0])
    loads = defaultdict(set)
    for net, pins in final_cells.loads.items():
        for cell, pin in pins:
            loads[net].add((cell, pin))
    for cell, pin, _ in rewired:
        loads[final[cell][1][pin][0]].discard((cell, pin))
    for net in mapped.values():
        loads[net].add(("new", "cone"))
    removed = set()
    changed = True
    while changed:
        changed = False
        for cell in sorted(old_cone - removed):
            outputs = [nets[0] for pin, nets in final[cell][1].items() if pin in OUTPUT_PINS and nets[0]]
            if all(not loads[net] for net in outputs):
                removed.add(cell)
                changed = True
                for pin, nets in final[cell][1].items():
                    if pin not in OUTPUT_PINS and nets[0]:
                        loads[nets[0]].discard((cell, pin))

    with open(plan_path, "w") as out:
        for entry in net_entries + plan:
            out.write(" ".join("{" + word + "}" for word in entry) + "\n")
        for cell, pin, net in rewired:
            out.write(f"rewire {{{cell}}} {pin} {{{net}}}\n")
        for cell in sorted(removed):
            out.write(f"remove {{{cell}}}\n")
    print(f"cone {len(cone)} cells and {len(new_registers)} new registers, {len(boundary)} inputs "
          f"({len(new_flop_nets)} from new registers), {len(created_nets)} new nets, "
          f"{len(rewired)} pins moved, {len(removed)} old cells without a load")


if __name__ == "__main__":
    main()

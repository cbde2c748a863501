# Verilator reads none of the kit's sequential primitives, so every cell of
# the routed netlists gets a zero-delay model written from its TT Liberty,
# with the Liberty's pin names.

import gzip
import re
import sys


class Unmodelled(Exception):
    pass


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def groups(text, keyword):
    """Yield (name, body) of every `keyword (name) { ... }` group in text."""
    for match in re.finditer(r"\b%s\s*\(([^)]*)\)\s*\{" % keyword, text):
        depth = 1
        position = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            if brace is None:
                raise ValueError("unbalanced braces after %s (%s)" % (keyword, match.group(1)))
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        yield match.group(1).strip().strip('"'), text[match.end():position - 1]


def attribute(body, name):
    match = re.search(r"\b%s\s*:\s*\"?([^\";]*)\"?\s*;" % name, body)
    return match.group(1).strip() if match else None


def expression(function, pins):
    """Liberty boolean function in Verilog syntax."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*+^&|()']|\S", function)
    out = []
    for index, token in enumerate(tokens):
        if token in ("*", "&"):
            out.append("&")
        elif token in ("+", "|"):
            out.append("|")
        elif token == "!":
            out.append("~")
        elif token in ("^", "(", ")"):
            out.append(token)
        elif token in ("0", "1"):
            out.append("1'b" + token)
        elif re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", token):
            if token not in pins:
                raise ValueError("function %r names %s, which is no pin" % (function, token))
            out.append(token)
        else:
            raise ValueError("function %r: cannot read %r" % (function, token))

        # juxtaposition is an AND in Liberty
        if index + 1 < len(tokens):
            this, following = token, tokens[index + 1]
            if (this == ")" or re.fullmatch(r"\w+", this)) and (following in ("(", "!") or re.fullmatch(r"\w+", following)):
                out.append("&")
    return " ".join(out)


def model(cell, body):
    pins = {}
    for name, pin_body in groups(body, "pin"):
        pins[name] = (attribute(pin_body, "direction"), pin_body)
    ports = [name for name, (direction, _) in pins.items() if direction in ("input", "output")]
    lines = ["module %s(%s);" % (cell, ", ".join(ports))]
    for name in ports:
        lines.append("  %s %s;" % (pins[name][0], name))

    states = list(groups(body, "ff"))
    if len(states) > 1:
        raise ValueError("%s has %d ff groups" % (cell, len(states)))
    for names, ff_body in states:
        state, inverse = [part.strip() for part in names.split(",")]
        clock = attribute(ff_body, "clocked_on")
        edge = "negedge" if clock.startswith("!") else "posedge"
        clock = clock.lstrip("!")
        if attribute(ff_body, "clear") or attribute(ff_body, "preset"):
            raise Unmodelled("%s: asynchronous clear or preset" % cell)
        known = set(ports) | {state, inverse}
        lines.append("  reg %s;" % state)
        lines.append("  wire %s = ~%s;" % (inverse, state))
        lines.append("  always @(%s %s) %s <= %s;" % (edge, clock, state, expression(attribute(ff_body, "next_state"), known)))
        pins[state] = ("internal", "")
        pins[inverse] = ("internal", "")

    gating = attribute(body, "clock_gating_integrated_cell")
    if gating is not None:
        if gating != "latch_posedge_precontrol":
            raise Unmodelled("%s: clock gate style %s" % (cell, gating))
        clock = [name for name, (_, pin_body) in pins.items() if attribute(pin_body, "clock_gate_clock_pin") == "true"]
        enable = [name for name, (_, pin_body) in pins.items() if attribute(pin_body, "clock_gate_enable_pin") == "true"]
        test = [name for name, (_, pin_body) in pins.items() if attribute(pin_body, "clock_gate_test_pin") == "true"]
        output = [name for name, (_, pin_body) in pins.items() if attribute(pin_body, "clock_gate_out_pin") == "true"]
        if len(clock) != 1 or len(enable) != 1 or len(output) != 1 or len(test) > 1:
            raise ValueError("%s: clock gate pins not found" % cell)
        open_term = " | ".join(enable + test)
        lines.append("  reg state;")
        lines.append("  always_latch if (!%s) state = %s;" % (clock[0], open_term))
        lines.append("  assign %s = %s & state;" % (output[0], clock[0]))
        lines.append("endmodule")
        return "\n".join(lines)

    if list(groups(body, "latch")) or list(groups(body, "statetable")):
        raise Unmodelled("%s: latch or state table" % cell)

    for name in ports:
        direction, pin_body = pins[name]
        if direction != "output":
            continue
        function = attribute(pin_body, "function")
        if function is None:
            raise ValueError("%s: output %s has no function" % (cell, name))
        known = set(pins)
        lines.append("  assign %s = %s;" % (name, expression(function, known)))
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    output, libraries = sys.argv[1], sys.argv[2:]
    modules = {}
    skipped = []
    for library in libraries:
        for cell, body in groups(read(library), "cell"):
            if cell in modules:
                continue
            if not re.search(r"\bpin\s*\(", body):
                modules[cell] = "module %s();\nendmodule" % cell
                continue
            try:
                modules[cell] = model(cell, body)
            except Unmodelled as reason:
                skipped.append(str(reason))
    with open(output, "w") as handle:
        handle.write("// written by signoff/own/power_cells.py from the kit's TT Liberty\n")
        handle.write("/* verilator lint_off UNOPTFLAT */\n")
        for cell in sorted(modules):
            handle.write(modules[cell] + "\n")
    print("%d cell models from %d libraries, %d cells left out (a netlist that uses one fails to build)" % (len(modules), len(libraries), len(skipped)))
    for reason in skipped:
        print("  " + reason)


if __name__ == "__main__":
    main()

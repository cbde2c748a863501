import re
import sys


def fail(message):
    print("power_saif: " + message)
    sys.exit(1)


def main():
    if len(sys.argv) < 3:
        fail("usage: power_saif.py SAIF SCOPE=OUT ...")
    saif = sys.argv[1]
    scopes = {}
    for argument in sys.argv[2:]:
        scope, _, out = argument.partition("=")
        scopes[tuple(scope.split("/"))] = out

    found = {scope: [] for scope in scopes}
    stack = []
    duration = timescale = None
    with open(saif) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            if text.startswith("(INSTANCE "):
                stack.append(("instance", text.split(None, 1)[1].replace("\\", "")))
                continue
            if text == "(NET":
                stack.append(("net", None))
                continue
            if text == ")":
                if stack:
                    stack.pop()
                continue
            match = re.fullmatch(r"\((DURATION|TIMESCALE)\s+(\S+)\s*\)", text)
            if match:
                if match.group(1) == "DURATION":
                    duration = float(match.group(2))
                else:
                    unit = re.fullmatch(r"(\d+)\s*(s|ms|us|ns|ps|fs)", match.group(2))
                    if unit is None:
                        fail("%s:%d: timescale %s" % (saif, number, match.group(2)))
                    timescale = int(unit.group(1)) * {"s": 1, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}[unit.group(2)]
                continue
            if text.startswith("(SAIFILE") or re.fullmatch(r"\((SAIFVERSION|DIRECTION|PROGRAM_NAME|DIVIDER|VENDOR|VERSION|DESIGN|DATE)\b.*\)", text):
                continue
            match = re.fullmatch(r"\((\S+)((?:\s*\((?:T0|T1|TX|TZ|TB|TC|IG)\s+\d+\))+)\s*\)", text)
            if match is None or not stack or stack[-1][0] != "net":
                fail("%s:%d: cannot read %r" % (saif, number, text[:120]))

            # a pin is a net of an instance one level below a scope
            path = tuple(name for kind, name in stack if kind == "instance")
            scope = path[:-1]
            if scope not in found:
                continue
            values = dict((key, int(value)) for key, value in re.findall(r"\((T0|T1|TX|TZ|TB|TC|IG)\s+(\d+)\)", match.group(2)))
            pin = path[-1] + "/" + match.group(1).replace("\\", "")
            found[scope].append((pin, values.get("TC", 0), values.get("T1", 0)))

    if duration is None or timescale is None or duration <= 0:
        fail("%s has no duration or timescale" % saif)
    seconds = duration * timescale
    for scope, out in scopes.items():
        pins = found[scope]
        if not pins:
            fail("no instance pins under %s in %s" % ("/".join(scope), saif))
        with open(out, "w") as handle:
            handle.write("set power_duration_ns %.4f\n" % (seconds * 1e9))
            for pin, toggles, high in pins:
                if re.search(r"[{}\\\s]", pin):
                    fail("pin name %r cannot be written to Tcl" % pin)
                handle.write("activity {%s} %.6g %.6f\n" % (pin, toggles / seconds, high / duration))
        print("%s: %d pins, %.1f ns" % (out, len(pins), seconds * 1e9))


if __name__ == "__main__":
    main()

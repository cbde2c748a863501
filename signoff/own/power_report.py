import argparse
import re
import sys
from collections import defaultdict

MINIMUM_SHARE = 95.0
GROUPS = ["clock buffers and inverters", "clock gates", "flop clock pins", "register data", "combinational", "macros", "leakage"]
CLOCK_GROUPS = GROUPS[:3]


def fail(message):
    print("POWER FAIL: " + message)
    sys.exit(1)


def read_table(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail("%s: %s" % (path, error.strerror))
    if not lines:
        fail("%s is empty" % path)
    header = lines[0].split("\t")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail("%s:%d: %d fields, %d expected" % (path, number, len(fields), len(header)))
        rows.append(dict(zip(header, fields)))
    return rows


def read_summary(path):
    summary = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                match = re.fullmatch(r"(\w+) (\S+)", line.strip())
                if match is None:
                    fail("%s:%d: cannot read %r" % (path, number, line.strip()))
                summary[match.group(1)] = float(match.group(2))
    except OSError as error:
        fail("%s: %s" % (path, error.strerror))
    for key in ("duration_ns", "pins", "annotated", "annotated_from_trace", "clock_pins", "share"):
        if key not in summary:
            fail("%s has no %s" % (path, key))
    return summary


def number(row, key, path):
    try:
        return float(row[key])
    except ValueError:
        fail("%s: %s of %s is %r" % (path, key, row["instance"], row[key]))


def tile_unit(name, on_clock):
    if on_clock:
        return "clock tree"
    match = re.match(r"(?:full|split)\.lanes\[(\d+)\]", name)
    if match:
        return "lane %s multiplier" % match.group(1)
    for pattern, unit in [
        (r"(?:full|split)\.tree", "tree"),
        (r"(?:full|split)\.operands", "operands"),
        (r"(?:full|split)\.control", "control"),
        (r"regfile/", "regfile"),
        (r"chain/", "chain"),
        (r"(rst_n|feed_\w+|rf_\w+)_q\b", "pin registers"),
        (r"hold\d", "hold buffers"),
        (r"input\d", "input buffers"),
        (r"output\d", "output buffers"),
        (r"scan_enable_", "scan enable tree"),
        (r"(load_slew|wire|rebuffer|split|max_length|place|clone|repair)\d", "repair buffers"),
    ]:
        if re.match(pattern, name):
            return unit
    return "tile glue logic"


def top_unit(name, cell, on_clock):
    if cell.startswith("fakeram"):
        return "SRAM " + re.sub(r"\.ram/ram$", "", name)
    if on_clock:
        return "clock tree"
    for pattern, unit in [
        (r"hold\d", "hold buffers"),
        (r"input\d", "input buffers"),
        (r"output\d", "output buffers"),
        (r"scan_enable_", "scan enable tree"),
        (r"(load_slew|wire|rebuffer|split|max_length|place|clone|repair)\d", "repair buffers"),
    ]:
        if re.match(pattern, name):
            return unit
    first = re.split(r"[/]", name)[0]
    match = re.match(r"tiles\[\d+\]\.(\w+)", first)
    if match:
        return "tiles[*]." + match.group(1)
    match = re.match(r"([A-Za-z]\w*?)(\.|\[|$)", first)
    if match and "/" in name:
        return match.group(1)
    return "top registers and glue"


def split_power(rows, path, level):
    """Power of every group and unit in watts, from one copy's instance table."""
    groups = defaultdict(float)
    units = defaultdict(lambda: defaultdict(float))
    counts = defaultdict(lambda: [0, 0])
    for row in rows:
        name, cell, kind = row["instance"], row["cell"], row["kind"]
        if level == "top" and cell.startswith("gme_tile"):
            continue
        on_clock = row["clock"] == "1"
        internal = number(row, "internal_w", path)
        switching = number(row, "switching_w", path)
        leakage = number(row, "leakage_w", path)
        clock_pin = number(row, "clock_pin_internal_w", path)
        dynamic = internal + switching
        if kind == "macro":
            parts = {"macros": dynamic}
        elif on_clock:
            parts = {"clock buffers and inverters": dynamic}
        elif kind == "gate":
            parts = {"clock gates": dynamic}
        elif kind == "flop":
            parts = {"flop clock pins": clock_pin, "register data": dynamic - clock_pin}
        else:
            parts = {"combinational": dynamic}
        parts["leakage"] = leakage
        unit = tile_unit(name, on_clock) if level == "tile" else top_unit(name, cell, on_clock)
        counts[unit][0] += 1
        counts[unit][1] += kind == "flop"
        for group, watts in parts.items():
            groups[group] += watts
            units[unit][group] += watts
    return groups, units, counts


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def milliwatts(watts):
    return "%.3f" % (watts * 1e3)


def gate_rates(path):
    rates = defaultdict(list)
    for row in read_table(path):
        clock = number(row, "clock_density", path)
        gated = number(row, "gated_density", path)
        name = re.sub(r"\[\d+\]", "[*]", re.sub(r"/icg$", "", row["instance"]))
        rates[name].append(gated / clock if clock > 0 else 0.0)
    return rates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--level", choices=["tile", "top"], required=True)
    parser.add_argument("--copies", nargs="+", required=True)
    parser.add_argument("--breakdown", action="store_true")
    arguments = parser.parse_args()

    out = []
    totals = {}
    low = []
    duration = None
    for copy in arguments.copies:
        summary = read_summary("%s/%s.summary" % (arguments.folder, copy))
        path = "%s/%s.instances.tsv" % (arguments.folder, copy)
        groups, units, counts = split_power(read_table(path), path, arguments.level)
        totals[copy] = (summary, groups, units, counts)
        if summary["share"] < MINIMUM_SHARE:
            low.append(copy)
        if duration is not None and abs(summary["duration_ns"] - duration) > 1e-3:
            fail("%s ran %.1f ns, other copies %.1f ns" % (copy, summary["duration_ns"], duration))
        duration = summary["duration_ns"]

    # totals of every copy
    rows = []
    whole = 0.0
    for copy in arguments.copies:
        summary, groups, _, _ = totals[copy]
        total = sum(groups.values())
        whole += total
        clock = sum(groups[group] for group in CLOCK_GROUPS)
        rows.append([copy, milliwatts(clock), milliwatts(groups["register data"]), milliwatts(groups["combinational"]),
                     milliwatts(groups["macros"]), milliwatts(groups["leakage"]), milliwatts(total),
                     "%.2f" % (total * duration * 1e-9 * 1e9), "%.2f %%" % summary["share"]])
    if len(arguments.copies) > 1:
        rows.append(["sum", "", "", "", "", "", milliwatts(whole), "%.2f" % (whole * duration), ""])
    out.append("power at the workload, TT, %.1f ns of the workload run (%s)" % (duration, arguments.level))
    out.append(table(["copy", "clock mW", "register data mW", "combinational mW", "macros mW", "leakage mW", "total mW", "energy nJ", "annotated"], rows))
    for copy in arguments.copies:
        summary = totals[copy][0]
        out.append("annotated %s: %d of %d pins (%.2f %%, at least %.0f %%), %d from the trace of the run, of which %d ungated clock pins take the bench's clock"
                   % (copy, summary["annotated"], summary["pins"], summary["share"], MINIMUM_SHARE, summary["annotated_from_trace"], summary["clock_pins"]))

    if arguments.breakdown:
        for copy in arguments.copies:
            _, groups, units, counts = totals[copy]
            total = sum(groups.values())
            out.append("")
            out.append("%s by group" % copy)
            out.append(table(["group", "mW", "share"], [[group, milliwatts(groups[group]), "%.1f %%" % (100 * groups[group] / total)] for group in GROUPS]
                             + [["total", milliwatts(total), "100.0 %"]]))
            out.append("")
            out.append("%s by unit" % copy)
            unit_rows = []
            for unit in sorted(units, key=lambda unit: -sum(units[unit].values())):
                parts = units[unit]
                unit_rows.append([unit, counts[unit][0], counts[unit][1], milliwatts(sum(parts[group] for group in CLOCK_GROUPS)),
                                  milliwatts(parts["register data"]), milliwatts(parts["combinational"] + parts["macros"]),
                                  milliwatts(parts["leakage"]), milliwatts(sum(parts.values()))])
            out.append(table(["unit", "cells", "flops", "clock mW", "register data mW", "logic mW", "leakage mW", "total mW"], unit_rows))

            out.append("")
            out.append("%s clock gate enable rates (gated clock toggles over source clock toggles)" % copy)
            rates = gate_rates("%s/%s.gates.tsv" % (arguments.folder, copy))
            out.append(table(["clock gate", "gates", "mean", "lowest", "highest"],
                             [[name, len(values), "%.3f" % (sum(values) / len(values)), "%.3f" % min(values), "%.3f" % max(values)]
                              for name, values in sorted(rates.items())]))
        out.append("")
        out.append("flop clock pin power: a second report with every flop's D, SI, SE and QN at no activity, so that only the "
                   "clock pin's internal power is left; register data is the rest of the flop's internal and switching power")

    text = "\n".join(out)
    print(text)
    with open("%s/%s.rpt" % (arguments.folder, "breakdown_" + arguments.level if arguments.breakdown else "copies"), "w") as handle:
        handle.write(text + "\n")
    if low:
        fail("annotated share below %.0f %% on %s" % (MINIMUM_SHARE, " ".join(low)))
    print("POWER PASS")


if __name__ == "__main__":
    main()

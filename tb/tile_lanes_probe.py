#!/usr/bin/env python3

import concurrent.futures
import os
import shutil
import subprocess
import sys

CONTROL = "rtl/tile/gme_tile_control_split.sv"
TREE = "rtl/tile/gme_tile_tree_split.sv"
OPERANDS = "rtl/tile/gme_tile_operands_split.sv"
RUNS = ["mf", "gram", "mixed", "regfile", "reset", "extremes"]

CHANGES = [
    (CONTROL, "4'(next_product[2:0]) + 4'(LANES) >= 4'd8;", "4'(next_product[2:1]) + 4'(LANES) >= 4'd8;"),
    (CONTROL, "4'(next_product[2:0]) + 4'(LANES) > 4'd8);", "4'(next_product[2:0]) + 4'(LANES) >= 4'd8);"),
    (CONTROL, "if (next_product >= 7'd64) begin", "if (next_product > 7'd64) begin"),
    (CONTROL, "next_product + 7'(lane) < 7'd64;", "next_product + 7'(lane) <= 7'd64;"),
    (CONTROL, "read_sample <= next_valid && !next_gram;", "read_sample <= next_valid;"),
    (CONTROL, "next_layer_b = read_layer_a + 3'd1;", "next_layer_b = read_layer_a;"),
    (CONTROL, "if (read_layer_a == 3'd7) begin", "if (read_layer_a == 3'd6) begin"),
    (CONTROL, "(!next_half || LANES + lane < 8)", "(!next_half || LANES + lane <= 8)"),
    (CONTROL, "lane_row_b[lane] <= !next_gram && offset[3];", "lane_row_b[lane] <= offset[3];"),
    (CONTROL, "contribution_valid <= partial_valid && partial_last;", "contribution_valid <= partial_valid;"),
    (CONTROL, "next_row_b = next_gram ? next_layer_b :", "next_row_b = next_gram ? next_layer_a :"),
    (TREE, "(partial_first ? 20'sd0 : accumulator_real) + partial_low_real;", "accumulator_real + partial_low_real;"),
    (TREE, "accumulator_imag <= partial_last ? partial_high_imag : joined_imag;", "accumulator_imag <= joined_imag;"),
    (OPERANDS, "assign sample_enable = start && !start_gram;", "assign sample_enable = start;"),
    (OPERANDS, "{16{lane_antenna[lane][antenna] && !mask[antenna]}}", "{16{lane_antenna[lane][antenna]}}"),
    (OPERANDS, "assign source_a = lane_row_b[lane] ? read_data_b : read_data_a;", "assign source_a = read_data_a;"),
]


def sources():
    tile = sorted(os.path.join("rtl/tile", name) for name in os.listdir("rtl/tile") if name.endswith(".sv"))
    return ["rtl/lib/gme_clock_gate.sv"] + tile


def failing_runs(folder, files, lanes):
    cell_models = os.path.join(os.environ["FLOW_HOME"],
                               "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
    build = subprocess.run(
        ["verilator", "--binary", "--timing", "-j", "2", "--timescale", "1ns/1ps", "--x-initial", "unique",
         "--x-assign", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", f"-GLANES={lanes}",
         "--top-module", "gme_tile_lanes_tb", "-Mdir", folder, "-o", "bench"]
        + files + ["tb/gme_tile_lanes_tb.sv", "-v", cell_models],
        capture_output=True, text=True)
    if build.returncode != 0:
        raise RuntimeError(f"{folder}: the bench does not build")
    failed = []
    for run in RUNS:
        try:
            output = subprocess.run(
                [os.path.join(folder, "bench"), "+verilator+seed+1", "+verilator+rand+reset+2", f"+test={run}",
                 "+period_ns=1"], capture_output=True, text=True, timeout=60).stdout
        except subprocess.TimeoutExpired:
            failed.append(run + " (hang)")
            continue
        lines = [line for line in output.splitlines() if not line.startswith("- ")]
        if not lines or lines[-1] != "BENCH PASS" or "BENCH FAIL" in output:
            failed.append(run)
    return failed


def probe(number):
    path, old, new = CHANGES[number]
    folder = os.path.join("build/tile_lanes/probe", str(number))
    shutil.rmtree(folder, ignore_errors=True)
    files = []
    for source in sources():
        copy = os.path.join(folder, "src", source)
        os.makedirs(os.path.dirname(copy), exist_ok=True)
        text = open(source).read()
        if source == path:
            if text.count(old) != 1:
                raise RuntimeError(f"change {number}: the old text is not found once in {path}")
            text = text.replace(old, new)
        open(copy, "w").write(text)
        files.append(copy)
    return [failing_runs(os.path.join(folder, f"lanes_{lanes}"), files, lanes) for lanes in (6, 7)]


def main():
    if "FLOW_HOME" not in os.environ:
        sys.exit("FLOW_HOME is not set")
    with concurrent.futures.ThreadPoolExecutor(5) as pool:
        results = list(pool.map(probe, range(len(CHANGES))))
    for number, ((path, old, new), result) in enumerate(zip(CHANGES, results)):
        verdicts = [f"{lanes} lanes: " + (", ".join(failed) if failed else "not caught")
                    for lanes, failed in zip((6, 7), result)]
        print(f"{number:2d} {os.path.basename(path)}: {old} -> {new}")
        print("   " + "; ".join(verdicts))


if __name__ == "__main__":
    main()

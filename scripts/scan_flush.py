#!/usr/bin/env python3
import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
TOP = "doorway_txs"
MEMORY_MODELS = ["fakeram7_256x32", "fakeregfile_64x64", "fakeram7_64x21"]
THRESHOLDS = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
COMBINATIONAL_LIBRARIES = [("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120")]
SEQUENTIAL_LIBRARY = ("SEQ", "220123")
EXTRA_CYCLES = 100
LONGEST_RUN = 32
SIMULATION_TIMEOUT = 1800


class FlushError(Exception):
    pass


# CHAIN REPORT
def read_chains(path):
    header = re.compile(r"chain (\d+) clock (\S+) length (\d+) in scan_in\[(\d+)\] out scan_out\[(\d+)\]")
    chains = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = header.fullmatch(line.strip())
        if match and not line[0].isspace():
            index, clock, length, scan_in, scan_out = match.groups()
            if not int(index) == int(scan_in) == int(scan_out):
                raise FlushError(f"{path}:{number}: chain {index} uses scan_in[{scan_in}] and scan_out[{scan_out}]")
            chains.append({"index": int(index), "clock": clock, "length": int(length), "flops": []})
        elif line[0].isspace() and chains and len(line.split()) == 1:
            chains[-1]["flops"].append(plain_name(line.strip()))
        else:
            raise FlushError(f"{path}:{number}: unparsed line: {line}")

    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            raise FlushError(f"chain {chain['index']}: length {chain['length']} but {len(chain['flops'])} flops listed")
    return chains


def plain_name(name):
    return name.lstrip("\\").replace("\\", "")


# NETLIST
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}


def read_netlist(path):
    text = Path(path).read_text()
    match = re.search(r"^\s*module\s+" + TOP + r"\s*\((.*?)^\s*endmodule", text, re.S | re.M)
    if not match:
        raise FlushError(f"{path}: no module {TOP}")
    body = match.group(1)

    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", body, re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 0
        for name in names.split(","):
            ports[name.strip()] = (direction, width)

    instances = {}
    positions = {}
    for statement in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M):
        cell, name = statement.groups()
        if cell not in KEYWORDS:
            instances[plain_name(name)] = cell
            positions[plain_name(name)] = match.start(1) + statement.start()
    return text, ports, instances, positions


# CELL MODELS
# Combinational cells come from the Liberty functions through Yosys. The
# sequential cells, the clock gates and the physical-only cells are modelled
# here. An unknown clear or set leaves the flop unknown.
SEQUENTIAL_MODELS = [
    (r"SDFH", ["CLK", "D", "QN", "SE", "SI"], """
  reg state;
  always @(posedge CLK) state <= SE ? SI : D;
  assign QN = ~state;"""),
    (r"SDFL", ["CLK", "D", "QN", "SE", "SI"], """
  reg state;
  always @(negedge CLK) state <= SE ? SI : D;
  assign QN = ~state;"""),
    (r"DFFASRHQN", ["CLK", "D", "QN", "RESETN", "SETN"], """
  reg state;
  always @(posedge CLK)
    if (SETN === 1'b1 && RESETN === 1'b1) state <= D;
    else if (SETN !== 1'b0 && RESETN !== 1'b0) state <= 1'bx;
  always @(SETN or RESETN)
    if (SETN === 1'b0) state <= 1'b1;
    else if (RESETN === 1'b0) state <= 1'b0;
    else if (SETN !== 1'b1 || RESETN !== 1'b1) state <= 1'bx;
  assign QN = ~state;"""),
    (r"DFFHQN", ["CLK", "D", "QN"], """
  reg state;
  always @(posedge CLK) state <= D;
  assign QN = ~state;"""),
    (r"DFFLQN", ["CLK", "D", "QN"], """
  reg state;
  always @(negedge CLK) state <= D;
  assign QN = ~state;"""),
    (r"DFFHQ", ["CLK", "D", "Q"], """
  reg state;
  always @(posedge CLK) state <= D;
  assign Q = state;"""),
    (r"DFFLQ", ["CLK", "D", "Q"], """
  reg state;
  always @(negedge CLK) state <= D;
  assign Q = state;"""),
    (r"DHL", ["CLK", "D", "Q"], """
  reg state;
  always @(CLK or D) if (CLK) state <= D;
  assign Q = state;"""),
    (r"DLL", ["CLK", "D", "Q"], """
  reg state;
  always @(CLK or D) if (!CLK) state <= D;
  assign Q = state;"""),
    (r"ICG", ["CLK", "ENA", "GCLK", "SE"], """
  reg enable;
  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;"""),
]
OUTPUT_PINS = {"Q", "QN", "GCLK"}


def library_cells(text):
    cells = {}
    for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
        name = chunk.split(")")[0].strip().strip('"')
        pins = re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", chunk)
        cells[name] = sorted(pins)
    return cells


def sequential_models(flow_home):
    lines = []
    for threshold in THRESHOLDS:
        family, date = SEQUENTIAL_LIBRARY
        path = Path(flow_home) / f"platforms/asap7/lib/NLDM/asap7sc7p5t_{family}_{threshold}_SS_nldm_{date}.lib"
        for cell, pins in library_cells(path.read_text()).items():
            for prefix, model_pins, body in SEQUENTIAL_MODELS:
                if not re.match(prefix + r"x\d", cell):
                    continue
                signal_pins = sorted(set(pins) - {"IQ", "IQN"})
                if signal_pins != model_pins:
                    raise FlushError(f"{cell}: pins {signal_pins} differ from the model's {model_pins}")
                declarations = ", ".join(("output " if pin in OUTPUT_PINS else "input ") + pin for pin in model_pins)
                lines.append(f"module {cell} ({declarations});{body}\nendmodule\n")
                break
    return "\n".join(lines)


def physical_models(flow_home):
    lines = []
    for suffix in THRESHOLDS.values():
        path = Path(flow_home) / f"platforms/asap7/lef/asap7sc7p5t_28_{suffix}_1x_220121a.lef"
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1\b", path.read_text(), re.S | re.M):
            pins = re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\b", body, re.S | re.M)
            uses = [re.search(r"^\s*USE (\w+)", pin, re.M) for _, pin in pins]
            if pins and all(use and use.group(1) in ("POWER", "GROUND") for use in uses):
                lines.append(f"module {name} ();\nendmodule\n")
    return "\n".join(lines)


def write_cell_models(flow_home, folder):
    library_folder = Path(flow_home) / "platforms/asap7/lib/NLDM"
    commands = []
    for threshold in THRESHOLDS:
        for family, date in COMBINATIONAL_LIBRARIES:
            path = library_folder / f"asap7sc7p5t_{family}_{threshold}_SS_nldm_{date}.lib.gz"
            if not path.is_file():
                raise FlushError(f"missing Liberty file {path}")
            commands.append(f"read_liberty {path}")
    combinational = folder / "cells_liberty.v"
    commands.append(f"write_verilog -noattr {combinational}")
    script = folder / "cells_liberty.ys"
    script.write_text("\n".join(commands) + "\n")
    run(["yosys", "-q", "-l", str(folder / "cells_liberty.log"), "-s", str(script)], folder / "yosys.out")

    behavioural = folder / "cells_behavioural.v"
    behavioural.write_text(sequential_models(flow_home) + "\n" + physical_models(flow_home))
    return [combinational, behavioural]


def modelled_cells(paths):
    cells = set()
    for path in paths:
        cells.update(re.findall(r"^module\s+(\w+)", Path(path).read_text(), re.M))
    return cells


def run(command, log, timeout=None, folder=None):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout, cwd=folder)
        except FileNotFoundError:
            raise FlushError(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            raise FlushError(f"{command[0]} ran past {timeout} s, see {log}")
    if result.returncode != 0:
        tail = "".join(Path(log).read_text().splitlines(True)[-20:])
        raise FlushError(f"{command[0]} failed with exit code {result.returncode}, see {log}\n{tail}")


# TESTBENCH
# Inputs change at the start of a cycle, scan_out is sampled one unit before
# the rising edge of both clocks. Every input and every flop starts unknown.
def write_testbench(ports, cycles, folder):
    fixed = {"scan_en": "1", "rst_n": "1", "axi_rst_n": "1"}
    needed = {"clk", "axi_clk", "scan_in", "scan_out", *fixed}
    missing = sorted(needed - set(ports))
    if missing:
        raise FlushError(f"{TOP} has no port {', '.join(missing)}")

    declarations = []
    settings = []
    connections = []
    for name, (direction, width) in ports.items():
        vector = f"[{width - 1}:0] " if width else ""
        if direction == "output":
            declarations.append(f"  wire {vector}{name};")
        elif direction == "input":
            declarations.append(f"  reg {vector}{name};")
            if name not in ("clk", "axi_clk", "scan_in"):
                settings.append(f"    {name} = {fixed.get(name, '0')};")
        else:
            raise FlushError(f"{TOP} port {name} is {direction}")
        connections.append(f"    .{name}({name})")

    width = ports["scan_in"][1]
    text = f"""`timescale 1ns / 1ps
module scan_flush_tb;
{chr(10).join(declarations)}
  reg [{width - 1}:0] pattern [0:{cycles - 1}];
  integer cycle;
  integer file;

  {TOP} dut (
{("," + chr(10)).join(connections)}
  );

  initial begin
    $readmemb("pattern.mem", pattern);
    file = $fopen("scan_out.txt", "w");
    #1;
{chr(10).join(settings)}
    clk = 1'b0;
    axi_clk = 1'b0;
    scan_in = {width}'b0;
    #4;

    // SHIFT
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      #4;
      $fdisplay(file, "%b", scan_out);
      #1;
      clk = 1'b1;
      axi_clk = 1'b1;
      #5;
      clk = 1'b0;
      axi_clk = 1'b0;
    end

    $fclose(file);
    $display("SHIFTED %0d CYCLES", {cycles});
    $finish;
  end
endmodule
"""
    path = folder / "scan_flush_tb.v"
    path.write_text(text)
    return path


# PATTERN
# Each chain gets its own sequence of runs of random length, so a chain that
# takes its data from another chain fails too. Runs rather than random bits
# keep the functional logic quiet, which makes the simulation about four times
# faster, and a delay that is off by any amount still fails at the next edge.
def write_pattern(width, cycles, folder):
    sequences = []
    for index in range(width):
        generator = random.Random(1000 + index)
        bit = generator.choice("01")
        sequence = ""
        while len(sequence) < cycles:
            sequence += bit * generator.randint(1, LONGEST_RUN)
            bit = "1" if bit == "0" else "0"
        sequences.append(sequence[:cycles])
    lines = ["".join(sequences[index][cycle] for index in reversed(range(width))) for cycle in range(cycles)]
    (folder / "pattern.mem").write_text("\n".join(lines) + "\n")
    return sequences


def read_outputs(folder, width, cycles):
    lines = (folder / "scan_out.txt").read_text().split()
    if len(lines) != cycles or any(len(line) != width for line in lines):
        raise FlushError(f"{folder / 'scan_out.txt'}: expected {cycles} samples of {width} bits")
    return ["".join(line[width - 1 - index] for line in lines).lower() for index in range(width)]


# JUDGEMENT
# A chain passes when scan_out from cycle n on is the scan_in of n cycles
# before, all true or all inverted, with n the reported length.
INVERT = str.maketrans("01", "10")


def measured_delay(sent, seen, window):
    for delay in range(len(seen) - window + 1):
        tail = seen[delay:]
        head = sent[:len(tail)]
        if tail == head:
            return delay, "true"
        if tail == head.translate(INVERT):
            return delay, "inverted"
    return None, None


def judge(chain, sent, seen):
    length = chain["length"]
    unknown = [cycle for cycle, bit in enumerate(seen) if bit not in "01"]
    known = unknown[-1] + 1 if unknown else 0
    polarity = "inverted" if seen[length] != sent[0] else "true"
    mismatch = None
    for cycle in range(length, len(seen)):
        expected = sent[cycle - length].translate(INVERT) if polarity == "inverted" else sent[cycle - length]
        if seen[cycle] != expected:
            mismatch = cycle, expected
            break
    if mismatch is None:
        return True, f"length {length}, delay {length} cycles, {polarity}, scan_out known from cycle {known}"

    cycle, expected = mismatch
    delay, found = measured_delay(sent, seen, EXTRA_CYCLES)
    measured = f"measured delay {delay} cycles, {found}" if delay is not None else "no constant delay matches"
    value = f"{seen[cycle]}, expected {expected}" if seen[cycle] in "01" else "unknown"
    return False, (f"length {length}, scan_out[{chain['index']}] is {value} at cycle {cycle} "
                   f"(bit {cycle - length} of the pattern), {measured}")


def flush(netlist, chains_path, folder, flow_home):
    started = time.monotonic()
    folder.mkdir(parents=True, exist_ok=True)
    chains = read_chains(chains_path)
    _, ports, instances, _ = read_netlist(netlist)
    width = ports.get("scan_in", (None, 0))[1]
    if sorted(chain["index"] for chain in chains) != list(range(width)):
        raise FlushError(f"chain report has chains {sorted(chain['index'] for chain in chains)}, "
                         f"scan_in has {width} bits")

    # CHAIN FLOPS
    placed = {}
    for chain in chains:
        if ports.get(chain["clock"], ("",))[0] != "input":
            raise FlushError(f"chain {chain['index']}: clock {chain['clock']} is not an input of {TOP}")
        for flop in chain["flops"]:
            if flop in placed:
                raise FlushError(f"{flop} is on chains {placed[flop]} and {chain['index']}")
            placed[flop] = chain["index"]
            cell = instances.get(flop)
            if cell is None:
                raise FlushError(f"chain {chain['index']}: {flop} is not in the netlist")
            if not re.match(r"(SDFH|DFFASRHQN)x", cell):
                raise FlushError(f"chain {chain['index']}: {flop} is a {cell}")
    unchained = sorted(name for name, cell in instances.items()
                       if re.match(r"(SDF|DFF|DHL|DLL)", cell) and name not in placed)
    if unchained:
        raise FlushError(f"{len(unchained)} flops are on no chain, first {unchained[0]}")

    # MODELS
    models = write_cell_models(flow_home, folder)
    memories = [REPOSITORY / "sim" / f"{memory}.sv" for memory in MEMORY_MODELS]
    known = modelled_cells(models) | set(MEMORY_MODELS)
    unmodelled = sorted(set(instances.values()) - known)
    if unmodelled:
        raise FlushError(f"no model for {', '.join(unmodelled)}")

    # SIMULATION
    cycles = 2 * max(chain["length"] for chain in chains) + EXTRA_CYCLES
    sequences = write_pattern(width, cycles, folder)
    testbench = write_testbench(ports, cycles, folder)
    executable = folder / "scan_flush.vvp"
    run(["iverilog", "-g2012", "-o", str(executable), "-s", "scan_flush_tb",
         *map(str, models + memories), str(netlist), str(testbench)], folder / "compile.log")
    warnings = [line for line in (folder / "compile.log").read_text().splitlines() if "warning" in line.lower()]
    if warnings:
        raise FlushError(f"{len(warnings)} compile warnings, first: {warnings[0]}")
    compiled = time.monotonic()
    log = folder / "simulation.log"
    run(["vvp", "-n", str(executable)], log, timeout=SIMULATION_TIMEOUT, folder=folder)
    if f"SHIFTED {cycles} CYCLES" not in log.read_text():
        raise FlushError(f"simulation did not finish, see {log}")
    outputs = read_outputs(folder, width, cycles)

    # RESULTS
    failed = []
    for chain in sorted(chains, key=lambda chain: chain["index"]):
        passed, message = judge(chain, sequences[chain["index"]], outputs[chain["index"]])
        print(f"chain {chain['index']} {chain['clock']}: {'PASS' if passed else 'FAIL'} {message}")
        if not passed:
            failed.append(chain["index"])
    finished = time.monotonic()
    print(f"{len(instances)} cells, {len(placed)} chain flops, {cycles} shift cycles, "
          f"compile {compiled - started:.0f} s, simulation {finished - compiled:.0f} s")
    return failed


# SELF-TEST
# The bad copy has two broken links: on one chain a flop takes its scan input
# from the flop two steps back, which shortens the chain by one, and on
# another a flop's scan input is tied low. The check must fail on exactly
# those two chains.
def break_chains(text, chains, instances, positions):
    candidates = sorted((chain for chain in chains if chain["length"] >= 2), key=lambda chain: chain["index"])
    if len(candidates) < 2:
        raise FlushError("self-test: needs two chains of at least two flops")
    skipped, tied = candidates[len(candidates) // 2], candidates[-1]

    def middle_pair(chain):
        for position in range(chain["length"] // 2, chain["length"]):
            before, flop = chain["flops"][position - 1], chain["flops"][position]
            if instances.get(before, "").startswith("SDFH") and instances.get(flop, "").startswith("SDFH"):
                return before, flop
        raise FlushError(f"self-test: chain {chain['index']} has no two scan flops in a row")

    def scan_input(name):
        start = positions[name]
        statement = re.compile(r".*?\)\s*;", re.S).match(text, start)
        pin = re.compile(r"\.SI\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)").search(text, start, statement.end())
        if not pin:
            raise FlushError(f"self-test: {name} has no SI connection")
        return pin.start(1), pin.end(1), pin.group(1).strip()

    edits = []
    before, flop = middle_pair(skipped)
    source = scan_input(before)[2]
    edits.append((*scan_input(flop)[:2], source + " "))
    print(f"self-test: chain {skipped['index']}: SI of {flop} moved to {source}, the SI net of {before}")

    _, flop = middle_pair(tied)
    edits.append((*scan_input(flop)[:2], "1'b0"))
    print(f"self-test: chain {tied['index']}: SI of {flop} tied low")

    for start, end, net in sorted(edits, reverse=True):
        text = text[:start] + net + text[end:]
    return text, {skipped["index"], tied["index"]}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("chains", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    arguments = parser.parse_args()
    netlist = arguments.netlist.resolve()
    chains_path = arguments.chains.resolve()
    output = arguments.output.resolve()
    if shutil.which("iverilog") is None or shutil.which("yosys") is None:
        print("SCAN FLUSH FAIL: iverilog and yosys are needed")
        return 1

    try:
        if not arguments.self_test:
            failed = flush(netlist, chains_path, output, arguments.flow_home)
            if failed:
                print(f"SCAN FLUSH FAIL: chains {', '.join(map(str, failed))}")
                return 1
            print("SCAN FLUSH PASS")
            return 0

        folder = output / "self_test"
        folder.mkdir(parents=True, exist_ok=True)
        text, _, instances, positions = read_netlist(netlist)
        bad_text, expected = break_chains(text, read_chains(chains_path), instances, positions)
        bad = folder / "broken.v"
        bad.write_text(bad_text)
        failed = flush(bad, chains_path, folder, arguments.flow_home)
        if set(failed) != expected:
            print(f"SCAN FLUSH SELF-TEST FAIL: chains {sorted(expected)} were broken, "
                  f"the flush failed on {sorted(failed)}")
            return 1
        print(f"SCAN FLUSH SELF-TEST PASS: the flush failed on exactly the broken chains {sorted(expected)}")
        return 0
    except (FlushError, OSError) as error:
        label = "SCAN FLUSH SELF-TEST FAIL" if arguments.self_test else "SCAN FLUSH FAIL"
        print(f"{label}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# scan_shift_sim.py : shift simulation through every scan chain
# ============================================================================

import argparse
import glob
import os
import re
import signal
import subprocess
import sys
import time

LIBERTY_GROUPS = ["AO", "OA", "SIMPLE", "INVBUF", "SEQ"]
LIBERTY_FLAVOURS = ["LVT", "RVT"]
SHIFT_HALF_PERIOD_NS = 5
MESSAGE_LIMIT = 20


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


# ----------------------------------------------------------------------------
# Chain report
# ----------------------------------------------------------------------------

def database_to_verilog(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_chains(path):
    if not os.path.isfile(path):
        fail(f"no chain report {path}")
    chains = {}
    flops = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split()
            if fields[0] == "chain" and len(fields) == 7:
                index, scan_in, scan_out, domain, length, parity = fields[1:]
                if not index.isdigit() or not length.isdigit() or parity not in ("odd", "even"):
                    fail(f"{path}:{number}: unparsed chain line: {text}")
                index, length = int(index), int(length)
                if (length % 2 == 1) != (parity == "odd"):
                    fail(f"{path}:{number}: parity {parity} does not match length {length}")
                if index in chains:
                    fail(f"{path}:{number}: chain {index} given twice")
                chains[index] = {"scan_in": scan_in, "scan_out": scan_out, "domain": domain,
                                 "length": length, "flops": []}
            elif fields[0] == "flop" and len(fields) == 5:
                index, position, inversions, name = fields[1:]
                if not (index.isdigit() and position.isdigit() and inversions in ("0", "1")):
                    fail(f"{path}:{number}: unparsed flop line: {text}")
                flops.setdefault(int(index), []).append((int(position), int(inversions),
                                                         database_to_verilog(name), number))
            else:
                fail(f"{path}:{number}: unparsed line: {text}")

    if not chains:
        fail(f"{path} holds no chain")
    for index, members in flops.items():
        if index not in chains:
            fail(f"{path}: flops listed for chain {index}, which has no chain line")
    for index, chain in sorted(chains.items()):
        if chain["scan_in"] != f"scan_in[{index}]" or chain["scan_out"] != f"scan_out[{index}]":
            fail(f"{path}: chain {index} runs from {chain['scan_in']} to {chain['scan_out']}")
        members = flops.get(index, [])
        if len(members) != chain["length"]:
            fail(f"{path}: chain {index} lists {len(members)} flops for length {chain['length']}")
        for expected, (position, inversions, name, number) in enumerate(members, 1):
            if position != expected:
                fail(f"{path}:{number}: chain {index} position {position} where {expected} was due")
            if inversions != (position - 1) % 2:
                fail(f"{path}:{number}: inversion parity {inversions} at position {position}")
            chain["flops"].append(name)
    if sorted(chains) != list(range(len(chains))):
        fail(f"{path}: chains are not numbered from 0 without gaps")
    return [chains[index] for index in sorted(chains)]


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);",
                      re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", re.S)
NET = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\d+\])?")


def net_names(expression):
    return [re.sub(r"\s+", "", name) for name in NET.findall(re.sub(r"\d+'[bhd][0-9a-fA-FxXzZ]+", "", expression))]


def read_netlist(path, top):
    if not os.path.isfile(path):
        fail(f"no netlist {path}")
    with open(path) as netlist:
        text = netlist.read()
    match = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)^endmodule", text, re.S | re.M)
    if not match:
        fail(f"{path} has no module {top}")
    body = match.group(1)

    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", body, re.M):
        for name in names.split(","):
            ports.append((direction, width.strip(), name.strip()))

    declarations = re.findall(r"^\s*(?:wire|input|output)\b[^;]*;", body, re.M)
    assigns = []
    for target, source in re.findall(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*;", body, re.M):
        assigns.append((target, source))

    instances = {}
    for cell, name, connections in INSTANCE.findall(body):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: expression for pin, expression in CONNECTION.findall(connections.strip())}
        if len(pins) != len(re.findall(r"(?:^|,)\s*\.\w+\s*\(", connections.strip())):
            fail(f"{path}: unparsed connections of {name}")
        instances[name[1:] if name.startswith("\\") else name] = {"cell": cell, "text_name": name, "pins": pins}
    return ports, declarations, assigns, instances


# ----------------------------------------------------------------------------
# Shift cone
# ----------------------------------------------------------------------------

# With scan_en at 1, a scan flop ignores D and a clock gate ignores ENA, so
# only the fan-in of CLK, SE and SI (and of scan_out) is kept. D and ENA are
# tied low, which can only add failures where SE does not reach 1.
def shift_cone(instances, assigns, outputs_of):
    driver = {}
    for name, instance in instances.items():
        for pin, expression in instance["pins"].items():
            if pin in outputs_of.get(instance["cell"], ()):
                for net in net_names(expression):
                    driver[net] = name
    alias = {}
    for target, source in assigns:
        for net in net_names(target):
            alias[net] = net_names(source)

    wanted = []
    kept = set()
    for name, instance in instances.items():
        cell = instance["cell"]
        if cell.startswith("SDF") or cell.startswith("ICG"):
            kept.add(name)
            for pin, expression in instance["pins"].items():
                if pin in ("CLK", "SE", "SI"):
                    wanted.extend(net_names(expression))
    for target, source in assigns:
        if target.startswith("scan_out"):
            wanted.extend(net_names(source))

    # Repair can leave a buffer that drives a scan_out port directly
    wanted.extend(net for net in driver if net.startswith("scan_out"))

    seen = set()
    while wanted:
        net = wanted.pop()
        if net in seen:
            continue
        seen.add(net)
        wanted.extend(alias.get(net, []))
        name = driver.get(net)
        if name is None or name in kept:
            continue
        kept.add(name)
        instance = instances[name]
        for pin, expression in instance["pins"].items():
            if pin not in outputs_of.get(instance["cell"], ()):
                wanted.extend(net_names(expression))
    return kept


def write_shift_netlist(out_dir, top, ports, declarations, assigns, instances, kept):
    lines = [f"module {top} (" + ", ".join(name for _, _, name in ports) + ");"]
    lines.extend("  " + declaration.strip() for declaration in declarations)
    for target, source in assigns:
        lines.append(f"  assign {target} = {source};")
    for name in sorted(kept):
        instance = instances[name]
        pins = dict(instance["pins"])
        if instance["cell"].startswith("SDF"):
            pins["D"] = "1'b0"
        if instance["cell"].startswith("ICG"):
            pins["ENA"] = "1'b0"
        connections = ", ".join(f".{pin}({expression} )" for pin, expression in pins.items())
        lines.append(f"  {instance['cell']} {instance['text_name']} ({connections});")
    lines.append("endmodule")
    path = os.path.join(out_dir, "shift_netlist.v")
    with open(path, "w") as handle:
        handle.write("// Generated by scripts/scan_shift_sim.py\n")
        handle.write("\n".join(lines) + "\n")
    return path


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# Yosys leaves out cells described by a statetable, which ASAP7 uses for its
# clock gates. The gate latch is open while CLK is low, as in the Liberty.
CLOCK_GATE_MODEL = """
module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""


def write_cell_models(out_dir, cells_used):
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
    libraries = []
    for group in LIBERTY_GROUPS:
        for flavour in LIBERTY_FLAVOURS:
            found = sorted(glob.glob(os.path.join(kit, f"asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*")))
            if len(found) != 1:
                fail(f"expected one {group} {flavour} TT Liberty file in {kit}, found {len(found)}")
            libraries.append(found[0])

    models = os.path.join(out_dir, "cells.v")
    script = "".join(f"read_liberty -ignore_miss_func -ignore_miss_dir {library}; " for library in libraries)
    script += f"proc; opt -full; opt_clean -purge; write_verilog -noattr {models}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True, timeout=600)
    if result.returncode != 0:
        fail(f"yosys could not build cell models: {result.stderr.strip()[-500:]}")

    with open(models) as handle:
        text = handle.read()
    outputs_of = {}
    for name, body in re.findall(r"^module\s+(\S+?)\s*\(.*?\);(.*?)^endmodule", text, re.S | re.M):
        outputs_of[name] = set(re.findall(r"^\s*output\s+(\w+);", body, re.M))
    with open(models, "a") as handle:
        handle.write("\n// Clock gates, written by scan_shift_sim.py\n")
        for cell in sorted(cells_used):
            if cell.startswith("ICG") and cell not in outputs_of:
                handle.write(CLOCK_GATE_MODEL.format(name=cell))
                outputs_of[cell] = {"GCLK"}
    return models, outputs_of


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

def write_testbench(out_dir, top, ports, chains):
    longest = max(chain["length"] for chain in chains)
    fill_length = longest + 4
    walk_length = longest + len(chains) + 1
    stream_length = fill_length + walk_length
    cycles = stream_length + longest

    lines = []
    emit = lines.append
    emit("`timescale 1ns/1ps")
    emit("module scan_shift_tb;")
    emit(f"  localparam int CHAINS = {len(chains)};")
    emit(f"  localparam int FILL_LENGTH = {fill_length};")
    emit(f"  localparam int WALK_LENGTH = {walk_length};")
    emit(f"  localparam int CYCLES = {cycles};")
    emit("")

    tied = []
    for direction, width, name in ports:
        emit(f"  logic {width + ' ' if width else ''}{name};")
        if direction == "input" and name not in ("clk", "hclk", "scan_en", "scan_in"):
            tied.append(name)
    emit("")
    emit(f"  {top} dut (" + ", ".join(f".{name}({name})" for _, _, name in ports) + ");")
    emit("")

    emit("  int cycle;")
    emit("  int errors;")
    emit("  int short_flops;")
    emit("")

    emit("  // Stream per chain: 0011 fill, walking one, then zeros. The walking")
    emit("  // one enters chain c at offset c, so no two chains carry the same stream.")
    emit("  function automatic bit stream_bit(int chain, int index);")
    emit("    if (index < FILL_LENGTH) return ((index + chain) % 4) >= 2;")
    emit("    index -= FILL_LENGTH;")
    emit("    if (index < WALK_LENGTH) return index == chain;")
    emit("    return 1'b0;")
    emit("  endfunction")
    emit("")

    # One vector per chain, bit p for the flop at position p
    for index, chain in enumerate(chains):
        length = chain["length"]
        emit(f"  // Chain {index}")
        emit(f"  wire  [{length}:1] chain{index}_qn;")
        emit(f"  logic [{length}:1] chain{index}_stream;")
        emit(f"  logic [{length}:1] chain{index}_filled;")
        emit(f"  logic [{length}:1] chain{index}_seen_zero;")
        emit(f"  logic [{length}:1] chain{index}_seen_one;")
        emit(f"  logic [{length}:1] chain{index}_expected;")
        emit(f"  localparam logic [{length}:1] CHAIN{index}_ODD = {{{(length + 1) // 2}{{2'b01}}}};")
        emit(f"  assign chain{index}_qn = {{")
        for position, name in reversed(list(enumerate(chain["flops"], 1))):
            emit(f"    dut.\\{name} .QN{',' if position > 1 else ''}")
        emit("  };")
        emit("")
        emit(f"  // A flop at position p holds scan_in inverted p-1 times, and QN inverts once more")
        emit(f"  task automatic check_chain{index}();")
        emit(f"    chain{index}_expected = chain{index}_stream ^ CHAIN{index}_ODD;")
        emit(f"    if (((chain{index}_qn ^ chain{index}_expected) & chain{index}_filled) !== '0) begin")
        emit(f"      for (int position = 1; position <= {length}; position++)")
        emit(f"        if (chain{index}_filled[position] && chain{index}_qn[position] !== chain{index}_expected[position]) begin")
        emit("          errors++;")
        emit(f"          if (errors <= {MESSAGE_LIMIT})")
        emit("            $display(\"MISMATCH flop chain %0d position %0d cycle %0d: QN %b, expected %b\",")
        emit(f"                     {index}, position, cycle, chain{index}_qn[position], chain{index}_expected[position]);")
        emit("        end")
        emit("    end")
        emit(f"    chain{index}_seen_one = chain{index}_seen_one | (chain{index}_filled & chain{index}_qn);")
        emit(f"    chain{index}_seen_zero = chain{index}_seen_zero | (chain{index}_filled & ~chain{index}_qn);")
        emit(f"    if (cycle >= {length - 1} && scan_out[{index}] !== chain{index}_expected[{length}]) begin")
        emit("      errors++;")
        emit(f"      if (errors <= {MESSAGE_LIMIT})")
        emit("        $display(\"MISMATCH scan_out chain %0d cycle %0d: %b, expected %b\",")
        emit(f"                 {index}, cycle, scan_out[{index}], chain{index}_expected[{length}]);")
        emit("    end")
        emit("    if (cycle == CYCLES - 1)")
        emit(f"      for (int position = 1; position <= {length}; position++)")
        emit(f"        if (chain{index}_seen_zero[position] !== 1'b1 || chain{index}_seen_one[position] !== 1'b1) begin")
        emit("          short_flops++;")
        emit(f"          if (short_flops <= {MESSAGE_LIMIT})")
        emit("            $display(\"MISSING value at flop chain %0d position %0d\", " + str(index) + ", position);")
        emit("        end")
        emit("  endtask")
        emit("")
        emit(f"  task automatic shift_chain{index}(int index);")
        emit(f"    chain{index}_stream = {{chain{index}_stream[{length - 1}:1], stream_bit({index}, index)}};"
             if length > 1 else f"    chain{index}_stream = stream_bit({index}, index);")
        emit(f"    chain{index}_filled = {{chain{index}_filled[{length - 1}:1], 1'b1}};"
             if length > 1 else f"    chain{index}_filled = 1'b1;")
        emit("  endtask")
        emit("")

    emit("  initial begin")
    for name in tied:
        emit(f"    {name} = '0;")
    emit("    clk = 1'b0;")
    emit("    hclk = 1'b0;")
    emit("    scan_en = 1'b1;")
    emit("    errors = 0;")
    emit("    short_flops = 0;")
    for index in range(len(chains)):
        emit(f"    chain{index}_stream = '0;")
        emit(f"    chain{index}_filled = '0;")
        emit(f"    chain{index}_seen_zero = '0;")
        emit(f"    chain{index}_seen_one = '0;")
        emit(f"    scan_in[{index}] = stream_bit({index}, 0);")
    emit(f"    #{SHIFT_HALF_PERIOD_NS};")
    emit("")
    emit("    // Both clocks rise together, and scan_in moves on the falling edge")
    emit("    for (cycle = 0; cycle < CYCLES; cycle++) begin")
    for index in range(len(chains)):
        emit(f"      shift_chain{index}(cycle);")
    emit("      clk = 1'b1;")
    emit("      hclk = 1'b1;")
    emit(f"      #{SHIFT_HALF_PERIOD_NS};")
    emit("      clk = 1'b0;")
    emit("      hclk = 1'b0;")
    for index in range(len(chains)):
        emit(f"      check_chain{index}();")
    for index in range(len(chains)):
        emit(f"      scan_in[{index}] = stream_bit({index}, cycle + 1);")
    emit(f"      if (cycle % 1000 == 0) $display(\"PROGRESS cycle %0d errors %0d\", cycle, errors);")
    emit(f"      #{SHIFT_HALF_PERIOD_NS};")
    emit("    end")
    emit("")
    emit("    $display(\"RESULT cycles %0d mismatches %0d flops_without_both_values %0d\",")
    emit("             CYCLES, errors, short_flops);")
    emit("    $finish;")
    emit("  end")
    emit("endmodule")

    path = os.path.join(out_dir, "scan_shift_tb.sv")
    with open(path, "w") as handle:
        handle.write("// Generated by scripts/scan_shift_sim.py\n")
        handle.write("\n".join(lines) + "\n")
    return path, cycles


# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

def run_logged(command, log_path, timeout):
    started = time.time()
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        except FileNotFoundError:
            fail(f"{command[0]} is not installed")
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            fail(f"{command[0]} timed out after {timeout} s (log {log_path})")
    return status, time.time() - started


def tail(path, count=15):
    with open(path) as handle:
        return "".join(handle.readlines()[-count:])


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="mdu")
    arguments = parser.parse_args()

    try:
        os.makedirs(arguments.out, exist_ok=True)
        chains = read_chains(arguments.chains)
        ports, declarations, assigns, instances = read_netlist(arguments.netlist, arguments.top)
        port_names = {name for _, _, name in ports}
        for needed in ("clk", "hclk", "scan_en", "scan_in", "scan_out"):
            if needed not in port_names:
                fail(f"{arguments.netlist}: top {arguments.top} has no port {needed}")

        # Every scan flop of the netlist sits in exactly one listed chain
        listed = {}
        for index, chain in enumerate(chains):
            for name in chain["flops"]:
                if name in listed:
                    fail(f"{name} is listed in chains {listed[name]} and {index}")
                listed[name] = index
                instance = instances.get(name)
                if instance is None:
                    fail(f"chain {index} flop {name} is not in {arguments.netlist}")
                if not instance["cell"].startswith("SDF"):
                    fail(f"chain {index} flop {name} is a {instance['cell']}, not a scan flop")
        unlisted = [name for name, instance in instances.items()
                    if instance["cell"].startswith("SDF") and name not in listed]
        if unlisted:
            fail(f"{len(unlisted)} scan flops are in no chain, first {unlisted[0]}")
        print(f"scan_shift_sim: {len(chains)} chains, {len(listed)} flops, lengths "
              + " ".join(str(chain["length"]) for chain in chains))

        models, outputs_of = write_cell_models(arguments.out, {instance["cell"] for instance in instances.values()})
        kept = shift_cone(instances, assigns, outputs_of)
        missing = sorted({instances[name]["cell"] for name in kept} - set(outputs_of))
        if missing:
            fail(f"no model for cells {', '.join(missing[:10])}")
        netlist = write_shift_netlist(arguments.out, arguments.top, ports, declarations, assigns, instances, kept)
        print(f"scan_shift_sim: {len(kept)} of {len(instances)} cells drive clocks, scan enables or scan data")

        testbench, cycles = write_testbench(arguments.out, arguments.top, ports, chains)

        # Build
        program = os.path.join(arguments.out, "scan_shift_sim.vvp")
        command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", program,
                   testbench, netlist, models]
        status, build_seconds = run_logged(command, os.path.join(arguments.out, "build.log"), 900)
        if status != 0:
            fail(f"iverilog failed:\n{tail(os.path.join(arguments.out, 'build.log'))}")

        # Run
        run_log = os.path.join(arguments.out, "run.log")
        status, run_seconds = run_logged(["vvp", "-n", program], run_log, 3600)
        with open(run_log) as handle:
            output = handle.read()
        result = re.search(r"^RESULT cycles (\d+) mismatches (\d+) flops_without_both_values (\d+)$",
                           output, re.M)
        if status != 0 or not result:
            fail(f"simulation ended without a result (exit {status}):\n{tail(run_log)}")

        for line in output.splitlines():
            if line.startswith(("MISMATCH", "MISSING")):
                flop = re.search(r"flop chain (\d+) position (\d+)", line)
                if flop:
                    index, position = int(flop.group(1)), int(flop.group(2))
                    line += f" ({chains[index]['flops'][position - 1]})"
                print(f"scan_shift_sim: {line}")

        mismatches, short_flops = int(result.group(2)), int(result.group(3))
        timing = f"build {build_seconds:.0f} s, run {run_seconds:.0f} s"
        if mismatches or short_flops:
            print(f"scan_shift_sim: FAIL, {mismatches} mismatches, {short_flops} flops without both values "
                  f"over {cycles} shift cycles ({timing})")
            return 1
        print(f"scan_shift_sim: PASS, {len(listed)} flops in {len(chains)} chains passed 0 and 1, "
              f"every scan_out matched after its chain length, {cycles} shift cycles ({timing})")
        return 0

    except CheckError as error:
        print(f"scan_shift_sim: FAIL, {error}")
        return 2
    except (OSError, subprocess.SubprocessError) as error:
        print(f"scan_shift_sim: FAIL, {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())

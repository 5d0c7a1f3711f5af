#!/usr/bin/env python3
# ============================================================================
# reset_xcheck.py : four-state reset check of every control output
# ============================================================================

import argparse
import glob
import os
import re
import signal
import subprocess
import sys
import time

CLK_PERIOD_PS = 1250
HCLK_PERIOD_PS = 5000
HCLK_PHASE_PS = 1700
RESET_CYCLES = 16
RUN_CYCLES = 600

# Control outputs must be 0 or 1 from this many clk cycles after the
# release of the last reset, which is two hclk cycles
KNOWN_FROM_CYCLE = 8

# Wider outputs that are controls bit by bit
WIDE_CONTROLS = ("pred_valid", "pred_wait")

# Inputs held at fixed values, and every other input held at X
HELD_INPUTS = {
    "ld0_valid": "'0", "ld1_valid": "'0", "st_valid": "'0", "sd_valid": "'0",
    "disp_valid": "'0", "cmt_valid": "'0", "cmt_squash": "'0",
    "hsel": "'0", "htrans": "'0", "hready": "'1", "drn_ready": "'1",
    "scan_en": "'0", "scan_in": "'0",
}

SCENARIOS = ("both", "core", "fabric")


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


# The gate latch is open while CLK is low, as the kit's Liberty gives it
CLOCK_GATE_MODEL = """
module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latch;
  always @(CLK or ENA or SE) if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""


# ----------------------------------------------------------------------------
# Ports of the top
# ----------------------------------------------------------------------------

def read_ports(path, top):
    if not os.path.isfile(path):
        fail(f"no top file {path}")
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^module\s+" + re.escape(top) + r"\b(.*?)\);", text, re.S | re.M)
    if not match:
        fail(f"{path} has no module {top}")
    ports = []
    for direction, high, low, name in re.findall(
            r"^\s*(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", match.group(1), re.M):
        width = int(high) - int(low) + 1 if high else 1
        ports.append((direction, width, name))
    if not ports:
        fail(f"no ports parsed from {top} in {path}")
    return ports


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

def write_testbench(path, top, ports):
    controls = [(name, width) for direction, width, name in ports
                if direction == "output" and (width == 1 or name in WIDE_CONTROLS)]
    for name in WIDE_CONTROLS:
        if name not in [control for control, _ in controls]:
            fail(f"{top} has no output {name}")
    checked_bits = [(name, bit) for name, width in controls for bit in range(width)]

    lines = []
    emit = lines.append
    emit("`timescale 1ps/1ps")
    emit("module reset_xcheck_tb;")
    for direction, width, name in ports:
        emit(f"  logic {f'[{width - 1}:0] ' if width > 1 else ''}{name};")
    emit("")
    emit(f"  {top} dut (" + ", ".join(f".{name}({name})" for _, _, name in ports) + ");")
    emit("")

    emit("  string scenario;")
    emit("  bit checking;")
    emit("  int cycle;")
    emit(f"  int last_unknown [{len(checked_bits)}];")
    emit(f"  int first_known [{len(checked_bits)}];")
    emit("")

    emit("  // Clocks")
    emit("  initial begin")
    emit("    clk = 1'b0;")
    emit(f"    forever #{CLK_PERIOD_PS // 2} clk = ~clk;")
    emit("  end")
    emit("  initial begin")
    emit("    hclk = 1'b0;")
    emit(f"    #{HCLK_PHASE_PS};")
    emit(f"    forever #{HCLK_PERIOD_PS // 2} hclk = ~hclk;")
    emit("  end")
    emit("")

    emit("  // Sample controls between clk edges")
    emit("  always @(negedge clk) begin")
    emit("    if (checking) begin")
    for index, (name, bit) in enumerate(checked_bits):
        signal_text = f"{name}[{bit}]" if dict(controls)[name] > 1 else name
        emit(f"      if ($isunknown({signal_text})) last_unknown[{index}] = cycle;")
    emit("      cycle++;")
    emit("    end")
    emit("  end")
    emit("")

    emit("  task automatic core_reset();")
    emit("    @(negedge clk) rst_n = 1'b0;")
    emit(f"    repeat ({RESET_CYCLES}) @(negedge clk);")
    emit("    rst_n = 1'b1;")
    emit("  endtask")
    emit("")
    emit("  task automatic fabric_reset();")
    emit("    @(negedge hclk) hresetn = 1'b0;")
    emit(f"    repeat ({RESET_CYCLES}) @(negedge hclk);")
    emit("    hresetn = 1'b1;")
    emit("  endtask")
    emit("")

    emit("  initial begin")
    for direction, width, name in ports:
        if direction != "input" or name in ("clk", "hclk", "rst_n", "hresetn"):
            continue
        emit(f"    {name} = {HELD_INPUTS.get(name, chr(39) + 'x')};")
    emit("    rst_n = 1'b1;")
    emit("    hresetn = 1'b1;")
    emit("    checking = 1'b0;")
    emit("    cycle = 0;")
    emit(f"    for (int index = 0; index < {len(checked_bits)}; index++) last_unknown[index] = -1;")
    emit("    if (!$value$plusargs(\"reset=%s\", scenario)) $fatal(1, \"no +reset= given\");")
    emit("")
    emit("    // Controls before any reset, to show that the start is unknown")
    emit("    #1;")
    emit("    begin")
    emit("      int unknown = 0;")
    for name, bit in checked_bits:
        signal_text = f"{name}[{bit}]" if dict(controls)[name] > 1 else name
        emit(f"      if ($isunknown({signal_text})) unknown++;")
    emit("      $display(\"START unknown %0d\", unknown);")
    emit("    end")
    emit("")
    emit("    // The other domain is reset first where one reset acts alone, so the")
    emit("    // reset under test starts against a running, known other side.")
    emit("    case (scenario)")
    emit("      \"both\": fork core_reset(); fabric_reset(); join")
    emit("      \"core\": begin")
    emit("        fabric_reset();")
    emit("        repeat (40) @(negedge clk);")
    emit("        core_reset();")
    emit("      end")
    emit("      \"fabric\": begin")
    emit("        core_reset();")
    emit("        repeat (400) @(negedge clk);")
    emit("        fabric_reset();")
    emit("      end")
    emit("      default: $fatal(1, \"unknown scenario %s\", scenario);")
    emit("    endcase")
    emit("")
    emit("    // Cycle 0 is the first falling clk edge after the release")
    emit("    checking = 1'b1;")
    emit(f"    repeat ({RUN_CYCLES}) @(posedge clk);")
    emit("    @(posedge clk);")
    emit("    checking = 1'b0;")
    emit("")
    for index, (name, bit) in enumerate(checked_bits):
        label = f"{name}[{bit}]" if dict(controls)[name] > 1 else name
        emit(f"    $display(\"OUTPUT %s %0d\", \"{label}\", last_unknown[{index}]);")
    emit(f"    $display(\"DONE %s cycles %0d\", scenario, cycle);")
    emit("    $finish;")
    emit("  end")
    emit("endmodule")
    emit(CLOCK_GATE_MODEL)

    with open(path, "w") as handle:
        handle.write("// Generated by scripts/reset_xcheck.py\n")
        handle.write("\n".join(lines) + "\n")
    return checked_bits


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
    parser = argparse.ArgumentParser(description="Four-state reset check of the control outputs")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--models", default="models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="mdu")
    arguments = parser.parse_args()

    try:
        os.makedirs(arguments.out, exist_ok=True)
        sources = sorted(glob.glob(os.path.join(arguments.rtl, "*.sv")))
        models = sorted(glob.glob(os.path.join(arguments.models, "*.sv")))
        if not sources:
            fail(f"no RTL in {arguments.rtl}")
        if not models:
            fail(f"no macro models in {arguments.models}")
        ports = read_ports(os.path.join(arguments.rtl, f"{arguments.top}.sv"), arguments.top)
        testbench = os.path.join(arguments.out, "reset_xcheck_tb.sv")
        checked_bits = write_testbench(testbench, arguments.top, ports)

        # Icarus 13 rejects a select after a variable index into a packed
        # two-dimensional array (entry_mask[i][lane]). On a failed build the
        # RTL is simulated as Yosys elaborates it, with every register and
        # its reset kept.
        program = os.path.join(arguments.out, "reset_xcheck.vvp")
        build_log = os.path.join(arguments.out, "build_rtl.log")
        status, build_seconds = run_logged(["iverilog", "-g2012", "-s", "reset_xcheck_tb", "-o", program,
                                            testbench, *sources, *models], build_log, 600)
        view = "RTL"
        if status != 0:
            with open(build_log) as handle:
                errors = [line.strip() for line in handle if " error: " in line or ": sorry: " in line]
            print(f"reset_xcheck: Icarus rejects the RTL with {len(errors)} errors and limitations, first: "
                  f"{errors[0] if errors else tail(build_log, 1).strip()}")
            elaborated = os.path.join(arguments.out, f"{arguments.top}_elaborated.v")
            kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
            cells = sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_SEQ_LVT_TT_nldm_*.lib")))
            if len(cells) != 1:
                fail(f"expected one SEQ LVT TT Liberty file in {kit}, found {len(cells)}")
            script = (f"read_liberty -lib {cells[0]}; "
                      f"read_slang --top {arguments.top} --keep-hierarchy --ignore-assertions "
                      + " ".join(sources + models) + "; "
                      f"hierarchy -check -top {arguments.top}; proc; memory -nomap; opt_clean; "
                      f"write_verilog -noattr {elaborated}")
            status, seconds = run_logged(["yosys", "-q", "-p", script],
                                         os.path.join(arguments.out, "elaborate.log"), 600)
            build_seconds += seconds
            if status != 0:
                fail(f"yosys could not elaborate the RTL:\n{tail(os.path.join(arguments.out, 'elaborate.log'))}")
            build_log = os.path.join(arguments.out, "build.log")
            status, seconds = run_logged(["iverilog", "-g2012", "-s", "reset_xcheck_tb", "-o", program,
                                          testbench, elaborated], build_log, 600)
            build_seconds += seconds
            if status != 0:
                fail(f"iverilog failed on the elaborated RTL:\n{tail(build_log)}")
            view = "RTL as elaborated by Yosys"

        failures = 0
        run_seconds = 0.0
        for scenario in SCENARIOS:
            run_log = os.path.join(arguments.out, f"run_{scenario}.log")
            status, seconds = run_logged(["vvp", "-n", program, f"+reset={scenario}"], run_log, 600)
            run_seconds += seconds
            with open(run_log) as handle:
                output = handle.read()
            done = re.search(r"^DONE (\w+) cycles (\d+)$", output, re.M)
            start = re.search(r"^START unknown (\d+)$", output, re.M)
            results = re.findall(r"^OUTPUT (\S+) (-?\d+)$", output, re.M)
            if status != 0 or not done or not start or len(results) != len(checked_bits):
                fail(f"{scenario} run ended without its results (exit {status}):\n{tail(run_log)}")

            late = [(name, int(cycle)) for name, cycle in results if int(cycle) >= KNOWN_FROM_CYCLE]
            known_from = max(int(cycle) for _, cycle in results) + 1
            if late:
                failures += 1
                for name, cycle in late:
                    still = " and at the end" if cycle == int(done.group(2)) - 1 else ""
                    print(f"reset_xcheck: {scenario}: {name} unknown at cycle {cycle}{still}")
            summary = (f"{len(late)} control bits still unknown at cycle {KNOWN_FROM_CYCLE} or later" if late
                       else f"every control bit known from cycle {known_from}")
            print(f"reset_xcheck: {scenario}: {start.group(1)} of {len(checked_bits)} control bits unknown "
                  f"before reset, {summary}, {done.group(2)} cycles after release checked")

        timing = f"build {build_seconds:.0f} s, runs {run_seconds:.0f} s"
        if failures:
            print(f"reset_xcheck: FAIL, {failures} of {len(SCENARIOS)} resets leave a control output "
                  f"unknown from cycle {KNOWN_FROM_CYCLE}, on the {view} ({timing})")
            return 1
        print(f"reset_xcheck: PASS, every control output known from cycle {KNOWN_FROM_CYCLE} after "
              f"each of {', '.join(SCENARIOS)} resets, on the {view} ({timing})")
        return 0

    except CheckError as error:
        print(f"reset_xcheck: FAIL, {error}")
        return 2
    except OSError as error:
        print(f"reset_xcheck: FAIL, {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())

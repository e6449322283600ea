#!/usr/bin/env python3
# ============================================================================
# scan_sim.py -- gate-level scan shift simulation of every chain
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

CELL_LIBRARIES = ["AO", "OA", "SIMPLE", "INVBUF", "SEQ"]
THRESHOLDS     = ["RVT", "LVT", "SLVT"]
PATTERNS       = ["alternating", "walking one", "random", "walking zero"]
CLOCK_HALF_NS  = 5


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_chains(path):
    if not os.path.isfile(path):
        fail(f"no chain file {path}")
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            header = re.fullmatch(r"chain (\d+) (\S+) (\d+)", line)
            if header:
                chains.append({"index": int(header[1]), "clock": header[2],
                               "length": int(header[3]), "flops": []})
            elif chains and " " not in line:
                chains[-1]["flops"].append(re.sub(r"\\(.)", r"\1", line))
            else:
                fail(f"{path}:{number}: cannot parse '{line}'")
    if not chains:
        fail(f"{path} holds no chain")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            fail(f"{path}: chain {chain['index']} gives length {chain['length']} "
                 f"but lists {len(chain['flops'])} flops")
    return chains


def read_netlist(path):
    if not os.path.isfile(path):
        fail(f"no netlist {path}")
    with open(path) as handle:
        text = handle.read()
    modules = re.findall(r"^module\s+(\S+)\s*\(", text, re.M)
    if len(modules) != 1:
        fail(f"{path}: expected one module, found {len(modules)}")
    ports = []
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", text, re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        ports.append((direction, name, width, msb, lsb))
    instances = {}
    for cell, name in re.findall(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(",
                                 text, re.M):
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        instances[name[1:] if name.startswith("\\") else name] = cell
    return {"module": modules[0], "ports": ports, "instances": instances, "path": path}


def port_width(netlist, name):
    for _, port, width, _, _ in netlist["ports"]:
        if port == name:
            return width
    fail(f"{netlist['path']}: no port {name}")


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
        return name
    return "\\" + name + " "


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

def liberty_files(platform):
    directory = os.path.join(platform, "lib", "NLDM")
    if not os.path.isdir(directory):
        fail(f"no Liberty folder {directory}")
    files = []
    for threshold in THRESHOLDS:
        for library in CELL_LIBRARIES:
            pattern = re.compile(rf"asap7sc7p5t_{library}_{threshold}_TT_nldm_\d+\.lib(\.gz)?$")
            found = sorted(name for name in os.listdir(directory) if pattern.match(name))
            if not found:
                fail(f"no typical {library} {threshold} Liberty file in {directory}")
            files.append(os.path.join(directory, found[-1]))
    return files


# Clock gate model
def icg_model(name):
    return f"""module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latched;
  always_latch if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


# Lane as shift registers
def lane_model(lane_netlist, lane_chains):
    declarations = []
    for direction, name, width, msb, lsb in lane_netlist["ports"]:
        vector = f" [{msb}:{lsb}]" if msb else ""
        declarations.append(f"  {direction}{vector} {name};")
    lines = [f"module {lane_netlist['module']} ("
             + ", ".join(port[1] for port in lane_netlist["ports"]) + ");"]
    lines += declarations
    for chain in lane_chains:
        if chain["clock"] != "clk":
            fail(f"lane chain {chain['index']} is on clock {chain['clock']}, the model shifts on clk only")
        index, length = chain["index"], chain["length"]
        lines.append(f"  reg [{length - 1}:0] chain_{index};")
        # Inverting stages, as SDFH
        lines.append(f"  always @(posedge clk) if (scan_en) chain_{index} <= "
                     f"~{{chain_{index}[{length - 2}:0], scan_in[{index}]}};" if length > 1 else
                     f"  always @(posedge clk) if (scan_en) chain_{index} <= ~scan_in[{index}];")
        lines.append(f"  assign scan_out[{index}] = chain_{index}[{length - 1}];")
    for direction, name, width, _, _ in lane_netlist["ports"]:
        if direction == "output" and name != "scan_out":
            lines.append(f"  assign {name} = {width}'d0;")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def write_models(work, platform, netlist, lane):
    # Liberty cells as Verilog
    cells = os.path.join(work, "cells.v")
    script = " ".join(f"read_liberty -ignore_miss_func {path};" for path in liberty_files(platform))
    run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {cells}"],
        os.path.join(work, "yosys.log"), 600)
    with open(cells) as handle:
        defined = set(re.findall(r"^module\s+([A-Za-z0-9_]+)", handle.read(), re.M))

    # Models for the remaining cells
    extra = []
    sources = [cells]
    for cell in sorted(set(netlist["instances"].values()) - defined):
        if re.match(r"ICG", cell):
            extra.append(icg_model(cell))
        elif re.match(r"(TAPCELL|FILLER|DECAP)", cell):
            extra.append(f"module {cell}; endmodule\n")
        elif lane and cell == lane[0]["module"]:
            extra.append(lane_model(*lane))
        elif os.path.isfile(os.path.join(platform, "verilog", cell + ".v")):
            sources.append(os.path.join(platform, "verilog", cell + ".v"))
        else:
            fail(f"no simulation model for cell {cell}")
    added = os.path.join(work, "cells_added.v")
    with open(added, "w") as handle:
        handle.write("".join(extra))
    return sources + [added]


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

def bench(netlist, checks, half_ns):
    scan_in_width = port_width(netlist, "scan_in")
    lines = ["module scan_bench;",
             "  reg clk = 1'b0;",
             f"  reg [{scan_in_width - 1}:0] scan_in = '0;",
             f"  wire [{port_width(netlist, 'scan_out') - 1}:0] scan_out;",
             f"  always #{half_ns} clk = ~clk;",
             ""]

    # Device under test
    connections = []
    for direction, name, width, _, _ in netlist["ports"]:
        if direction != "input":
            if name == "scan_out":
                connections.append(".scan_out(scan_out)")
            continue
        value = {"clk": "clk", "scan_in": "scan_in"}.get(name)
        if value is None:
            value = f"{width}'d{(1 << width) - 1}" if name in ("scan_en", "test_mode", "rst_n", "axi_rst_n") \
                else f"{width}'d0"
        connections.append(f".{name}({value})")
    lines.append(f"  {netlist['module']} dut (" + ",\n    ".join(connections) + ");")
    lines.append("")

    # Counters and state per chain
    for check in checks:
        number = check["number"]
        length = check["length"]
        lines.append(f"  // chain {check['index']}")
        lines.append(f"  integer edges_{number} = 0;")
        lines.append(f"  integer shifts_{number} = 0;")
        lines.append(f"  integer failures_{number} = 0;")
        lines.append(f"  integer lowest_{number} = {length};")
        lines.append(f"  always @(posedge {check['clock']}) edges_{number} = edges_{number} + 1;")
        lines.append(f"  reg [{length - 1}:0] sent_{number} = '0;")
        if check["flops"]:
            lines.append(f"  wire [{length - 1}:0] state_{number};")
            for position, flop in enumerate(check["flops"]):
                lines.append(f"  assign state_{number}[{position}] = dut.{verilog_name(flop)}.QN;")
        lines.append("")

    # Stimulus patterns
    lines.append("  function automatic bit stimulus(input integer shift, input integer length, input integer seed);")
    lines.append("    integer position;")
    lines.append("    reg [31:0] mix;")
    lines.append("    position = shift % length;")
    lines.append("    case (shift / length)")
    lines.append("      0: stimulus = position[0];")
    lines.append("      1: stimulus = position == 0;")
    lines.append("      2: begin")
    lines.append("        mix = (shift + 1) * 32'h9E3779B1 + seed * 32'h85EBCA6B;")
    lines.append("        mix = mix ^ (mix >> 15);")
    lines.append("        mix = mix * 32'h2C1B3C6D;")
    lines.append("        stimulus = mix[16];")
    lines.append("      end")
    lines.append("      default: stimulus = position != 0;")
    lines.append("    endcase")
    lines.append("  endfunction")
    lines.append("")

    # Inputs change and results are taken at the falling edge of clk. A chain
    # on a divided clock shifts at some rising edges only, so its input is
    # held until its own clock has risen.
    lines.append("  integer cycle = 0;")
    lines.append("  integer finished = 0;")
    lines.append("  integer mismatch;")
    lines.append("  initial begin")
    for check in checks:
        lines.append(f"    scan_in[{check['index']}] = stimulus(0, {check['length']}, {check['index']});")
    lines.append("  end")
    lines.append("")
    lines.append("  always @(negedge clk) begin")
    lines.append("    cycle = cycle + 1;")
    for check in checks:
        number, index, length = check["number"], check["index"], check["length"]
        total = len(PATTERNS) * length
        # Even positions hold the complement of the bit sent, because each
        # stage inverts.
        parity = length & 1
        mask = "".join("1" if (position + 1) & 1 else "0" for position in reversed(range(length)))
        lines.append(f"    if (shifts_{number} < {total} && edges_{number} != shifts_{number}) begin")
        lines.append(f"      if (edges_{number} != shifts_{number} + 1) begin")
        lines.append(f"        $display(\"CHAIN {index} EXTRA_EDGE %0d\", shifts_{number});")
        lines.append(f"        failures_{number} = failures_{number} + 1;")
        lines.append("      end")
        lines.append(f"      sent_{number} = {{sent_{number}[{length - 2}:0], scan_in[{index}]}};"
                     if length > 1 else f"      sent_{number} = scan_in[{index}];")
        lines.append(f"      shifts_{number} = shifts_{number} + 1;")
        lines.append(f"      if (shifts_{number} >= {length}) begin")
        if check["flops"]:
            lines.append(f"        if (state_{number} !== (sent_{number} ^ {length}'b{mask})) begin")
            lines.append(f"          for (mismatch = 0; mismatch < {length}; mismatch = mismatch + 1)")
            lines.append(f"            if (state_{number}[mismatch] !== (sent_{number}[mismatch] ^ "
                         f"!mismatch[0])) break;")
            lines.append(f"          if (mismatch < lowest_{number}) lowest_{number} = mismatch;")
            lines.append(f"          failures_{number} = failures_{number} + 1;")
            lines.append("        end")
        lines.append(f"        if (scan_out[{index}] !== (sent_{number}[{length - 1}] ^ 1'b{parity})) begin")
        lines.append(f"          if (failures_{number} < 5) $display(\"CHAIN {index} OUTPUT %0d %b\", "
                     f"shifts_{number}, scan_out[{index}]);")
        lines.append(f"          failures_{number} = failures_{number} + 1;")
        lines.append("        end")
        lines.append("      end")
        lines.append(f"      if (shifts_{number} == {total}) begin")
        lines.append(f"        $display(\"CHAIN {index} DONE %0d %0d %0d\", shifts_{number}, failures_{number}, "
                     f"lowest_{number});")
        lines.append("        finished = finished + 1;")
        lines.append("      end else")
        lines.append(f"        scan_in[{index}] = stimulus(shifts_{number}, {length}, {index});")
        lines.append("    end")
    lines.append(f"    if (finished == {len(checks)}) begin")
    lines.append("      $display(\"BENCH END %0d\", cycle);")
    lines.append("      $finish;")
    lines.append("    end")

    # Cycle limit
    limit = max(check["length"] for check in checks) * len(PATTERNS) * 2 + 100
    lines.append(f"    if (cycle > {limit}) begin")
    lines.append("      $display(\"BENCH TIMEOUT %0d\", cycle);")
    lines.append("      $finish;")
    lines.append("    end")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

def run(command, log, seconds, cwd=None):
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    cwd=cwd, timeout=seconds)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} did not finish within {seconds} s (log {log})")
        except FileNotFoundError:
            fail(f"{command[0]} is not installed")
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.read().splitlines()[-15:]
        fail(f"{command[0]} ended with status {result.returncode} (log {log}):\n  " + "\n  ".join(tail))
    return time.time() - start


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a stitched netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lane-netlist")
    parser.add_argument("--lane-chains")
    parser.add_argument("--stage-pattern", default=r"lane_scan_(in|out)_qq?\[{chain}\]\$")
    parser.add_argument("--work", required=True)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                             "platforms", "asap7"))
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--seconds", type=int, default=3600)
    options = parser.parse_args()

    os.makedirs(options.work, exist_ok=True)
    netlist = read_netlist(options.netlist)
    chains = read_chains(options.chains)
    results = []

    # Chains of the netlist
    listed = {}
    for chain in chains:
        for flop in chain["flops"]:
            if flop in listed:
                fail(f"{flop} is listed on chains {listed[flop]} and {chain['index']}")
            listed[flop] = chain["index"]
            cell = netlist["instances"].get(flop)
            if cell is None:
                fail(f"chain {chain['index']}: {flop} is not an instance of {options.netlist}")
            if not cell.startswith("SDFH"):
                fail(f"chain {chain['index']}: {flop} is a {cell}, not a scan flop")
    unlisted = [name for name, cell in netlist["instances"].items()
                if cell.startswith("SDF") and name not in listed]
    results.append(("PASS" if not unlisted else "FAIL", "scan flops on a chain",
                    f"{len(listed)} of {len(listed) + len(unlisted)}"
                    + (f", first unlisted {unlisted[0]}" if unlisted else "")))

    checks = []
    for chain in chains:
        first = verilog_name(chain["flops"][0]) if chain["flops"] else None
        checks.append({"number": len(checks), "index": chain["index"], "length": chain["length"],
                       "flops": chain["flops"], "clock": f"dut.{first}.CLK",
                       "label": f"{chain['clock']}, {chain['length']} scan flops at gate level"})

    # Lane chains through the top
    lane = None
    if options.lane_chains or options.lane_netlist:
        if not (options.lane_chains and options.lane_netlist):
            fail("the lane model needs both --lane-netlist and --lane-chains")
        lane_netlist = read_netlist(options.lane_netlist)
        lane_chains = read_chains(options.lane_chains)
        lane = (lane_netlist, lane_chains)
        lane_names = sorted((name for name, cell in netlist["instances"].items()
                             if cell == lane_netlist["module"]), key=lambda name: [int(number) for number in re.findall(r"\d+", name)])
        if not lane_names:
            fail(f"{options.netlist} has no instance of {lane_netlist['module']}")
        per_lane = len(lane_chains)
        print(f"NOTE each of the {len(lane_names)} lanes is modelled as {per_lane} shift registers of "
              f"the lengths in {options.lane_chains}; the lane netlist itself is simulated in the lane run")
        for lane_number, lane_name in enumerate(lane_names):
            for lane_chain in lane_chains:
                index = lane_number * per_lane + lane_chain["index"]
                pattern = re.compile(options.stage_pattern.format(chain=index))
                stages = [name for name in netlist["instances"] if pattern.match(name)]
                if not stages:
                    fail(f"chain {index}: no stage registers match {pattern.pattern}")
                checks.append({"number": len(checks), "index": index,
                               "length": lane_chain["length"] + len(stages), "flops": [], "clock": "clk",
                               "label": f"{lane_name} chain {lane_chain['index']} modelled "
                                        f"({lane_chain['length']}) and {len(stages)} top stages"})

    # Each scan output once
    scan_out = port_width(netlist, "scan_out")
    indices = sorted(check["index"] for check in checks)
    if indices != list(range(scan_out)):
        fail(f"chains {indices} do not cover scan_out[{scan_out - 1}:0] exactly once")

    # Build and run
    sources = write_models(options.work, options.platform, netlist, lane)
    bench_file = os.path.join(options.work, "scan_bench.sv")
    with open(bench_file, "w") as handle:
        handle.write(bench(netlist, checks, CLOCK_HALF_NS))
    build = os.path.join(options.work, "obj")
    shutil.rmtree(build, ignore_errors=True)
    seconds = run(["verilator", "--binary", "--timing", "--top-module", "scan_bench",
                   "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "--Mdir", build, "-j", str(options.jobs),
                   "-CFLAGS", "-O1", "--output-split", "20000", "--output-split-cfuncs", "20000",
                   *sources, os.path.abspath(options.netlist), bench_file],
                  os.path.join(options.work, "verilator.log"), options.seconds)
    print(f"NOTE built in {seconds:.0f} s")
    log = os.path.join(options.work, "simulation.log")
    seconds = run([os.path.join(build, "Vscan_bench")], log, options.seconds)
    print(f"NOTE simulated in {seconds:.0f} s")

    # Simulation log
    done = {}
    faults = {}
    ended = False
    with open(log) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 3 and words[0] == "CHAIN":
                index = int(words[1])
                if words[2] == "DONE":
                    done[index] = (int(words[3]), int(words[4]), int(words[5]))
                else:
                    faults.setdefault(index, []).append(words[2:])
            elif words[:2] == ["BENCH", "END"]:
                ended = True
            elif words[:2] == ["BENCH", "TIMEOUT"] or "Error" in line or "Assertion" in line:
                faults.setdefault(-1, []).append(words)
    if not ended:
        results.append(("FAIL", "simulation", f"did not reach its end ({log})"))
    for fault in faults.get(-1, []):
        results.append(("FAIL", "simulation", " ".join(fault)))

    # Verdict per chain
    for check in sorted(checks, key=lambda check: check["index"]):
        index = check["index"]
        label = f"chain {index}"
        if index not in done:
            results.append(("FAIL", label, f"{check['label']}, "
                            f"did not finish {len(PATTERNS) * check['length']} shifts"))
            continue
        shifts, failures, lowest = done[index]
        detail = f"{check['label']}, {shifts} shifts"
        if failures == 0 and index not in faults and lowest == check["length"]:
            checked = f"output and all {len(check['flops'])} flops" if check["flops"] else "output"
            results.append(("PASS", label, f"{detail}, {checked} as expected"))
            continue
        first = faults.get(index, [["?"]])[0]
        if lowest < check["length"]:
            where = f"first wrong flop in chain order at position {lowest} ({check['flops'][lowest]})"
        elif first[0] == "OUTPUT":
            where = f"first wrong output after shift {first[1]}"
        else:
            where = " ".join(first)
        results.append(("FAIL", label, f"{detail}, {failures} mismatches, {where}"))

    for status, item, detail in results:
        print(f"{status:<4} {item:<22} {detail}")
    failed = sum(status != "PASS" for status, _, _ in results)
    print(f"scan_sim: failed items: {failed}" if failed else "scan_sim: every chain shifts as listed")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL scan_sim: {error}")
        sys.exit(1)

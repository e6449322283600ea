#!/usr/bin/env python3
# ============================================================================
# reset_sim.py -- four-state reset simulation of minv_top in Icarus
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
import time

CELL_MODELS = ["asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v"]
OUTPUTS     = 15


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


def run(command, log, seconds):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=seconds)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} did not finish within {seconds} s (log {log})")
        except FileNotFoundError:
            fail(f"{command[0]} is not installed")
    with open(log) as handle:
        text = handle.read()
    return result.returncode, text


def compile_messages(text):
    # Two kinds of message are left out of the report, where they would hide
    # the errors. The timing blocks of the cell models give "sorry" lines that
    # do not concern the simulation, and constant selects in always_comb only
    # wake the process on every bit of the array.
    return [line for line in text.splitlines()
            if line.strip() and "ifnone with an edge-sensitive path" not in line
            and "constant selects in always_* processes" not in line]


# ----------------------------------------------------------------------------
# Icarus rewrite
# ----------------------------------------------------------------------------

# Icarus 13 takes neither localparams of unpacked arrays, assignment patterns
# with member names nor the assignment of a whole unpacked array. Such
# constants become package variables, which the RTL reads only in procedural
# code, a named pattern becomes one assignment per member after a clear of
# the whole struct, and an array assignment becomes a loop over its elements.
def rewrite(text, directions):
    text, constants = re.subn(r"\blocalparam\s+((?:int|logic\s*\[[^\]]+\])\s+\w+\s*(?:\[[^\]]+\]\s*)+=\s*')",
                              r"\1", text)

    def members(match):
        target, body = match[1].strip(), match[2]
        pairs = [pair.split(":", 1) for pair in body.split(",")]
        statements = [f"{target} = '0;"] + [f"{target}.{name.strip()} = {value.strip()};" for name, value in pairs]
        return "begin " + " ".join(statements) + " end"

    text, patterns = re.subn(r"([\w.\[\]]+)\s*=\s*'\{\s*((?:\w+\s*:\s*[^,{}]+,\s*)*\w+\s*:\s*[^,{}]+)\}\s*;",
                             members, text)
    arrays = dict(re.findall(r"^\s*logic\b[^;=]*?\b(\w+)\s*\[(\w+)\]\s*;", text, re.M))

    loops = 0

    def elements(match):
        nonlocal loops
        target, source = match[2], match[3]
        if arrays.get(target) is None or arrays.get(target) != arrays.get(source):
            return match[0]
        loops += 1
        return (f"{match[1]}for (int element = 0; element < {arrays[target]}; element++) "
                f"{target}[element] <= {source}[element];")

    text = re.sub(r"^(\s*)(\w+)\s*<=\s*(\w+)\s*;", elements, text, flags=re.M)
    text, slices = connect_slices(text, directions)
    text, selects = split_part_selects(text)
    return text, constants, patterns, loops, slices, selects


# Port directions from ANSI headers
def port_directions(texts):
    directions = {}
    for text in texts:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(?:import\b[^;]*;\s*)*([^;]*);", text):
            ports = directions.setdefault(match[1], {})
            for group in re.finditer(r"\b(input|output|inout)\b(.*?)(?=\b(?:input|output|inout)\b|$)",
                                     match[2], re.S):
                for name in re.findall(r"(\w+)\s*(?:\[[^\]]*\]\s*)*(?=,|\)\s*$)", group[2]):
                    ports[name] = group[1]
    return directions


# Icarus 13 cannot connect a port to one row of a two-dimensional unpacked
# array ("Array slices are not yet supported"). The row is copied element by
# element to a one-dimensional array declared beside the instance, which is
# connected instead.
def connect_slices(text, directions):
    arrays = {match[2]: (match[1], match[4])
              for match in re.finditer(r"^\s*(\w+(?:\s+signed)?(?:\s*\[[^\]]+\])*)\s+(\w+)\s*"
                                       r"\[([^\]:]+)\]\s*\[([^\]:]+)\]\s*;", text, re.M)}
    if not arrays or not directions:
        return text, 0

    slices = 0

    def instance(match):
        nonlocal slices
        indent, module, name = match[1], match[3], match[4]
        copies = []

        def port(connection):
            array, index = connection[3], connection[4]
            direction = directions[module].get(connection[2])
            if array not in arrays or direction not in ("input", "output"):
                return connection[0]
            kind, size = arrays[array]
            copy = f"{name}_{connection[2]}"
            row = f"{array}[{index}][element]"
            target, source = (f"{copy}[element]", row) if direction == "input" else (row, f"{copy}[element]")
            copies.append(f"{indent}{kind} {copy} [{size}];\n"
                          f"{indent}for (genvar element = 0; element < {size}; element++) begin : g_{copy}\n"
                          f"{indent}  assign {target} = {source};\n"
                          f"{indent}end\n")
            return f"{connection[1]}{copy})"

        body = re.sub(r"(\.(\w+)\s*\()\s*(\w+)\s*\[([^\[\]]+)\]\s*\)", port, match[5])
        slices += len(copies)
        return "".join(copies) + indent + match[2] + body + match[6]

    modules = "|".join(sorted(directions, key=len, reverse=True))
    text = re.sub(rf"^([ \t]*)(({modules})\s+(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\()([^;]*)(\)\s*;)",
                  instance, text, flags=re.M)
    return text, slices


# Icarus 13 aborts on an indexed part-select (x[base +: 2]) of an array with
# two packed dimensions as an assignment target (assertion in elab_lval.cc).
# The target becomes a concatenation of the elements selected, which works
# only for ranges declared [high:0], so no other range is rewritten.
def split_part_selects(text):
    arrays = set(re.findall(r"^\s*(?:(?!(?:logic|bit|reg|wire|int)\b)\w+|(?:logic|bit)\s*(?:signed\s*)?\[[^\]]+\])"
                            r"\s*\[[^\]:]+:\s*0\s*\]\s*(\w+)\s*;", text, re.M))

    def elements(match):
        name, base, direction, width = match[2], match[3].strip(), match[4], int(match[5])
        if not re.fullmatch(r"\w+", base):
            base = f"({base})"
        offsets = range(width - 1, -1, -1) if direction == "+" else range(0, -width, -1)
        selects = [f"{name}[{base} + {offset}]" if offset > 0 else
                   f"{name}[{base} - {-offset}]" if offset < 0 else f"{name}[{base}]" for offset in offsets]
        return f"{match[1]}{{{', '.join(selects)}}} {match[6]}"

    if not arrays:
        return text, 0
    names = "|".join(sorted(arrays, key=len, reverse=True))
    return re.subn(rf"^(\s*)({names})\s*\[([^\[\]]+?)([+-]):\s*(\d+)\s*\]\s*(<?=)", elements, text, flags=re.M)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of minv_top")
    parser.add_argument("--design", default="designs/minv_top.json")
    parser.add_argument("--bench", default="scripts/reset_sim.sv")
    parser.add_argument("--ram", default="tb/fakeram_256x128.sv")
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=COPY")
    parser.add_argument("--work", required=True)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                             "platforms", "asap7"))
    parser.add_argument("--seconds", type=int, default=3600)
    options = parser.parse_args()

    # Sources and models
    os.makedirs(options.work, exist_ok=True)
    with open(options.design) as handle:
        rtl = json.load(handle)["files"]
    for replacement in options.replace:
        original, copy = replacement.split("=", 1)
        if original not in rtl:
            fail(f"{original} is not a source of {options.design}")
        rtl[rtl.index(original)] = copy
        print(f"NOTE {original} is replaced by {copy}")
    models = [os.path.join(options.platform, "verilog", "stdcell", name) for name in CELL_MODELS]
    for path in rtl + models + [options.bench, options.ram]:
        if not os.path.isfile(path):
            fail(f"no file {path}")

    # Compile as written
    image = os.path.join(options.work, "reset_sim.vvp")
    command = ["iverilog", "-g2012", "-o", image, "-s", "reset_sim"]
    status, text = run(command + rtl + [options.ram, options.bench] + models,
                          os.path.join(options.work, "iverilog_rtl.log"), options.seconds)

    # Retry with rewritten copies
    if status != 0:
        messages = compile_messages(text)
        print(f"NOTE Icarus rejects the RTL as written ({len(messages)} lines):")
        for line in messages[:20]:
            print(f"NOTE   {line}")
        sources = {}
        for path in rtl:
            with open(path) as handle:
                sources[path] = handle.read()
        directions = port_directions(sources.values())

        # Rewrite each source
        copies = []
        for path in rtl:
            text, constants, patterns, loops, slices, selects = rewrite(sources[path], directions)
            if constants or patterns or loops or slices or selects:
                copy = os.path.join(options.work, os.path.basename(path))
                with open(copy, "w") as handle:
                    handle.write(text)
                print(f"NOTE {path} is simulated from a copy with {constants} array constants "
                      f"made package variables, {patterns} named patterns assigned by member, "
                      f"{loops} array assignments made loops, {slices} array rows connected "
                      f"by element and {selects} part-selects made concatenations")
                path = copy
            copies.append(path)
        status, text = run(command + copies + [options.ram, options.bench] + models,
                              os.path.join(options.work, "iverilog.log"), options.seconds)
        if status != 0:
            fail("Icarus rejects the rewritten RTL as well:\n  " + "\n  ".join(compile_messages(text)[:20]))

    # One run per divider state
    runs = []
    for start in range(4):
        log = os.path.join(options.work, f"reset_sim_divider{start}.log")
        handle = open(log, "w")
        runs.append((start, log, handle, subprocess.Popen(["vvp", "-n", image, f"+divider={start}"],
                                                          stdout=handle, stderr=subprocess.STDOUT)))
    begin = time.time()
    outputs = {}
    try:
        for start, log, handle, process in runs:
            try:
                status = process.wait(timeout=max(1, options.seconds - (time.time() - begin)))
            except subprocess.TimeoutExpired:
                fail(f"the run from divider state {start:02b} did not finish within {options.seconds} s")
            handle.close()
            with open(log) as handle:
                text = handle.read()
            if status != 0 or not re.search(r"^RESET_SIM END \d+", text, re.M):
                fail(f"the run from divider state {start:02b} did not reach its end (status {status}, log {log})")
            lines = re.findall(r"^(PASS|FAIL) (\S+)\s+(.*)$", text, re.M)
            if len(lines) != OUTPUTS:
                fail(f"{len(lines)} output lines instead of {OUTPUTS} (log {log})")
            for status_word, name, detail in lines:
                if name not in outputs or (outputs[name][0] == "PASS" and status_word == "FAIL"):
                    outputs[name] = (status_word, f"{detail}, divider {start:02b}" if status_word == "FAIL"
                                     else detail + " of each of the 4 runs")
    finally:
        for _, _, _, process in runs:
            if process.poll() is None:
                process.kill()

    # Results
    print(f"NOTE simulated in {time.time() - begin:.0f} s, one run from each state of aclk_q and phase_q")
    results = [f"{status_word} {name:<15} {detail}" for name, (status_word, detail) in outputs.items()]
    for line in results:
        print(line)
    failed = sum(line.startswith("FAIL") for line in results)
    print(f"reset_sim: outputs unknown after reset: {failed}" if failed else
          "reset_sim: every control output is known after each reset")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL reset_sim: {error}")
        sys.exit(1)

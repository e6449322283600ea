#!/usr/bin/env python3
# ============================================================================
# flat_timing.py -- flat setup, hold and clock table of minv_top
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

# Corners and clock limits
CORNER_NAMES = {"slow": "SS", "fast": "FF"}
INSERTION_LIMIT_PS = {"clk": 595.0, "aclk": 714.0}
SKEW_LIMIT_PS = 100.0


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sessions", nargs="+", default=["func:slow", "func:fast", "shift:slow", "shift:fast"],
                        help="MODE:CORNER pairs, one sta session each")
    parser.add_argument("--parasitics", choices=["extracted", "estimated"], default="extracted")
    parser.add_argument("--clocks", choices=["propagated", "ideal"], default="propagated",
                        help="clocks for the slack; the clock table is always propagated")
    parser.add_argument("--top-verilog", required=True)
    parser.add_argument("--lane-verilog", required=True)
    parser.add_argument("--top-spef", action="append", default=[], metavar="CORNER=PATH", required=True)
    parser.add_argument("--lane-spef", action="append", default=[], metavar="CORNER=PATH", required=True)
    parser.add_argument("--libs", action="append", default=[], metavar="CORNER=FILES", required=True)
    parser.add_argument("--sdc", default="constraints/minv_top.MODE.sdc")
    parser.add_argument("--out", required=True, help="folder for logs, paths and clock rows")
    parser.add_argument("--table", help="clock table to write (.csv or .rst)")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=float, default=4 * 3600, help="seconds for each session")
    return parser.parse_args()


def by_corner(entries, what):
    found = {}
    for entry in entries:
        corner, separator, value = entry.partition("=")
        if not separator or corner not in CORNER_NAMES:
            sys.exit(f"ERROR --{what} {entry}: give CORNER=VALUE with CORNER slow or fast")
        found[corner] = value
    return found


# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

def session_env(args, mode, corner, out):
    libs, top_spef, lane_spef = (by_corner(entries, name) for entries, name in
                                 ((args.libs, "libs"), (args.top_spef, "top-spef"), (args.lane_spef, "lane-spef")))
    for table, name in ((libs, "libs"), (top_spef, "top-spef"), (lane_spef, "lane-spef")):
        if corner not in table:
            sys.exit(f"ERROR no --{name} for the {corner} corner")
    env = dict(os.environ)
    env.update({
        "FLAT_MODE": mode,
        "FLAT_CORNER": corner,
        "FLAT_PARASITICS": args.parasitics,
        "FLAT_CLOCKS": args.clocks,
        "FLAT_LIBS": libs[corner],
        "FLAT_TOP_VERILOG": args.top_verilog,
        "FLAT_LANE_VERILOG": args.lane_verilog,
        "FLAT_TOP_SPEF": top_spef[corner],
        "FLAT_LANE_SPEF": lane_spef[corner],
        "FLAT_SDC": args.sdc.replace("MODE", mode),
        "FLAT_PATHS": str(out / f"{mode}_{corner}.paths.rpt"),
        "FLAT_CLOCK_ROWS": str(out / f"{corner}.clock.tsv") if mode == "func" else "",
    })
    return env


def run_sessions(args, out):
    """Run the sessions, at most args.jobs at a time. Returns {(mode, corner): (status, log text, seconds, peak GB)}."""
    waiting = [tuple(session.split(":")) for session in args.sessions]
    for session in waiting:
        if len(session) != 2 or session[0] not in ("func", "shift") or session[1] not in CORNER_NAMES:
            sys.exit(f"ERROR session {':'.join(session)}: give func or shift, then slow or fast")
    # Each run reads a copy of the script, because sta reads its script line
    # by line while it runs and an edit would change it under the session.
    script = out / "flat_timing.tcl"
    shutil.copyfile("scripts/flat_timing.tcl", script)

    # Job pool
    running, done = {}, {}
    while waiting or running:
        while waiting and len(running) < args.jobs:
            mode, corner = waiting.pop(0)
            log = out / f"{mode}_{corner}.log"
            with open(log, "w") as stream:
                process = subprocess.Popen(["sta", "-no_splash", "-exit", str(script)],
                                           stdout=stream, stderr=subprocess.STDOUT,
                                           env=session_env(args, mode, corner, out))
            running[process.pid] = (process, mode, corner, log, time.monotonic())
        # Reap, or kill on time-out
        pid, status, usage = os.wait4(-1, os.WNOHANG)
        if pid == 0:
            for process, mode, corner, log, start in list(running.values()):
                if time.monotonic() - start > args.timeout:
                    process.kill()
            time.sleep(2)
            continue
        if pid not in running:
            continue
        process, mode, corner, log, start = running.pop(pid)
        process.returncode = os.waitstatus_to_exitcode(status)
        seconds = time.monotonic() - start
        peak_gb = usage.ru_maxrss / 1024 / 1024
        done[(mode, corner)] = (process.returncode, log.read_text(errors="replace"), seconds, peak_gb)
        print(f"session {mode} {CORNER_NAMES[corner]}: exit {process.returncode}, {seconds / 60:.1f} min, "
              f"peak {peak_gb:.1f} GB, log {log}", flush=True)
    return done


# ----------------------------------------------------------------------------
# Clock table
# ----------------------------------------------------------------------------

def read_rows(path):
    sinks, entries = {}, {}
    with open(path) as stream:
        for line in stream:
            kind, clock, group, arrival, pin = line.rstrip("\n").split("\t")
            value = float(arrival)
            if kind == "sink":
                sinks.setdefault(clock, {}).setdefault(group, []).append(value)
            elif kind == "entry":
                entries.setdefault((clock, group), []).append(value)
            else:
                raise ValueError(f"unknown row kind {kind} in {path}")
    return sinks, entries


def group_order(group):
    match = re.search(r"g_lane\[(\d+)\]", group)
    return (0, int(match.group(1))) if match else (1, 0)


def clock_table(out, corners):
    """Rows of the clock table, and per (clock, corner) the flat insertion and spread."""
    rows, flat = [], {}
    for corner in corners:
        sinks, entries = read_rows(out / f"{corner}.clock.tsv")
        for clock in sorted(sinks, key=lambda name: (name != "clk", name)):
            everything = []
            for group in sorted(sinks[clock], key=group_order):
                values = sinks[clock][group]
                everything += values
                entry = entries.get((clock, group))
                rows.append((clock, CORNER_NAMES[corner], "top" if group == "top" else group,
                             min(entry) if entry else None, len(values), min(values), max(values),
                             max(values) - min(values)))
            flat[(clock, corner)] = (len(everything), max(everything), max(everything) - min(everything))
            rows.append((clock, CORNER_NAMES[corner], "flat", None, len(everything), min(everything),
                         max(everything), max(everything) - min(everything)))
    return rows, flat


def write_table(path, rows, parasitics):
    heading = ["Clock", "Corner", "Group", "Lane pin (ps)", "Sinks", "Earliest (ps)", "Latest (ps)", "Spread (ps)"]

    def cells(row):
        return [row[0], row[1], row[2], "" if row[3] is None else f"{row[3]:.1f}", str(row[4]),
                f"{row[5]:.1f}", f"{row[6]:.1f}", f"{row[7]:.1f}"]

    path.parent.mkdir(parents=True, exist_ok=True)

    # CSV
    if path.suffix == ".csv":
        with open(path, "w") as stream:
            stream.write(",".join(heading) + "\n")
            for row in rows:
                stream.write(",".join(cells(row)) + "\n")
        return

    # reStructuredText table
    body = [heading] + [cells(row) for row in rows]
    widths = [max(len(line[column]) for line in body) for column in range(len(heading))]
    rule = "  ".join("=" * width for width in widths)
    title = "Flat Clock Arrivals"
    if parasitics == "estimated":
        title += " (Estimated Parasitics)"
    lines = ["..", "   Written by scripts/flat_timing.py (make flat-timing); do not edit.", "",
             title, "=" * len(title), "",
             "Late arrivals of the rising clock edge at every register and SRAM clock",
             "pin, from the ``clk`` port, with propagated clocks in the functional mode.",
             "The lane pin column gives the earliest arrival at a leaf pin on the clock",
             "net inside each lane, and the flat rows cover every sink of the clock.", ""]
    if parasitics == "estimated":
        lines += ["The parasitics are estimated from placement with the layer RC of the",
                  "platform, and a placed level has no clock tree yet, so the figures are",
                  "estimates and not sign-off values.", ""]
    lines += [rule, "  ".join(text.ljust(width) for text, width in zip(heading, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() for line in body[1:]]
    lines += [rule, ""]
    path.write_text("\n".join(lines))


# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

def main():
    args = parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Netlists
    for path in [args.top_verilog, args.lane_verilog]:
        if not Path(path).is_file():
            print(f"FAIL flat timing          missing {path}")
            return 1

    label = "estimated parasitics" if args.parasitics == "estimated" else "extracted parasitics"
    if args.parasitics == "estimated":
        print("NOTE flat timing on parasitics estimated from placement, not extracted")
    if args.clocks == "ideal":
        print("NOTE slack with ideal clocks; the clock table uses propagated clocks")

    results = run_sessions(args, out)
    failures = 0

    def line(ok, item, detail):
        nonlocal failures
        failures += not ok
        print(f"{'PASS' if ok else 'FAIL'} {item:<24} {detail}")

    # Parasitics and slack per session
    order = {corner: index for index, corner in enumerate(CORNER_NAMES)}
    for (mode, corner), (code, text, seconds, peak_gb) in sorted(results.items(), key=lambda entry: (entry[0][0], order[entry[0][1]])):
        name = f"{mode} {CORNER_NAMES[corner]}"
        errors = re.findall(r"^(?:ERROR|Error).*$", text, re.MULTILINE)
        if code != 0 or errors or "DONE" not in text:
            reason = errors[0] if errors else f"sta ended with status {code} before its results"
            line(False, f"session {name}", reason)
            continue
        annotation = re.search(r"^ANNOTATION (\d+) (\d+)$", text, re.MULTILINE)
        slack = dict((match[0], (float(match[1]), float(match[2]))) for match in
                     re.findall(r"^SLACK (setup|hold) (\S+) (\S+)$", text, re.MULTILINE))
        if not annotation or set(slack) != {"setup", "hold"}:
            line(False, f"session {name}", "the results could not be read from the log")
            continue
        line(int(annotation.group(1)) == 0, f"parasitics {name}",
             f"{annotation.group(1)} loaded drivers without {label}, {annotation.group(2)} unloaded left out")
        for check in ("setup", "hold"):
            wns, tns = slack[check]
            line(wns >= 0, f"{check} {name}", f"WNS {wns:.1f} ps, TNS {tns:.1f} ps, at least 0")

    # Clock table and limits
    corners = [corner for corner in CORNER_NAMES
               if ("func", corner) in results and results[("func", corner)][0] == 0
               and "DONE" in results[("func", corner)][1]]
    if args.table and corners:
        try:
            rows, flat = clock_table(out, corners)
        except (OSError, ValueError) as error:
            line(False, "clock table", f"cannot be read: {error}")
        else:
            write_table(Path(args.table), rows, args.parasitics)
            for clock, limit in INSERTION_LIMIT_PS.items():
                for corner in corners:
                    if (clock, corner) not in flat:
                        line(False, f"{clock} clock {CORNER_NAMES[corner]}", "no register reached")
                        continue
                    count, latest, spread = flat[(clock, corner)]
                    line(latest <= limit, f"{clock} insertion {CORNER_NAMES[corner]}",
                         f"{latest:.1f} ps at the latest of {count} sinks, at most {limit:.0f}")
                    line(spread <= SKEW_LIMIT_PS, f"{clock} skew {CORNER_NAMES[corner]}",
                         f"{spread:.1f} ps spread, at most {SKEW_LIMIT_PS:.0f}")
            print(f"clock table written to {args.table}")
    elif args.table:
        line(False, "clock table", "no functional session gave clock arrivals")

    if failures:
        print(f"flat_timing: {failures} items failed")
        return 1
    print("flat_timing: all items passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())

# ============================================================================
# check_views.py -- hand-off views against the final databases
# ============================================================================

# Run in openroad -python, which gives both odb and KLayout's module.

import argparse
import os
import re
import sys

import klayout.db as kdb
import odb

LEVELS = {"lane": "minv_lane", "top": "minv_top"}
MODES = ("func", "shift")

# Library voltage per corner
CORNER_VOLTAGE = {"ss": 0.63, "ff": 0.77, "tt": 0.70}

# Required arcs, one port per interface
CLOCK_ARCS = {"min_clock_tree_path", "max_clock_tree_path"}
INPUT_ARCS = {"setup_rising", "hold_rising"}
OUTPUT_ARCS = {"rising_edge"}
ARCS = {
    "lane": {
        "clk": CLOCK_ARCS,
        "gram_data[0]": INPUT_ARCS,
        "gram_credit": OUTPUT_ARCS,
        "wreq_slot[0]": INPUT_ARCS,
        "wgt_data[0]": OUTPUT_ARCS,
        "ctl_clear": INPUT_ARCS,
        "sts_done": OUTPUT_ARCS,
        "scan_in[0]": INPUT_ARCS,
        "scan_out[0]": OUTPUT_ARCS,
    },
    "top": {
        "clk": CLOCK_ARCS,
        "gram_data[0]": INPUT_ARCS,
        "gram_ready": OUTPUT_ARCS,
        "wreq_tone[0]": INPUT_ARCS,
        "wgt_data[0]": OUTPUT_ARCS,
        "s_axi_wdata[0]": INPUT_ARCS,
        "s_axi_rdata[0]": OUTPUT_ARCS,
        "irq": OUTPUT_ARCS,
        "aclk_phase": OUTPUT_ARCS,
    },
}

failures = 0


def report(passed, item, detail):
    global failures
    if not passed:
        failures += 1
    print(f"{'PASS' if passed else 'FAIL'} {item:<26} {detail}")


def checked(item, check, *args):
    """Run one check; any error in reading a file is a failure of its item."""
    try:
        passed, detail = check(*args)
    except Exception as error:
        passed, detail = False, f"cannot be read: {error}"
    report(passed, item, detail)


# ----------------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------------

class Level:
    def __init__(self, path, name):
        if not os.path.isfile(path):
            raise OSError(f"no database {path}")
        db = odb.dbDatabase.create()
        odb.read_db(db, path)
        block = db.getChip().getBlock()
        if block.getName() != name:
            raise ValueError(f"{path} holds {block.getName()}, not {name}")
        scale = block.getDbUnitsPerMicron()
        area = block.getDieArea()
        self.die = tuple(value / scale for value in (area.xMin(), area.yMin(), area.xMax(), area.yMax()))
        self.pins = {}
        self.supplies = set()
        for bterm in block.getBTerms():
            self.pins[bterm.getName()] = bterm.getIoType()
            if bterm.getSigType() in ("POWER", "GROUND"):
                self.supplies.add(bterm.getName())
        self.signals = {pin: way for pin, way in self.pins.items() if pin not in self.supplies}
        self.blocks = {}
        for inst in block.getInsts():
            master = inst.getMaster()
            if master.isBlock():
                self.blocks[master.getName()] = self.blocks.get(master.getName(), 0) + 1
        odb.dbDatabase.destroy(db)


def same_size(view, die):
    return all(abs(a - b) < 0.0005 for a, b in zip(view, die))


def um(box):
    return f"{box[2] - box[0]:.3f} x {box[3] - box[1]:.3f} um"


def compare_pins(view, database):
    """view is a list of (name, direction); database a dict of the same."""
    names = [name for name, _ in view]
    found = dict(view)
    missing = sorted(set(database) - set(found))
    extra = sorted(set(found) - set(database))
    twice = sorted({name for name in names if names.count(name) > 1}) if len(names) != len(found) else []
    turned = sorted(name for name in set(found) & set(database) if found[name] != database[name])
    detail = f"{len(names)} pins, database {len(database)}"
    for label, group in (("missing", missing), ("extra", extra), ("repeated", twice), ("direction", turned)):
        if group:
            detail += f", {label} {' '.join(group[:4])}{' ...' if len(group) > 4 else ''}"
    return not (missing or extra or twice or turned) and len(names) == len(database), detail


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def read_lef(path, name):
    size, pins, pin, inside = None, [], None, False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[:2] == ["MACRO", name]:
                inside = True
            elif not inside:
                continue
            elif words[:2] == ["END", name]:
                break
            elif words[0] == "SIZE" and pin is None:
                size = (0.0, 0.0, float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = [words[1], None]
            elif words[0] == "DIRECTION" and pin is not None:
                pin[1] = words[1]
            elif words[0] == "END" and pin is not None and words[1:2] == [pin[0]]:
                pins.append(tuple(pin))
                pin = None
    if not inside:
        raise ValueError(f"no MACRO {name}")
    if size is None:
        raise ValueError("no SIZE")
    return size, pins


def lef_size(path, name, level):
    size, _ = read_lef(path, name)
    return same_size(size, (0, 0, level.die[2] - level.die[0], level.die[3] - level.die[1])), \
        f"SIZE {um(size)}, die {um(level.die)}"


def lef_pins(path, name, level):
    _, pins = read_lef(path, name)
    return compare_pins(pins, level.pins)


# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

def read_gds(path):
    if not os.path.isfile(path):
        raise OSError(f"no file {path}")
    layout = kdb.Layout()
    layout.read(path)
    return layout


def gds_size(layout, name, level):
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [name]:
        return False, f"top cells {' '.join(tops) or 'none'}, not {name} alone"
    box = layout.top_cell().dbbox()
    view = (box.left, box.bottom, box.right, box.top)
    return same_size(view, level.die), f"top cell {um(view)} at ({box.left:.3f}, {box.bottom:.3f}), die {um(level.die)}"


def gds_lanes(layout, top, lane):
    cell = layout.cell(LEVELS["lane"])
    if cell is None or cell.is_empty():
        return False, "no minv_lane layout in the top's GDS"
    box = cell.dbbox()
    view = (box.left, box.bottom, box.right, box.top)
    placed = sum(inst.size() for inst in layout.top_cell().each_inst() if inst.cell_index == cell.cell_index())
    wanted = top.blocks.get(LEVELS["lane"], 0)
    return same_size(view, lane.die) and placed == wanted, \
        f"{placed} minv_lane of {um(view)}, database {wanted} of {um(lane.die)}"


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;?\s*$')
VALUES = re.compile(r'^\s*values\(\s*"\s*([-+0-9.eE]+)\s*"\s*\)')


def read_liberty(path):
    """Cell, nominal voltage and, for each pin, its direction, clock flag and arcs."""
    cell, voltage, pins = None, None, {}
    stack, pin, timing = [], None, None
    with open(path) as stream:
        for line in stream:
            group = GROUP.match(line)
            if group:
                kind, label = group.groups()
                stack.append(kind)
                if kind == "cell":
                    cell = label
                elif kind == "pin":
                    pin = pins.setdefault(label, {"direction": None, "clock": False, "arcs": set(), "tree": {}})
                elif kind == "timing":
                    timing = {"type": None, "related": None, "values": {}}
            elif stack and stack[-1] in ("cell_rise", "cell_fall") and VALUES.match(line):
                timing["values"][stack[-1]] = float(VALUES.match(line).group(1))
            else:
                attribute = ATTRIBUTE.match(line)
                if attribute:
                    key, value = attribute.groups()
                    if key == "nom_voltage":
                        voltage = float(value)
                    elif stack and stack[-1] == "pin" and key == "direction":
                        pin["direction"] = value.upper()
                    elif stack and stack[-1] == "pin" and key == "clock":
                        pin["clock"] = value == "true"
                    elif stack and stack[-1] == "timing" and key == "timing_type":
                        timing["type"] = value
                    elif stack and stack[-1] == "timing" and key == "related_pin":
                        timing["related"] = value
            for _ in range(line.count("}")):
                if not stack:
                    raise ValueError("unbalanced braces")
                kind = stack.pop()
                if kind == "timing":
                    pin["arcs"].add((timing["type"], timing["related"]))
                    if timing["type"] in CLOCK_ARCS:
                        pin["tree"][timing["type"]] = timing["values"]
                elif kind == "pin":
                    pin = None
    if stack:
        raise ValueError("file ends inside a group")
    if cell is None:
        raise ValueError("no cell")
    return cell, voltage, pins


def liberty_pins(liberty, name, level):
    cell, _, pins = liberty
    if cell != name:
        return False, f"cell {cell}, not {name}"
    view = [(pin, facts["direction"]) for pin, facts in pins.items() if pin not in level.supplies]
    passed, detail = compare_pins(view, level.signals)
    return passed, f"{detail} ({', '.join(sorted(level.supplies))} left out)"


def liberty_arcs(liberty, level_name):
    _, _, pins = liberty
    wrong = []
    for port, kinds in ARCS[level_name].items():
        facts = pins.get(port)
        if facts is None:
            wrong.append(f"{port} absent")
            continue
        found = {kind for kind, related in facts["arcs"] if related == "clk" or kind in CLOCK_ARCS}
        if kinds == CLOCK_ARCS and not facts["clock"]:
            wrong.append(f"{port} not a clock")
        if not kinds <= found:
            wrong.append(f"{port} lacks {' '.join(sorted(kinds - found))}")
    return not wrong, "; ".join(wrong) if wrong else f"{len(ARCS[level_name])} ports: {' '.join(ARCS[level_name])}"


def liberty_tree(liberty):
    """The earliest clock insertion must not exceed the latest."""
    _, _, pins = liberty
    tree = pins.get("clk", {}).get("tree", {})
    early, late = tree.get("min_clock_tree_path", {}), tree.get("max_clock_tree_path", {})
    edges = [edge for edge in ("cell_rise", "cell_fall") if edge in early and edge in late]
    if len(edges) < 2:
        return False, "clk has no scalar min and max clock tree path at both edges"
    detail = ", ".join(f"{edge[5:]} min {early[edge]:.1f} max {late[edge]:.1f} ps" for edge in edges)
    return all(early[edge] <= late[edge] for edge in edges), detail


def liberty_corner(liberty, corner):
    _, voltage, _ = liberty
    return voltage is not None and abs(voltage - CORNER_VOLTAGE[corner]) < 1e-6, \
        f"nom_voltage {voltage}, corner {corner.upper()} {CORNER_VOLTAGE[corner]}"


# ----------------------------------------------------------------------------
# Netlist, SPEF and SDC
# ----------------------------------------------------------------------------

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(.+?)\s*;\s*$")


def netlist_pins(path, name, level):
    ports, inside = [], False
    with open(path) as stream:
        for line in stream:
            if not inside:
                inside = re.match(rf"^\s*module\s+{name}\b", line) is not None
                continue
            if line.strip() == "endmodule":
                break
            declaration = DECLARATION.match(line)
            if not declaration:
                continue
            way, high, low, names = declaration.groups()
            for port in (word.strip().lstrip("\\").strip() for word in names.split(",")):
                if high is None:
                    ports.append((port, way.upper()))
                else:
                    step = 1 if int(high) >= int(low) else -1
                    ports += [(f"{port}[{bit}]", way.upper()) for bit in range(int(low), int(high) + step, step)]
    if not inside:
        raise ValueError(f"no module {name}")
    return compare_pins(ports, level.signals)


SPEF_WAY = {"I": "INPUT", "O": "OUTPUT", "B": "INOUT"}


def spef_pins(path, name, level):
    design, names, ports, section, nets = None, {}, [], None, False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "*DESIGN":
                design = words[1].strip('"')
            elif words[0] in ("*NAME_MAP", "*PORTS"):
                section = words[0]
            elif words[0] == "*D_NET":
                nets = True
                break
            elif section == "*NAME_MAP" and len(words) == 2 and words[0].startswith("*"):
                names[words[0]] = words[1]
            elif section == "*PORTS":
                ports.append((names.get(words[0], words[0]).replace("\\", ""), SPEF_WAY.get(words[1], words[1])))
    if design != name:
        return False, f"design {design}, not {name}"
    if not nets:
        return False, "no *D_NET"
    return compare_pins(ports, level.signals)


PORT_LIST = re.compile(r"get_ports\s+(?:\[concat\s+)?(\{[^}]*\}|[^\s\[\]{}]+)")


def sdc_ports(path, level):
    """Every port that the SDC names by pattern matches a port of the database."""
    with open(path) as stream:
        text = stream.read()
    if re.search(r"^\s*source\s+[^/\s]", text, re.MULTILINE):
        return False, "sources a project file by relative path"
    patterns = set()
    for found in PORT_LIST.findall(text):
        if "$" in found:
            continue
        patterns.update(found.strip("{}").split())
    unmatched = []
    for pattern in sorted(patterns):
        expression = re.compile("".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in pattern) + "$")
        if not any(expression.match(port) for port in level.pins):
            unmatched.append(pattern)
    if unmatched:
        return False, f"no port for {' '.join(unmatched)}"
    return "create_clock" in text, f"{len(patterns)} port patterns, each matched"


# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--lane-db", required=True)
    parser.add_argument("--top-db", required=True)
    parser.add_argument("--view", action="append", default=[], metavar="FILE=PATH",
                        help="read PATH in place of the view FILE")
    args = parser.parse_args()

    # Views given by --view
    replaced = dict(entry.split("=", 1) for entry in args.view)

    def view(file):
        return replaced.get(file, os.path.join(args.views, file))

    # Final databases
    levels = {}
    for level_name, path in (("lane", args.lane_db), ("top", args.top_db)):
        try:
            levels[level_name] = Level(path, LEVELS[level_name])
        except Exception as error:
            report(False, f"{level_name} database", f"cannot be read: {error}")

    for level_name, level in levels.items():
        name = LEVELS[level_name]

        # LEF
        checked(f"{level_name} LEF size", lef_size, view(f"{name}.lef"), name, level)
        checked(f"{level_name} LEF pins", lef_pins, view(f"{name}.lef"), name, level)

        # GDS
        try:
            layout = read_gds(view(f"{name}.gds"))
        except Exception as error:
            report(False, f"{level_name} GDS", f"cannot be read: {error}")
        else:
            checked(f"{level_name} GDS size", gds_size, layout, name, level)
            if level_name == "top" and "lane" in levels:
                checked("top GDS lanes", gds_lanes, layout, level, levels["lane"])
            layout = None

        # Liberty per corner
        for corner in CORNER_VOLTAGE:
            try:
                liberty = read_liberty(view(f"{name}_{corner}.lib"))
            except Exception as error:
                report(False, f"{level_name} Liberty {corner}", f"cannot be read: {error}")
                continue
            checked(f"{level_name} Liberty {corner} pins", liberty_pins, liberty, name, level)
            checked(f"{level_name} Liberty {corner} arcs", liberty_arcs, liberty, level_name)
            checked(f"{level_name} Liberty {corner} clock", liberty_tree, liberty)
            checked(f"{level_name} Liberty {corner} corner", liberty_corner, liberty, corner)

        # Netlist, SPEF and SDC
        checked(f"{level_name} netlist pins", netlist_pins, view(f"{name}.v"), name, level)
        for corner in CORNER_VOLTAGE:
            checked(f"{level_name} SPEF {corner} pins", spef_pins, view(f"{name}_{corner}.spef"), name, level)
        for mode in MODES:
            checked(f"{level_name} SDC {mode} ports", sdc_ports, view(f"{name}.{mode}.sdc"), level)

    print(f"check_views: {failures} of the items failed" if failures else "check_views: every item passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

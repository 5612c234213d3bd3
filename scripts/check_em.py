#!/usr/bin/env python3
# ============================================================================
# check_em.py
# Supply strap and via current against derated limits
# ============================================================================

import argparse
import csv
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

LOAD_SCALE = 1.25
LIMIT_SHARE = 0.60
TOLERANCE_UM = 0.005
BUCKET_UM = 20.0
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
TECH_LEF = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"

problems = []


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Current limits
# ----------------------------------------------------------------------------

# DCCURRENTDENSITY AVERAGE is mA per um of width on a routing layer and mA per
# cut on a cut layer. A WIDTH table gives the entry of the widest width that
# the wire reaches.
def current_limits(path):
    if not path.is_file():
        fail(f"technology LEF not found: {path}")
    limits = {}
    layer = None
    statement = ""
    for line in path.read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        match = re.match(r"LAYER\s+(\S+)$", line)
        if match and layer is None:
            layer = match[1]
            continue
        if layer and re.match(rf"END\s+{re.escape(layer)}$", line):
            layer = None
            continue
        if layer is None:
            continue
        if statement or line.startswith("DCCURRENTDENSITY"):
            statement += " " + line
            if not statement.rstrip().endswith(";") or ("WIDTH" in statement and "TABLEENTRIES" not in statement):
                continue
            words = statement.replace(";", " ; ").split()
            statement = ""
            if words[:3] == ["DCCURRENTDENSITY", "AVERAGE", ";"]:
                fail(f"{layer}: DCCURRENTDENSITY without a value")
            if len(words) >= 3 and words[1] == "AVERAGE" and re.fullmatch(r"[\d.eE+-]+", words[2]):
                limits[layer] = [(0.0, float(words[2]))]
            elif words[1:3] == ["AVERAGE", "WIDTH"]:
                widths = words[3:words.index(";")]
                entries = words[words.index("TABLEENTRIES") + 1:]
                entries = entries[:entries.index(";")]
                if len(widths) != len(entries):
                    fail(f"{layer}: DCCURRENTDENSITY table with {len(widths)} widths and {len(entries)} entries")
                limits[layer] = sorted(zip(map(float, widths), map(float, entries)))
            else:
                fail(f"{layer}: DCCURRENTDENSITY form not read: {' '.join(words)}")
    if not limits:
        fail(f"no DCCURRENTDENSITY found in {path}")
    return limits


def density_at(table, width):
    value = table[0][1]
    for table_width, entry in table:
        if width + 1e-9 >= table_width:
            value = entry
    return value


# ----------------------------------------------------------------------------
# Supply geometry
# ----------------------------------------------------------------------------

GEOMETRY_TCL = r"""
read_db $::env(EM_ODB)
set block [ord::get_db_block]
set out [open $::env(EM_GEOMETRY) w]
puts $out "UNITS [$block getDbUnitsPerMicron]"
foreach layer [[ord::get_db_tech] getLayers] {
  puts $out "LAYER [$layer getName] [$layer getType]"
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  puts $out "NET [$net getName] [$net getSigType]"
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        puts $out "WIRE [$net getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} { set via [$box getBlockVia] }
      set origin [$via getBBox]
      set dx [expr {[$box xMin] - [$origin xMin]}]
      set dy [expr {[$box yMin] - [$origin yMin]}]
      set cuts 0
      set cut_layer ""
      set metal {}
      foreach part [$via getBoxes] {
        set layer [$part getTechLayer]
        if {[$layer getType] eq "CUT"} {
          incr cuts
          set cut_layer [$layer getName]
        } else {
          lappend metal [list [$layer getName] [expr {[$part xMin] + $dx}] [expr {[$part yMin] + $dy}] \
            [expr {[$part xMax] + $dx}] [expr {[$part yMax] + $dy}]]
        }
      }
      puts $out "VIA [$net getName] $cut_layer $cuts [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      foreach part $metal {
        puts $out "ENCLOSURE [$net getName] [join $part { }]"
      }
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set kind [expr {[$master isBlock] ? "MACRO" : "CELL"}]
  puts $out "INSTANCE $kind [string map {\\ {}} [$inst getName]] [$master getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
puts $out "END"
close $out
"""


class Geometry:
    def __init__(self, path):
        self.units = None
        self.layers = []
        self.cut_between = {}
        self.nets = {}
        self.shapes = defaultdict(lambda: defaultdict(list))
        self.vias = defaultdict(lambda: defaultdict(list))
        self.macros = []
        self.cells = defaultdict(list)
        self.instances = {}
        ended = False
        routing = []
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            kind = words[0]
            if kind == "UNITS":
                self.units = float(words[1])
            elif kind == "LAYER":
                self.layers.append((words[1], words[2]))
            elif kind == "NET":
                self.nets[words[1]] = words[2]
            elif kind in ("WIRE", "ENCLOSURE"):
                box = self.box(words[3:7])
                self.add(self.shapes[(words[1], words[2])], box, box)
            elif kind == "VIA":
                box = self.box(words[4:8])
                entry = {"cut": words[2], "cuts": int(words[3]), "box": box, "resistors": 0}
                self.add(self.vias[(words[1], words[2])], box, entry)
            elif kind == "INSTANCE":
                box = self.box(words[4:8])
                self.instances[words[2]] = (words[1], words[3], box)
                if words[1] == "MACRO":
                    self.macros.append(box)
                else:
                    self.add(self.cells, box, words[2])
            elif kind == "END":
                ended = True
            else:
                fail(f"unparsed geometry line: {line}")
        if not ended or self.units is None:
            fail(f"geometry dump {path} is incomplete")
        previous = None
        pending_cut = None
        for name, kind in self.layers:
            if kind == "ROUTING":
                routing.append(name)
                if previous and pending_cut:
                    self.cut_between[(previous, name)] = pending_cut
                previous, pending_cut = name, None
            elif kind == "CUT" and previous:
                pending_cut = name
        self.routing = routing

    def box(self, values):
        return tuple(float(value) / self.units for value in values)

    @staticmethod
    def add(index, box, entry):
        for bx in range(int(box[0] // BUCKET_UM), int(box[2] // BUCKET_UM) + 1):
            for by in range(int(box[1] // BUCKET_UM), int(box[3] // BUCKET_UM) + 1):
                index[(bx, by)].append((box, entry))

    @staticmethod
    def inside(box, x, y):
        return box[0] - TOLERANCE_UM <= x <= box[2] + TOLERANCE_UM and box[1] - TOLERANCE_UM <= y <= box[3] + TOLERANCE_UM

    def containing(self, index, points):
        x, y = points[0]
        found = []
        for box, entry in index.get((int(x // BUCKET_UM), int(y // BUCKET_UM)), []):
            if all(self.inside(box, px, py) for px, py in points):
                found.append((box, entry))
        return found

    def in_macro(self, x, y):
        return any(self.inside(box, x, y) for box in self.macros)

    def in_cell(self, x, y):
        return any(self.inside(box, x, y) for box, _ in self.cells.get((int(x // BUCKET_UM), int(y // BUCKET_UM)), []))


# ----------------------------------------------------------------------------
# Segments and vias
# ----------------------------------------------------------------------------

def read_currents(path):
    rows = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != HEADER:
            fail(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, 2):
            try:
                if len(row) != 7:
                    raise ValueError
                rows.append((row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]), float(row[6])))
            except ValueError:
                fail(f"{path} line {number}: unparsed: {','.join(row)}")
    if not rows:
        fail(f"{path} holds no segment")
    return rows


# Each segment and via at the largest current of the load windows. The
# solutions share the grid and list it in the same order, so row i of every
# window must join the same two nodes, or the windows are of different
# databases.
def worst_currents(paths):
    worst = read_currents(paths[0])
    for path in paths[1:]:
        rows = read_currents(path)
        if len(rows) != len(worst):
            fail(f"{path}: {len(rows)} segments against {len(worst)} in {paths[0]}")
        for index, (row, kept) in enumerate(zip(rows, worst)):
            if row[:6] != kept[:6]:
                fail(f"{path} row {index + 2}: segment {row[:6]} where {paths[0]} has {kept[:6]}")
            if abs(row[6]) > abs(kept[6]):
                worst[index] = row
    return worst


def judge_net(net, rows, geometry, limits):
    worst = {}
    macro_rows = 0
    cell_rows = 0
    unmatched = []
    via_rows = []

    def keep(layer, ratio, text):
        if layer not in worst or ratio > worst[layer][0]:
            worst[layer] = (ratio, text)

    for layer0, x0, y0, layer1, x1, y1, amperes in rows:
        milliamps = abs(amperes) * 1e3 * LOAD_SCALE
        if layer0 == layer1:
            index = geometry.shapes[(net, layer0)]
            shapes = geometry.containing(index, [(x0, y0), (x1, y1)])
            if not shapes:
                if geometry.in_macro(x0, y0) and geometry.in_macro(x1, y1):
                    macro_rows += 1
                elif (geometry.in_cell(x0, y0) or geometry.in_cell(x1, y1)) and all(
                        geometry.in_cell(x, y) or geometry.containing(index, [(x, y)]) for x, y in ((x0, y0), (x1, y1))):
                    cell_rows += 1
                else:
                    unmatched.append(f"{layer0} ({x0:g}, {y0:g})-({x1:g}, {y1:g})")
                continue
            if layer0 not in limits:
                problems.append(f"{net}: {layer0} has no DCCURRENTDENSITY")
                continue
            if abs(y0 - y1) < 1e-6 and abs(x0 - x1) > 1e-6:
                width = max(box[3] - box[1] for box, _ in shapes)
            elif abs(x0 - x1) < 1e-6 and abs(y0 - y1) > 1e-6:
                width = max(box[2] - box[0] for box, _ in shapes)
            else:
                width = max(min(box[2] - box[0], box[3] - box[1]) for box, _ in shapes)
            limit = LIMIT_SHARE * density_at(limits[layer0], width) * width
            keep(layer0, milliamps / limit,
                 f"{milliamps:.4g} mA in {width:g} um at ({x0:g}, {y0:g}), limit {limit:.4g} mA")
        else:
            cut = geometry.cut_between.get((layer0, layer1)) or geometry.cut_between.get((layer1, layer0))
            if cut is None:
                unmatched.append(f"{layer0}-{layer1} at ({x0:g}, {y0:g}): layers not adjacent")
                continue
            # The solver joins the nearest rail nodes to a via's node, so the
            # lower node can lie just outside the array.
            index = geometry.vias[(net, cut)]
            found = (geometry.containing(index, [(x0, y0), (x1, y1)]) or geometry.containing(index, [(x1, y1)])
                     or geometry.containing(index, [(x0, y0)]))
            if not found:
                if geometry.in_macro(x0, y0):
                    macro_rows += 1
                else:
                    unmatched.append(f"{cut} at ({x0:g}, {y0:g})")
                continue
            via = min(found, key=lambda item: item[1]["cuts"])[1]
            via["resistors"] += 1
            via_rows.append((cut, via, milliamps, x0, y0))

    # The solver splits a via array into a few resistors. Each one is taken
    # to carry an equal share of the array's cuts.
    for cut, via, milliamps, x, y in via_rows:
        if cut not in limits:
            problems.append(f"{net}: {cut} has no DCCURRENTDENSITY")
            continue
        cuts = via["cuts"] / via["resistors"]
        limit = LIMIT_SHARE * density_at(limits[cut], 0.0) * cuts
        keep(cut, milliamps / limit, f"{milliamps:.4g} mA over {cuts:.3g} cuts at ({x:g}, {y:g}), limit {limit:.4g} mA")

    if unmatched:
        problems.append(f"{net}: {len(unmatched)} segments or vias match no supply shape, first {unmatched[0]}")
    return worst, macro_rows, cell_rows


# ----------------------------------------------------------------------------
# Macro columns under MBIST
# ----------------------------------------------------------------------------

def read_power(path):
    rows = path.read_text().splitlines()
    if not rows or rows[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path}: unexpected header")
    power = {}
    for number, line in enumerate(rows[1:], 2):
        fields = line.split("\t")
        try:
            power[fields[0]] = float(fields[5])
        except (IndexError, ValueError):
            fail(f"{path} line {number}: unparsed: {line}")
    if not power:
        fail(f"{path} holds no instance")
    return power


def macro_columns(geometry):
    spans = sorted((box[0], box[2]) for kind, _, box in geometry.instances.values() if kind == "MACRO")
    columns = []
    for left, right in spans:
        if columns and left <= columns[-1][1]:
            columns[-1][1] = max(columns[-1][1], right)
        else:
            columns.append([left, right])
    return columns


def column_loads(power, geometry, columns):
    loads = [[0.0, 0.0] for _ in columns]
    missing = [name for name in geometry.instances if name not in power]
    if missing:
        fail(f"power report lacks {len(missing)} instances of the layout, first {missing[0]}")
    for name, (kind, _, box) in geometry.instances.items():
        centre = (box[0] + box[2]) / 2
        for index, (left, right) in enumerate(columns):
            if left <= centre <= right:
                loads[index][0] += power[name]
                if kind == "MACRO":
                    loads[index][1] += power[name]
    return loads


def mbist_report(functional_paths, mbist_paths, geometry):
    print()
    print("MBIST load by macro column, against the larger functional window")
    missing = [path for path in functional_paths + mbist_paths if not path.is_file()]
    for path in missing:
        problems.append(f"MBIST load not judged: power report {path} not found")
    if not mbist_paths:
        problems.append("MBIST load not judged: no power report of an MBIST group given")
    if missing or not mbist_paths:
        return
    columns = macro_columns(geometry)
    functional = [column_loads(read_power(path), geometry, columns) for path in functional_paths]
    peak = [max(window[index][0] for window in functional) for index in range(len(columns))]
    print(f"  {'window':<22} " + " ".join(f"{f'{left:.0f}-{right:.0f} um':>16}" for left, right in columns))
    for path, loads in zip(functional_paths, functional):
        print(f"  {path.parent.parent.name:<22} " + " ".join(f"{total * 1e3:13.3f} mW" for total, _ in loads))
    for path in mbist_paths:
        loads = column_loads(read_power(path), geometry, columns)
        cells = []
        for index, (total, _) in enumerate(loads):
            ratio = total / peak[index] if peak[index] > 0 else float("inf")
            cells.append(f"{total * 1e3:8.3f} ({ratio:4.2f})")
            if ratio > 1.0:
                left, right = columns[index]
                problems.append(f"{path.parent.parent.name}: column {left:.0f}-{right:.0f} um draws {ratio:.2f} "
                                "times its functional peak")
        print(f"  {path.parent.parent.name:<22} " + " ".join(f"{cell:>16}" for cell in cells))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default="build/krill_ofe/final.odb")
    parser.add_argument("--ir", nargs="+", default=["build/signoff/krill_ofe/ir"],
                        help="ir folders with NET.current.csv, one for each load window")
    parser.add_argument("--power", nargs="+", default=["build/signoff/krill_ofe/power/instances.tsv"],
                        help="instance power of each functional window")
    parser.add_argument("--mbist-power", nargs="*", default=[], help="instance power of each MBIST group's window")
    parser.add_argument("--lef", default=str(TECH_LEF))
    parser.add_argument("--work", default="/var/cache/krill-ofe/work/checks/em")
    options = parser.parse_args()

    odb = Path(options.odb)
    folders = [Path(path) for path in options.ir]
    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    if not odb.is_file():
        fail(f"database {odb} not found")
    for folder in folders:
        if not folder.is_dir():
            fail(f"ir folder {folder} not found; run signoff's ir check first")
    limits = current_limits(Path(options.lef))

    geometry_file = work / "supply_geometry.txt"
    script = work / "supply_geometry.tcl"
    script.write_text(GEOMETRY_TCL)
    environment = dict(os.environ, EM_ODB=str(odb), EM_GEOMETRY=str(geometry_file))
    geometry_file.unlink(missing_ok=True)
    try:
        run = subprocess.run(["openroad", "-no_init", "-exit", str(script)], capture_output=True, text=True,
                             env=environment, timeout=1800)
    except (FileNotFoundError, subprocess.TimeoutExpired) as error:
        fail(f"openroad did not run: {error}")
    (work / "supply_geometry.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0 or not geometry_file.is_file():
        fail(f"geometry dump failed; see {work / 'supply_geometry.log'}")
    geometry = Geometry(geometry_file)
    if not geometry.nets:
        fail(f"{odb} has no supply net")

    print(f"Supply current at {LOAD_SCALE} times the peak against {LIMIT_SHARE:.0%} of the DC limit")
    print(f"  each segment and via at the larger current of: {', '.join(str(folder) for folder in folders)}")
    print(f"  {'net':<6} {'layer':<10} {'ratio':>7}  worst")
    for net in sorted(geometry.nets):
        paths = [folder / f"{net}.current.csv" for folder in folders]
        missing = [path for path in paths if not path.is_file()]
        if missing:
            problems.append(f"{net}: {missing[0]} not found")
            continue
        for path in paths:
            if path.stat().st_mtime < odb.stat().st_mtime:
                problems.append(f"{net}: {path} is older than {odb}")
        worst, macro_rows, cell_rows = judge_net(net, worst_currents(paths), geometry, limits)
        if not worst:
            problems.append(f"{net}: no segment was judged")
        for layer in [name for name, _ in geometry.layers if name in worst]:
            ratio, text = worst[layer]
            print(f"  {net:<6} {layer:<10} {ratio:7.3f}  {text}")
            if ratio > 1.0:
                problems.append(f"{net} {layer}: {ratio:.3f} of the derated limit ({text})")
        if macro_rows:
            print(f"  {net:<6} {'macros':<10} {'':>7}  {macro_rows} segments inside macro pins, not judged")
        if cell_rows:
            print(f"  {net:<6} {'cells':<10} {'':>7}  {cell_rows} links from a rail to a cell pin, not judged")

    mbist_report([Path(path) for path in options.power], [Path(path) for path in options.mbist_power], geometry)

    print()
    for problem in problems:
        print(f"FAIL: {problem}")
    if problems:
        sys.exit(1)
    print("PASS: every supply strap and via within its derated limit")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# eco2_sites.py
# Spare cluster sites and cell places on release 1.2's layout
# ============================================================================

# Run as: python3 flow/krill_ofe/eco2_sites.py FINAL.def SITES.tcl LEF...
#
# Candidate sites lie on a diamond lattice of lattice_um over the core,
# clear of the macros and their halos. The fewest sites that
# put every flip-flop within cover_um (Manhattan) of a lattice point are
# taken greedily, a register counting as served once it lies within reach_um
# of a placed cluster's centre, the register read path's site first. The
# flip-flop goes into the free run nearest the site, and the other cells,
# widest first, into free sites nearest the flip-flop; a site whose cells
# cannot stay within spread_um of their centre is dropped.

import re
import sys

import numpy

lattice_um = 15.0
cover_um = 222.0
reach_um = 225.0
edge_um = 15.0
macro_clearance_um = 12.0
spread_um = 25.0
search_rows = 6
search_um = 40.0
read_path_registers = re.compile(r"^u_regs\.reg_rdata")

# Role and master of each cell of a cluster
cluster = [
    ("flop",      "sg13g2_sdfrbpq_1"),
    ("mux",       "sg13g2_mux2_1"),
    ("xor",       "sg13g2_xor2_1"),
    ("buffer",    "sg13g2_buf_4"),
    ("aoi",       "sg13g2_a21oi_1"),
    ("nand",      "sg13g2_nand2_1"),
    ("nor",       "sg13g2_nor2_1"),
    ("inv_0",     "sg13g2_inv_1"),
    ("inv_1",     "sg13g2_inv_1"),
    ("tie_high",  "sg13g2_tiehi"),
    ("tie_low_0", "sg13g2_tielo"),
    ("tie_low_1", "sg13g2_tielo"),
]

component_pattern = re.compile(
    r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
row_pattern = re.compile(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", re.M)
blockage_pattern = re.compile(r"-\s+PLACEMENT\s+(?:\+\s+COMPONENT\s+\S+\s+)?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+"
                              r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")


# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
def cell_sizes(lef_files):
    sizes = {}
    for lef_file in lef_files:
        master = None
        for line in open(lef_file):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def read_layout(def_file):
    text = open(def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = sorted((int(y), int(x), orientation, int(count), int(step))
                  for x, y, orientation, count, step in row_pattern.findall(text))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    components = []
    for line in section.split(";"):
        match = component_pattern.match(line.replace("\n", " "))
        if match:
            name, master, x, y, orientation = match.groups()
            components.append((name.replace("\\", ""), master, int(x), int(y)))
    blockages = []
    if "\nBLOCKAGES" in text:
        block_text = text[text.index("\nBLOCKAGES"):text.index("END BLOCKAGES")]
        for line in block_text.split(";"):
            if "SOFT" not in line and "PLACEMENT" in line:
                match = blockage_pattern.search(line.replace("\n", " "))
                if match:
                    blockages.append(tuple(int(value) for value in match.groups()))
    return units, die, rows, components, blockages


# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------
class Rows:
    def __init__(self, rows, units):
        self.rows = rows
        self.y = numpy.array([row[0] for row in rows])
        self.height = int(self.y[1] - self.y[0])
        self.x0 = [row[1] for row in rows]
        self.step = rows[0][4]
        self.free = [numpy.ones(row[3], bool) for row in rows]
        self.units = units

    def block(self, x0, y0, x1, y1):
        for index in numpy.nonzero((self.y < y1) & (self.y + self.height > y0))[0]:
            first = max(0, (x0 - self.x0[index]) // self.step)
            last = min(len(self.free[index]), -(-(x1 - self.x0[index]) // self.step))
            if last > first:
                self.free[index][first:last] = False

    def place(self, centre_x, centre_y, width):
        """Free position nearest the centre for a cell of this width (dbu), or None."""
        sites = -(-width // self.step)
        reach = int(search_um * self.units / self.step)
        middle = int(numpy.argmin(numpy.abs(self.y + self.height // 2 - centre_y)))
        best = None
        for index in range(max(0, middle - search_rows), min(len(self.rows), middle + search_rows + 1)):
            free = self.free[index]
            column = (centre_x - width // 2 - self.x0[index]) // self.step
            first = max(0, column - reach)
            last = min(len(free) - sites, column + reach)
            if last < first:
                continue
            window = free[first:last + sites]
            runs = numpy.convolve(window.astype(int), numpy.ones(sites, int), "valid") == sites
            for offset in numpy.nonzero(runs)[0]:
                x = self.x0[index] + (first + offset) * self.step
                y = int(self.y[index])
                cost = abs(x + width // 2 - centre_x) + abs(y + self.height // 2 - centre_y)
                if best is None or cost < best[0]:
                    best = (cost, x, y, index, first + offset)
        if best is None:
            return None
        cost, x, y, index, column = best
        self.free[index][column:column + sites] = False
        return x, y, self.rows[index][2]

    def release(self, x, y, width):
        index = int(numpy.nonzero(self.y == y)[0][0])
        column = (x - self.x0[index]) // self.step
        self.free[index][column:column - (-width // self.step)] = True


# ----------------------------------------------------------------------------
# Sites
# ----------------------------------------------------------------------------
def main():
    def_file, sites_file = sys.argv[1:3]
    sizes = cell_sizes(sys.argv[3:])
    units, die, row_list, components, blockages = read_layout(def_file)
    rows = Rows(row_list, units)

    registers = []
    read_path = []
    macro_boxes = []
    for name, master, x, y in components:
        if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            continue
        width, height = (round(value * units) for value in sizes[master])
        rows.block(x, y, x + width, y + height)
        if master.startswith("RM_"):
            clearance = macro_clearance_um * units
            macro_boxes.append((x - clearance, y - clearance, x + width + clearance, y + height + clearance))
            continue
        if master.startswith("sg13g2_sdfrbpq") or master.startswith("sg13g2_dfrbpq"):
            registers.append(((x + width / 2) / units, (y + height / 2) / units))
            if read_path_registers.match(name):
                read_path.append(registers[-1])
    for box in blockages:
        rows.block(*box)
    registers = numpy.array(registers)

    # candidates clear of the macros
    candidates = []
    for a in range(1, int(die[2] / lattice_um)):
        for b in range(1, int(die[3] / lattice_um)):
            if (a + b) % 2:
                continue
            x = a * lattice_um
            y = b * lattice_um
            if x < edge_um or y < edge_um or x > die[2] - edge_um or y > die[3] - edge_um:
                continue
            if any(x0 <= x * units <= x1 and y0 <= y * units <= y1 for x0, y0, x1, y1 in macro_boxes):
                continue
            candidates.append((x, y))
    candidates = numpy.array(candidates)

    def distance_from(point):
        return numpy.abs(registers[:, 0] - point[0]) + numpy.abs(registers[:, 1] - point[1])

    covers = numpy.array([distance_from(point) <= cover_um for point in candidates])

    # read path first, at the nearest candidate that takes a cluster, then greedy
    read_centre = numpy.mean(read_path, axis=0)
    read_order = list(numpy.argsort(numpy.abs(candidates[:, 0] - read_centre[0]) +
                                    numpy.abs(candidates[:, 1] - read_centre[1]), kind="stable"))
    left = numpy.ones(len(registers), bool)
    usable = numpy.ones(len(candidates), bool)
    clusters = []
    centres = []
    dropped = 0
    while left.any():
        if not clusters:
            best = int(read_order.pop(0))
        else:
            counts = numpy.where(usable, covers[:, left].sum(axis=1), 0)
            best = int(numpy.argmax(counts))
            if counts[best] == 0:
                sys.exit("eco2_sites: %d registers have no usable site within %.0f um" % (left.sum(), cover_um))
        usable[best] = False
        centre = [round(value * units) for value in candidates[best]]
        cells = []
        for role, master in sorted(cluster, key=lambda item: -sizes[item[1]][0]):
            width = round(sizes[master][0] * units)
            place = rows.place(centre[0], centre[1], width)
            if place is None:
                break
            cells.append((role, master, width) + place)
            if len(cells) == 1:
                centre = [place[0] + width // 2, place[1] + rows.height // 2]
        middle = None
        if len(cells) == len(cluster):
            xs = [x + width / 2 for role, master, width, x, y, orientation in cells]
            ys = [y + rows.height / 2 for role, master, width, x, y, orientation in cells]
            middle = (numpy.mean(xs) / units, numpy.mean(ys) / units)
            spread = max(abs(x / units - middle[0]) + abs(y / units - middle[1]) for x, y in zip(xs, ys))
        if middle is None or spread > spread_um:
            for role, master, width, x, y, orientation in cells:
                rows.release(x, y, width)
            dropped += 1
            continue
        clusters.append(cells)
        centres.append(middle)
        left &= distance_from(middle) > reach_um

    worst = numpy.min([distance_from(centre) for centre in centres], axis=0).max()
    read_distance = abs(centres[0][0] - read_centre[0]) + abs(centres[0][1] - read_centre[1])
    summary = ("%d registers, %d candidates, %d clusters, %d sites dropped, farthest register %.1f um, "
               "cluster 0 %.1f um from the read data registers' centre"
               % (len(registers), len(candidates), len(clusters), dropped, worst, read_distance))
    with open(sites_file, "w") as handle:
        handle.write("# Generated by flow/krill_ofe/eco2_sites.py from %s; do not edit\n" % def_file)
        handle.write("# %s\n" % summary)
        handle.write("set spare_cells {\n")
        for index, cells in enumerate(clusters):
            for role, master, width, x, y, orientation in sorted(cells, key=lambda item: [r for r, m in cluster].index(item[0])):
                handle.write("  {%d %-9s %-16s %8d %8d %s}\n" % (index, role, master, x, y, orientation))
        handle.write("}\n")
    print("eco2_sites: " + summary)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Sites of the spare groups, for the spare-cell stage of release 2.0.

Reads the stage's description of the block (logic cells with their units, free gaps in the
rows, the closed channel between the banks, the group's cells and each unit's group count)
and writes the site of every spare cell. All figures are database units.

1. Reach sites: the groups that the reach needs are found first. Candidates are points on a
   1 um grid outside the SRAMs and at least 1.5 um clear of the channel's sides, with at least
   twice a group's width of free gap in the 5 x 3 um around them. The candidate that brings
   the most logic cells within the selection reach (the reach less 0.9 um, for the distance
   between a site and its placed group's centroid) is taken, and given to a unit that still
   has groups to give and owns at least 5 cells within that reach: the unit with the largest
   share of its count left, then the one with more cells there. It stops when every logic
   cell is within reach of a taken point, or no candidate gains; then, from the last taken,
   a point whose cells all lie within reach of the others goes back to its unit's bins.
2. Bins: each unit's other groups take k-means bins of its cells (30 rounds, the unit's reach
   sites held as fixed centres, free starts at even steps through its cells in order of x,
   then y); one group per free bin, at its centroid.
3. Sites: a group takes the free gap nearest its point that holds the whole group outside the
   channel, cells side by side in one row, if that gap's place is within 2 um of the point;
   otherwise each cell in turn takes the gap nearest the point that holds it.
4. Reach repair: while a logic cell lies farther than the reach from every group centroid,
   the farthest such cell names the place to fill. Every site within reach of it that holds
   a whole group is tried, and one group moves there: the move that brings the most cells
   within reach less the cells that only the moved group reached. Groups of a unit that owns
   cells the move brings in are tried first, any group only if none of them gains. It stops
   when no move gains.
5. Centring: a group's bin is its unit's cells that lie nearer to it than to the unit's
   other groups. In rounds, each group moves to its bin's centroid, or half way to it, if
   that brings it at least 0.5 um nearer and every logic cell stays within reach; the rounds
   end when no group moves (ten at most). The distance from each group to its bin's centroid
   is reported.

Input lines: "group WIDTH", "cell SUFFIX WIDTH" in group order, "row_height H",
"channel X0 Y0 X1 Y1", "reach R", "gap Y LEFT RIGHT SITE ORIENT", "logic NAME UNIT CX CY"
(UNIT "-" for none), "quota UNIT COUNT" in unit order.
Output lines: "place UNIT INDEX SUFFIX X Y ORIENT", then "move ...", "centring ..." and
"reach ..." notes.
"""
import bisect
import math
import sys

import numpy


def read(path):
    data = {"cells": [], "gaps": [], "logic": [], "quota": []}
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        key = fields[0]
        if key == "group":
            data["group_width"] = int(fields[1])
        elif key == "cell":
            data["cells"].append((fields[1], int(fields[2])))
        elif key == "row_height":
            data["row_height"] = int(fields[1])
        elif key == "channel":
            data["channel"] = tuple(int(value) for value in fields[1:5])
        elif key == "reach":
            data["reach"] = float(fields[1])
        elif key == "gap":
            data["gaps"].append([int(fields[1]), int(fields[2]), int(fields[3]), int(fields[4]), fields[5]])
        elif key == "logic":
            data["logic"].append((fields[1], fields[2], float(fields[3]), float(fields[4])))
        elif key == "quota":
            data["quota"].append((fields[1], int(fields[2])))
        else:
            raise SystemExit("spare_sites: line not understood: " + line.strip())
    if sum(width for _, width in data["cells"]) != data["group_width"]:
        raise SystemExit("spare_sites: the cells' widths do not add up to the group's")
    return data


def bins(points, count, fixed):
    """k-means with FIXED centres held; returns the COUNT free centroids."""
    if count == 0:
        return []
    ordered = sorted(points, key=lambda point: (point[0], point[1]))
    centroids = [tuple(ordered[int((index + 0.5) * len(ordered) / count)]) for index in range(count)]
    array = numpy.array(points, dtype=float)
    for _ in range(30):
        centres = numpy.array(centroids + list(fixed), dtype=float)
        distance = ((array[:, None, :] - centres[None, :, :]) ** 2).sum(axis=2)
        nearest = distance.argmin(axis=1)
        moved = []
        for index in range(count):
            members = array[nearest == index]
            moved.append(tuple(members.mean(axis=0)) if len(members) else centroids[index])
        if moved == centroids:
            break
        centroids = moved
    return centroids


def reach_sites(data, rows, points, units_of_cell, select):
    """Step 1: the points that the reach needs, each with its unit."""
    height, width = data["row_height"], data["group_width"]
    x0, _, x1, _ = data["channel"]
    top = max(gap[0] for _, gap in rows.live()) + height
    right = max(gap[2] for _, gap in rows.live())
    free = numpy.zeros((right // 1000 + 1, top // 1000 + 1))
    for _, (row_y, left, right_end, _, _) in rows.live():
        for a, b in ((left, min(right_end, x0)), (max(left, x1), right_end)):
            column = a // 1000
            while a < b:
                end = min(b, (column + 1) * 1000)
                free[column, int((row_y + height / 2) // 1000)] += (end - a) / 1000.0
                a, column = end, column + 1
    padded = numpy.pad(free, ((2, 2), (1, 1)))
    window = numpy.lib.stride_tricks.sliding_window_view(padded, (5, 3)).sum(axis=(2, 3))
    columns, lines = numpy.nonzero(window >= 2 * width / 1000.0)
    candidates = numpy.stack([columns + 0.5, lines + 0.5], axis=1) * 1000
    clear = (candidates[:, 0] <= x0 - 1500) | (candidates[:, 0] >= x1 + 1500)
    candidates = candidates[clear]
    near = []
    for start in range(0, len(candidates), 1000):
        chunk = candidates[start:start + 1000]
        within = numpy.hypot(points[:, None, 0] - chunk[None, :, 0], points[:, None, 1] - chunk[None, :, 1]) <= select
        near.extend(numpy.nonzero(within[:, column])[0] for column in range(within.shape[1]))
    quota = dict(data["quota"])
    left = dict(quota)
    covered = numpy.zeros(len(points), dtype=bool)
    taken = []
    while not covered.all() and sum(left.values()):
        best = None
        for number, members in enumerate(near):
            gain = int((~covered[members]).sum())
            if gain == 0 or (best is not None and gain <= best[0]):
                continue
            names, counts = numpy.unique(units_of_cell[members], return_counts=True)
            own = dict(zip(names, counts))
            eligible = [unit for unit, _ in data["quota"] if left[unit] > 0 and own.get(unit, 0) >= 5]
            if not eligible:
                continue
            unit = max(eligible, key=lambda name: (left[name] / quota[name], own.get(name, 0)))
            best = (gain, number, unit)
        if best is None:
            break
        gain, number, unit = best
        left[unit] -= 1
        covered[near[number]] = True
        taken.append((unit, tuple(candidates[number]), gain, number))
    # A taken point whose cells all lie within reach of later ones goes back to the bins.
    for position in range(len(taken) - 1, -1, -1):
        others = [entry[3] for index, entry in enumerate(taken) if index != position]
        reached = numpy.zeros(len(points), dtype=bool)
        for number in others:
            reached[near[number]] = True
        if reached[near[taken[position][3]]].all():
            del taken[position]
    return [entry[:3] for entry in taken], int((~covered).sum())


def place_group(rows, cells, width, point, name):
    """Step 3: sites of one group's cells near POINT."""
    x, y = point
    found = rows.nearest(x, y, width)
    if found:
        gap = rows.gaps[found[0]]
        if abs(found[1] + width / 2 - x) + abs(gap[0] + rows.row_height / 2 - y) <= 2000:
            row_y, orient = rows.take(found[0], found[1], width)
            return group_sites(cells, found[1], row_y, orient)
    sites = []
    for suffix, cell_width in cells:
        one = rows.nearest(x, y, cell_width)
        if not one:
            raise SystemExit("spare_sites: no free site for %s_%s" % (name, suffix))
        row_y, orient = rows.take(one[0], one[1], cell_width)
        sites.append((suffix, one[1], row_y, orient, cell_width))
    return sites


class Rows:
    """Free gaps; placing a span takes it out, removing a group gives it back. A gap keeps its
    index while it lives (a used one is None), and each row y has its list of indices."""

    def __init__(self, gaps, channel, row_height):
        self.gaps = []
        self.by_row = {}
        for gap in gaps:
            self.add(list(gap))
        self.row_ys = sorted(self.by_row)
        self.channel = channel
        self.row_height = row_height

    def add(self, gap):
        self.gaps.append(gap)
        self.by_row.setdefault(gap[0], []).append(len(self.gaps) - 1)

    def live(self):
        return [(index, gap) for index, gap in enumerate(self.gaps) if gap is not None]

    def in_channel(self, y, left, right):
        x0, y0, x1, y1 = self.channel
        return y0 <= y < y1 and right > x0 and left < x1

    def fit(self, gap, x, width):
        """The site-aligned origin in GAP nearest to centring WIDTH on X."""
        row_y, left, right, site, _ = gap
        place = min(max(int(round(x - width / 2)), left), right - width)
        return left + ((place - left) // site) * site

    def nearest(self, x, y, width):
        """The gap that holds WIDTH nearest to (X, Y), rows searched outwards from Y; ties go to
        the lower row, then the lower index."""
        best, best_distance = None, math.inf
        middle = bisect.bisect_left(self.row_ys, y - self.row_height / 2)
        below, above = middle - 1, middle
        while below >= 0 or above < len(self.row_ys):
            down = abs(self.row_ys[below] + self.row_height / 2 - y) if below >= 0 else math.inf
            up = abs(self.row_ys[above] + self.row_height / 2 - y) if above < len(self.row_ys) else math.inf
            if min(down, up) >= best_distance:
                break
            if down <= up:
                row_y, below = self.row_ys[below], below - 1
            else:
                row_y, above = self.row_ys[above], above + 1
            for index in self.by_row[row_y]:
                gap = self.gaps[index]
                if gap is None or gap[2] - gap[1] < width:
                    continue
                place = self.fit(gap, x, width)
                if self.in_channel(row_y, place, place + width):
                    continue
                distance = abs(place + width / 2 - x) + abs(row_y + self.row_height / 2 - y)
                if distance < best_distance or (distance == best_distance and (row_y, index) < best[2]):
                    best, best_distance = (index, place, (row_y, index)), distance
        return best[:2] if best else None

    def take(self, index, place, width):
        row_y, left, right, site, orient = self.gaps[index]
        self.gaps[index] = [row_y, left, place, site, orient] if place > left else None
        if right > place + width:
            self.add([row_y, place + width, right, site, orient])
        return row_y, orient

    def occupy(self, row_y, left, width):
        """Take the span [LEFT, LEFT + WIDTH) of the row at ROW_Y out of its gap."""
        for index in self.by_row.get(row_y, []):
            gap = self.gaps[index]
            if gap is not None and gap[1] <= left and left + width <= gap[2]:
                return self.take(index, left, width)
        raise SystemExit("spare_sites: span %d+%d of row %d is not free" % (left, width, row_y))

    def give(self, row_y, left, right, site, orient):
        """Return a span, joined to the gaps that touch it in its row."""
        for index in self.by_row[row_y]:
            gap = self.gaps[index]
            if gap is None:
                continue
            if gap[2] == left:
                left = gap[1]
                self.gaps[index] = None
            elif gap[1] == right:
                right = gap[2]
                self.gaps[index] = None
        self.add([row_y, left, right, site, orient])


def group_sites(cells, place, row_y, orient):
    sites = []
    for suffix, width in cells:
        sites.append((suffix, place, row_y, orient, width))
        place += width
    return sites


def centre_of(sites, row_height):
    xs = [x + width / 2 for _, x, _, _, width in sites]
    ys = [y + row_height / 2 for _, _, y, _, _ in sites]
    return sum(xs) / len(xs), sum(ys) / len(ys)


def best_move(rows, cells, groups, centres, points, units_of_cell, uncovered, only, worst, reach, width, height):
    """The best move of one group to a whole-group site within reach of WORST, or None."""
    wx, wy = worst
    best = None
    for index, gap in rows.live():
        row_y, left, right, site, orient = gap
        centre_y = row_y + height / 2
        if right - left < width or abs(centre_y - wy) > reach:
            continue
        step = site * max(1, 1000 // site)
        for place in sorted(set(range(left, right - width + 1, step)) | {left + ((right - width - left) // site) * site}):
            if rows.in_channel(row_y, place, place + width):
                continue
            cx, cy = centre_of(group_sites(cells, place, row_y, orient), height)
            if math.hypot(cx - wx, cy - wy) > reach:
                continue
            near = numpy.hypot(points[:, 0] - cx, points[:, 1] - cy) <= reach
            brought = uncovered & near
            gained = int(brought.sum())
            lost = numpy.bincount(only[(only >= 0) & ~near], minlength=len(groups))
            owners = set(units_of_cell[brought]) - {"-"}
            for number, group in enumerate(groups):
                if any(site_y != group["sites"][0][2] for _, _, site_y, _, _ in group["sites"]):
                    continue  # a split group stays where the bins put it
                net = gained - int(lost[number])
                own = group["unit"] in owners or not owners
                key = (own, net, -abs(cx - centres[number][0]) - abs(cy - centres[number][1]))
                if net > 0 and (best is None or key > best[0]):
                    best = (key, number, row_y, place)
    return best


def bin_offset(groups, number, members, height):
    """A group's bin (its unit's cells, MEMBERS, nearer to it than to the unit's other groups):
    the bin's centroid, the distance from the group's centroid to it, and the bin's size."""
    group = groups[number]
    mine = [index for index, other in enumerate(groups) if other["unit"] == group["unit"]]
    own = numpy.array([centre_of(groups[index]["sites"], height) for index in mine])
    nearest = ((members[:, None, :] - own[None, :, :]) ** 2).sum(axis=2).argmin(axis=1)
    bin_cells = members[nearest == mine.index(number)]
    if len(bin_cells) == 0:
        return None, 0.0, 0
    target = tuple(bin_cells.mean(axis=0))
    centre = own[mine.index(number)]
    return target, math.hypot(target[0] - centre[0], target[1] - centre[1]), len(bin_cells)


def bin_offsets(groups, points, units_of_cell, height):
    members = {unit: points[units_of_cell == unit] for unit in set(group["unit"] for group in groups)}
    return [bin_offset(groups, number, members[group["unit"]], height) for number, group in enumerate(groups)]


def centring(rows, cells, width, height, site_of, groups, points, units_of_cell, reach, out):
    """Step 5: each group moves to the centroid of its bin of the unit's cells, or half way, as
    long as every logic cell stays within reach; rounds until no group moves."""
    def reached(centres):
        distance = numpy.hypot(points[:, None, 0] - centres[None, :, 0], points[:, None, 1] - centres[None, :, 1])
        return bool((distance.min(axis=1) <= reach).all())

    members = {unit: points[units_of_cell == unit] for unit in set(group["unit"] for group in groups)}
    for round_number in range(1, 11):
        moved = 0
        for number, group in enumerate(groups):
            target, offset, _ = bin_offset(groups, number, members[group["unit"]], height)
            if target is None or offset <= 1000:
                continue
            old_sites = group["sites"]
            current = centre_of(old_sites, height)
            for fraction in (1.0, 0.5):
                point = (current[0] + fraction * (target[0] - current[0]), current[1] + fraction * (target[1] - current[1]))
                for _, x, row_y, orient, cell_width in old_sites:
                    rows.give(row_y, x, x + cell_width, site_of[row_y], orient)
                new_sites = place_group(rows, cells, width, point, "spare_%s_%d" % (group["unit"], group["index"]))
                new_centre = centre_of(new_sites, height)
                group["sites"] = new_sites
                centres = numpy.array([centre_of(other["sites"], height) for other in groups])
                closer = math.hypot(target[0] - new_centre[0], target[1] - new_centre[1]) < offset - 500
                if closer and reached(centres):
                    moved += 1
                    break
                for _, x, row_y, orient, cell_width in new_sites:
                    rows.give(row_y, x, x + cell_width, site_of[row_y], orient)
                for _, x, row_y, orient, cell_width in old_sites:
                    rows.occupy(row_y, x, cell_width)
                group["sites"] = old_sites
        out.write("centring round %d: %d groups moved towards their bins' centroids\n" % (round_number, moved))
        if moved == 0:
            break
    offsets = bin_offsets(groups, points, units_of_cell, height)
    values = sorted(offset for _, offset, _ in offsets)
    worst = max(range(len(groups)), key=lambda number: offsets[number][1])
    out.write("centring result: a group's centroid lies %.1f um from its bin's centroid at the median, %d over 5 um, "
              "the farthest spare_%s_%d at %.1f um with %d cells in its bin\n"
              % (values[len(values) // 2] / 1000, sum(1 for value in values if value > 5000),
                 groups[worst]["unit"], groups[worst]["index"], offsets[worst][1] / 1000, offsets[worst][2]))


def main():
    data = read(sys.argv[1])
    out = open(sys.argv[2], "w")
    cells, width, height = data["cells"], data["group_width"], data["row_height"]
    site_of = {gap[0]: gap[3] for gap in data["gaps"]}
    rows = Rows(data["gaps"], data["channel"], height)
    logic = data["logic"]
    units_of_cell = numpy.array([unit for _, unit, _, _ in logic])
    points = numpy.array([(x, y) for _, _, x, y in logic])

    # 1: reach sites
    reach = data["reach"]
    taken, left_out = reach_sites(data, rows, points, units_of_cell, reach - 900)
    for unit, (x, y), gain in taken:
        out.write("reach site %s at %.1f %.1f um, %d cells brought within reach\n" % (unit, x / 1000, y / 1000, gain))
    out.write("reach sites %d, %d logic cells left beyond them\n" % (len(taken), left_out))

    # 2 and 3: bins and sites
    groups = []
    for unit, count in data["quota"]:
        members = [(x, y) for _, cell_unit, x, y in logic if cell_unit == unit]
        if len(members) < count:
            raise SystemExit("spare_sites: %s has %d cells for %d groups" % (unit, len(members), count))
        fixed = [point for name, point, _ in taken if name == unit]
        targets = fixed + bins(members, count - len(fixed), fixed)
        for index, point in enumerate(targets):
            sites = place_group(rows, cells, width, point, "spare_%s_%d" % (unit, index))
            groups.append({"unit": unit, "index": index, "sites": sites})

    # 4: reach repair
    moves = 0
    while True:
        centres = numpy.array([centre_of(group["sites"], height) for group in groups])
        distance = numpy.hypot(points[:, None, 0] - centres[None, :, 0], points[:, None, 1] - centres[None, :, 1])
        within = distance <= reach
        count = within.sum(axis=1)
        uncovered = count == 0
        if not uncovered.any():
            break
        only = numpy.where(count == 1, within.argmax(axis=1), -1)
        nearest = distance.min(axis=1)
        best = None
        for worst in numpy.argsort(-numpy.where(uncovered, nearest, -1.0), kind="stable")[:10]:
            if not uncovered[worst] or best is not None:
                break
            best = best_move(rows, cells, groups, centres, points, units_of_cell, uncovered, only,
                             points[worst], reach, width, height)
        if best is None:
            break
        _, number, row_y, place = best
        group = groups[number]
        old = centre_of(group["sites"], height)
        for suffix, x, site_y, orient, cell_width in group["sites"]:
            rows.give(site_y, x, x + cell_width, site_of[site_y], orient)
        row_y, orient = rows.occupy(row_y, place, width)
        group["sites"] = group_sites(cells, place, row_y, orient)
        new = centre_of(group["sites"], height)
        moves += 1
        out.write("move spare_%s_%d from %.2f %.2f to %.2f %.2f um, %d cells brought within reach\n"
                  % (group["unit"], group["index"], old[0] / 1000, old[1] / 1000, new[0] / 1000, new[1] / 1000,
                     best[0][1]))

    # 5: centring
    centring(rows, cells, width, height, site_of, groups, points, units_of_cell, reach, out)

    centres = numpy.array([centre_of(group["sites"], height) for group in groups])
    distance = numpy.hypot(points[:, None, 0] - centres[None, :, 0], points[:, None, 1] - centres[None, :, 1])
    nearest = distance.min(axis=1)
    out.write("reach %d moves, %d logic cells beyond %.0f dbu, farthest %s at %.0f dbu\n"
              % (moves, int((nearest > reach).sum()), reach, logic[int(nearest.argmax())][0], nearest.max()))
    for group in groups:
        for suffix, x, row_y, orient, _ in group["sites"]:
            out.write("place %s %d %s %d %d %s\n" % (group["unit"], group["index"], suffix, x, row_y, orient))
    out.close()


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# spare_plan.py    Sites of the spare groups and spare clock gates
# ============================================================================

import argparse
import json
import sys

import numpy


class PlanError(Exception):
    pass


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


# ----------------------------------------------------------------------------
# Sites
# ----------------------------------------------------------------------------

class Sites:
    """Free placement sites of every row, one flag a site."""

    def __init__(self, plan):
        self.core = plan["core"]
        self.height = plan["row_height"]
        self.site = plan["site_width"]
        self.row_y = sorted({round(row[0], 4) for row in plan["rows"]})
        self.columns = int(round((self.core[2] - self.core[0]) / self.site))
        self.placeable = numpy.zeros((len(self.row_y), self.columns), dtype=bool)
        index = {y: number for number, y in enumerate(self.row_y)}
        for y, x0, x1, _ in plan["rows"]:
            self.placeable[index[round(y, 4)], self.column(x0):self.column(x1)] = True
        for box in plan["blocked"]:
            self.mark(self.placeable, box)
        self.free = self.placeable.copy()
        for zone in plan["excluded"]:
            self.mark(self.free, zone["box"])
        self.runs = numpy.vstack([self.run_lengths(row) for row in self.free])

    def column(self, x):
        return int(round((x - self.core[0]) / self.site))

    def rows_within(self, y0, y1):
        return [number for number, y in enumerate(self.row_y) if y < y1 - 1e-6 and y + self.height > y0 + 1e-6]

    def mark(self, grid, box):
        first = max(0, int(numpy.floor((box[0] - self.core[0]) / self.site + 1e-6)))
        last = min(self.columns, int(numpy.ceil((box[2] - self.core[0]) / self.site - 1e-6)))
        if last <= first:
            return
        for row in self.rows_within(box[1], box[3]):
            grid[row, first:last] = False

    @staticmethod
    def run_lengths(flags):
        """Free sites in a row from each site eastwards."""
        runs = numpy.zeros(len(flags) + 1, dtype=numpy.int32)
        for position in range(len(flags) - 1, -1, -1):
            runs[position] = runs[position + 1] + 1 if flags[position] else 0
        return runs[:-1]

    def take(self, row, first, count):
        self.free[row, first:first + count] = False
        self.runs[row] = self.run_lengths(self.free[row])

    def x(self, column):
        return self.core[0] + column * self.site

    def samples(self, step, row_step):
        """Points spread over the row space that cells can take."""
        stride = max(1, int(round(step / self.site)))
        points = []
        for row in range(0, len(self.row_y), row_step):
            columns = numpy.nonzero(self.placeable[row])[0]
            columns = columns[columns % stride == stride // 2]
            y = self.row_y[row] + self.height / 2
            points.extend((self.x(column) + self.site / 2, y) for column in columns)
        return numpy.array(points).reshape(-1, 2)


# ----------------------------------------------------------------------------
# Footprints
# ----------------------------------------------------------------------------

class Footprint:
    """A stack of rows of given widths, placed by its lower west corner.

    No footprint crosses a fence line, so that each lies wholly on one side
    of the west strip's edge and its flops have one clock region.
    """

    def __init__(self, sites, widths, step, fences=()):
        self.sites = sites
        self.counts = [int(numpy.ceil(width / sites.site - 1e-6)) for width in widths]
        self.width = max(self.counts) * sites.site
        self.step = max(1, int(round(step / sites.site)))
        self.fences = fences

    def crosses(self, column):
        x = self.sites.x(column)
        return any(x < fence - 1e-6 and fence + 1e-6 < x + self.width for fence in self.fences)

    def legal_grid(self):
        rows = len(self.sites.row_y)
        legal = numpy.ones((rows, self.sites.columns), dtype=bool)
        for level, count in enumerate(self.counts):
            shifted = numpy.zeros_like(legal)
            if level < rows:
                shifted[:rows - level] = self.sites.runs[level:] >= count
            legal &= shifted
        # The rows of a stack must touch.
        for level in range(1, len(self.counts)):
            for row in range(rows - level):
                if abs(self.sites.row_y[row + level] - self.sites.row_y[row] - level * self.sites.height) > 1e-3:
                    legal[row] = False
            legal[rows - level:] = False
        for fence in self.fences:
            first = max(0, int(numpy.floor((fence - self.width - self.sites.core[0]) / self.sites.site)))
            last = min(self.sites.columns, int(numpy.ceil((fence - self.sites.core[0]) / self.sites.site)) + 1)
            for column in range(first, last):
                if self.crosses(column):
                    legal[:, column] = False
        return legal

    def options(self, region=None):
        legal = self.legal_grid()
        rows, columns = numpy.nonzero(legal)
        keep = columns % self.step == 0
        rows, columns = rows[keep], columns[keep]
        centres = numpy.column_stack([
            self.sites.x(columns) + self.width / 2,
            numpy.array(self.sites.row_y)[rows] + len(self.counts) * self.sites.height / 2])
        if region is not None:
            mask = numpy.array([region(centre) for centre in centres], dtype=bool).reshape(-1)
            rows, columns, centres = rows[mask], columns[mask], centres[mask]
        return rows, columns, centres

    def still_legal(self, row, column):
        if self.crosses(column):
            return False
        for level, count in enumerate(self.counts):
            if row + level >= len(self.sites.row_y) or self.sites.runs[row + level, column] < count:
                return False
        return True

    def take(self, row, column):
        for level, count in enumerate(self.counts):
            self.sites.take(row + level, column, count)

    def centre(self, row, column):
        return (self.sites.x(column) + self.width / 2,
                self.sites.row_y[row] + len(self.counts) * self.sites.height / 2)


def nearest_option(footprint, options, point, reach):
    rows, columns, centres = options
    if not len(centres):
        return None
    distance = numpy.abs(centres[:, 0] - point[0]) + numpy.abs(centres[:, 1] - point[1])
    for index in numpy.argsort(distance):
        if distance[index] > reach:
            return None
        if footprint.still_legal(rows[index], columns[index]):
            return int(rows[index]), int(columns[index])
    return None


# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

def nearest_distance(points, centres):
    if not len(points):
        return numpy.zeros(0)
    if not len(centres):
        return numpy.full(len(points), numpy.inf)
    centres = numpy.asarray(centres)
    result = numpy.empty(len(points))
    for start in range(0, len(points), 4096):
        part = points[start:start + 4096]
        result[start:start + 4096] = (numpy.abs(part[:, None, 0] - centres[None, :, 0])
                                      + numpy.abs(part[:, None, 1] - centres[None, :, 1])).min(axis=1)
    return result


def cover(points, reach, centres, footprint, region, groups, reason):
    """Adds groups where points lie beyond reach, most points first."""
    added = 0
    rows, columns, places = footprint.options(region)
    while True:
        far = points[nearest_distance(points, centres) > reach]
        if not len(far):
            return added, 0
        gain = numpy.zeros(len(places), dtype=numpy.int64)
        for start in range(0, len(far), 512):
            part = far[start:start + 512]
            gain += ((numpy.abs(places[:, None, 0] - part[None, :, 0])
                      + numpy.abs(places[:, None, 1] - part[None, :, 1])) <= reach).sum(axis=1)
        chosen = None
        for index in numpy.argsort(-gain, kind="stable"):
            if gain[index] == 0:
                break
            if footprint.still_legal(rows[index], columns[index]):
                chosen = index
                break
        if chosen is None:
            return added, len(far)
        footprint.take(rows[chosen], columns[chosen])
        centre = footprint.centre(rows[chosen], columns[chosen])
        centres.append(centre)
        groups.append({"row": int(rows[chosen]), "column": int(columns[chosen]),
                       "centre": list(centre), "reason": reason})
        added += 1


# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

def plan_groups(plan, sites):
    strip = plan["west_strip"]
    footprint = Footprint(sites, plan["group_rows"], plan["candidate_step"], [strip[2]])
    core = plan["core"]
    pitch = plan["grid_pitch"]
    groups = []
    centres = []

    # Staggered grid: a point on every other crossing of a square grid, which
    # covers the plane within one pitch, Manhattan
    options = footprint.options()
    lattice = 0
    line = 0
    y = core[1] + pitch / 2
    while y < core[3]:
        x = core[0] + (pitch / 2 if line % 2 == 0 else pitch * 1.5)
        while x < core[2]:
            lattice += 1
            found = nearest_option(footprint, options, (x, y), plan["snap_reach"])
            if found:
                footprint.take(*found)
                centre = footprint.centre(*found)
                centres.append(centre)
                groups.append({"row": found[0], "column": found[1], "centre": list(centre), "reason": "grid"})
            x += 2 * pitch
        y += pitch
        line += 1
    grid_count = len(groups)

    # Every row space, then flops by clock region, then the control units at
    # the closer reach. A group's flops take the clock of its region, so the
    # strip clocks' flops need a strip group and the others one outside.
    reach = plan["reach"]
    samples = sites.samples(2.0, 4)
    if not len(samples):
        raise PlanError("no free row space")
    added_free, left_free = cover(samples, reach, centres, footprint, None, groups, "reach")

    flops = plan["flops"]
    strip_flops = numpy.array([flop[:2] for flop in flops if flop[2] != "core"]).reshape(-1, 2)
    core_flops = numpy.array([flop[:2] for flop in flops if flop[2] == "core"]).reshape(-1, 2)
    strip_centres = [tuple(group["centre"]) for group in groups if inside(group["centre"], strip)]
    added_strip, left_strip = cover(strip_flops, reach, strip_centres, footprint,
                                    lambda centre: inside(centre, strip), groups, "strip flops")
    core_centres = [tuple(group["centre"]) for group in groups if not inside(group["centre"], strip)]
    added_core, left_core = cover(core_flops, reach, core_centres, footprint,
                                  lambda centre: not inside(centre, strip), groups, "core flops")

    centres = [tuple(group["centre"]) for group in groups]
    control = numpy.array(plan["control"]).reshape(-1, 2)
    added_control, left_control = cover(control, plan["control_reach"], centres, footprint,
                                        None, groups, "control")

    summary = {
        "lattice_points": lattice, "grid": grid_count, "reach": added_free, "strip_flops": added_strip,
        "core_flops": added_core, "control": added_control, "groups": len(groups),
        "samples": len(samples), "uncovered_samples": left_free, "uncovered_strip_flops": left_strip,
        "uncovered_core_flops": left_core, "uncovered_control": left_control,
    }
    return groups, summary


def plan_gates(plan, sites, groups):
    strip = plan["west_strip"]
    footprint = Footprint(sites, [plan["gate_width"]], sites.site, [strip[2]])
    options = footprint.options()
    core = plan["core"]
    middle = (core[1] + core[3]) / 2
    gates = []
    # The gates serve the groups outside the west strip.
    for clock, count in plan["gates"]:
        members = [index for index, group in enumerate(groups) if not inside(group["centre"], strip)]
        if len(members) < count:
            raise PlanError(f"{clock} has {count} spare gates for {len(members)} groups")
        members.sort(key=lambda index: groups[index]["centre"][0])
        for number in range(count):
            share = members[number * len(members) // count:(number + 1) * len(members) // count]
            xs = [groups[index]["centre"][0] for index in share]
            target = (sum(xs) / len(xs), middle)
            found = nearest_option(footprint, options, target, 40.0)
            if not found:
                raise PlanError(f"no site for spare gate {number} of {clock} near {target}")
            footprint.take(*found)
            gates.append({"clock": clock, "number": number, "row": found[0], "column": found[1], "groups": share})
    return gates


def main():
    parser = argparse.ArgumentParser(description="Spare group and gate sites")
    parser.add_argument("plan", help="geometry written by the spare stage (JSON)")
    parser.add_argument("result", help="sites, one line each")
    arguments = parser.parse_args()

    try:
        with open(arguments.plan) as handle:
            plan = json.load(handle)
        sites = Sites(plan)
        groups, summary = plan_groups(plan, sites)
        gates = plan_gates(plan, sites, groups)
    except (OSError, KeyError, ValueError, PlanError) as error:
        print(f"spare plan: {error}", file=sys.stderr)
        return 2

    for key, value in summary.items():
        print(f"{key:24s} {value}")

    # One line a site, for the stage script
    with open(arguments.result, "w") as handle:
        for index, group in enumerate(groups):
            handle.write(f"group {index} {sites.row_y[group['row']]:.4f} {sites.x(group['column']):.4f} "
                         f"{group['reason'].replace(' ', '_')}\n")
        for gate in gates:
            members = " ".join(str(index) for index in gate["groups"])
            handle.write(f"gate {gate['clock']} {gate['number']} {sites.row_y[gate['row']]:.4f} "
                         f"{sites.x(gate['column']):.4f} {members}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Places the spare-cell clusters of release 2.3 in the free sites of the signed block.

Reads the stage's dump of rows, cells, blockages, registers, clock leaves and M2 wires, covers each
logic channel with full and gate clusters, gives each spare flop a clk_pix leaf with room, and
writes the legal site of every spare cell with a summary of the plan.
Usage: spare_plan.py DUMP PLAN SUMMARY
"""

import sys
from collections import defaultdict

import numpy as np


def fail(message):
    print(f"spare_plan: {message}", file=sys.stderr)
    sys.exit(1)


# Dump
settings = {}
rows = []
blocks = []
cells = []
masters = {}
leaves = []
registers = []
m2_shapes = []
m2_nets = []
with open(sys.argv[1]) as dump:
    for number, line in enumerate(dump, 1):
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        try:
            if kind == "setting":
                settings[fields[1]] = fields[2:]
            elif kind == "row":
                rows.append((int(fields[1]), int(fields[2]), int(fields[3]), int(fields[4]), fields[5]))
            elif kind == "block":
                blocks.append(tuple(int(value) for value in fields[1:5]))
            elif kind == "cell":
                cells.append((fields[1], fields[2], *(int(value) for value in fields[3:7]), int(fields[7])))
            elif kind == "master":
                masters[fields[1]] = (int(fields[2]), int(fields[3]), int(fields[4]))
            elif kind == "leaf":
                leaves.append({"net": fields[1], "driver": fields[2], "master": fields[3],
                               "strength": int(fields[4]), "x": int(fields[5]), "y": int(fields[6]),
                               "sinks": int(fields[7]), "slew": float(fields[8]), "gate": fields[9],
                               "roots": fields[10]})
            elif kind == "register":
                registers.append((fields[1], int(fields[2]), int(fields[3]), fields[4]))
            elif kind == "m2":
                m2_shapes.append((fields[1], *(int(value) for value in fields[3:7])))
                m2_nets.append(fields[2])
            elif kind == "end":
                break
            else:
                fail(f"line {number}: unknown record {kind}")
        except (IndexError, ValueError):
            fail(f"line {number}: unparsed: {line.strip()}")
    else:
        fail("the dump has no end record, so it was cut short")

if not rows or not cells or not registers or not leaves:
    fail("the dump has no rows, cells, registers or clock leaves")


def setting(name, kind=float):
    if name not in settings:
        fail(f"the dump has no setting {name}")
    return kind(settings[name][0])


dbu = setting("dbu", int)
full_plan = setting("full_plan_um") * dbu
gate_plan = setting("gate_plan_um") * dbu
full_reach = setting("full_reach_um") * dbu
gate_reach = setting("gate_reach_um") * dbu
gate_registers_max = setting("gate_registers_max", int)
leaf_drive_min = setting("leaf_drive_min", int)
leaf_sinks_max = setting("leaf_sinks_max", int)
leaf_slew_plan = setting("leaf_slew_plan_ps")
flop_leaf = setting("flop_leaf_um") * dbu
leaf_partner = setting("leaf_partner_um") * dbu
full_mix = settings["full_mix"]
gate_mix = settings["gate_mix"]
kind_master = dict(zip(settings["masters"][0::2], settings["masters"][1::2]))
for mix in (full_mix, gate_mix):
    for kind in mix[0::2]:
        if kind not in kind_master or kind_master[kind] not in masters:
            fail(f"no master for the kind {kind}")

# Site grid
# Rows come in segments, one for each channel between the macros, all on one site grid. Each site
# is free, taken by a cell or blockage, or a padding site beside a padded cell, which stays empty.
site_width = rows[0][2]
row_x = min(row[0] for row in rows)
row_end = max(row[0] + row[3] * site_width for row in rows)
site_count = (row_end - row_x) // site_width
if any((row[0] - row_x) % site_width or row[2] != site_width for row in rows):
    fail("rows are not on one site grid")
row_y = np.array(sorted({row[1] for row in rows}))
row_height = int(row_y[1] - row_y[0])
orient_of = {}
FREE, TAKEN, PAD = 0, 1, 2
grid = np.full((len(row_y), site_count), TAKEN, dtype=np.int8)
placeable = np.zeros((len(row_y), site_count), dtype=bool)
segments = set()
for x, y, width, count, orient in rows:
    r = int(np.searchsorted(row_y, y))
    s0 = (x - row_x) // site_width
    grid[r, s0:s0 + count] = FREE
    placeable[r, s0:s0 + count] = True
    orient_of[r] = orient
    segments.add((s0, s0 + count))
row_orient = [orient_of[r] for r in range(len(row_y))]


def site_span(x0, x1):
    first = max(0, (x0 - row_x) // site_width)
    last = min(site_count, -(-(x1 - row_x) // site_width))
    return first, last


def row_span(y0, y1):
    first = max(0, int(np.searchsorted(row_y + row_height, y0, side="right")))
    last = int(np.searchsorted(row_y, y1, side="left"))
    return first, last


for x0, y0, x1, y1 in blocks:
    r0, r1 = row_span(y0, y1)
    s0, s1 = site_span(x0, x1)
    grid[r0:r1, s0:s1] = TAKEN
    placeable[r0:r1, s0:s1] = False
for name, master, x0, y0, x1, y1, padded in cells:
    r0, r1 = row_span(y0, y1)
    s0, s1 = site_span(x0, x1)
    grid[r0:r1, s0:s1] = TAKEN
for name, master, x0, y0, x1, y1, padded in cells:
    if padded:
        r0, r1 = row_span(y0, y1)
        s0, s1 = site_span(x0, x1)
        for r in range(r0, r1):
            for s in (s0 - 1, s1):
                if 0 <= s < site_count and grid[r, s] == FREE:
                    grid[r, s] = PAD

# M2 wires over sites
# A spare flop has M2 pins, so it takes only sites with no M2 wire over them or beside them.
# Other cells have M1 pins only. They keep off the wires of near-critical and clock nets, which
# their pin access could push aside, and prefer sites with fewer wires over them.
m2_count = np.zeros((len(row_y), site_count), dtype=np.int16)
m2_barred = np.zeros((len(row_y), site_count), dtype=bool)
inner = row_height // 10
for flag, x0, y0, x1, y1 in m2_shapes:
    r0, r1 = row_span(y0 + inner, y1 - inner)
    s0, s1 = site_span(x0, x1)
    if r1 <= r0 or s1 <= s0:
        continue
    m2_count[r0:r1, s0:s1] += 1
    if flag != "other":
        m2_barred[r0:r1, s0:s1] = True

# Channels
# Each run of rows between two macro columns is a channel.
channels = sorted(segments)

def site_x(s):
    return row_x + s * site_width


def channel_of(x):
    for index, (s0, s1) in enumerate(channels):
        if site_x(s0) <= x < site_x(s1):
            return index
    return None


# Sample points of each channel, about a micrometre apart, for coverage from its geometry
row_step = max(1, round(dbu / row_height))
column_step = max(1, round(dbu / site_width))
samples = []
for index, (s0, s1) in enumerate(channels):
    points = []
    for r in range(0, len(row_y), row_step):
        for s in range(s0, s1, column_step):
            if placeable[r, s]:
                points.append((site_x(s) + site_width // 2, row_y[r] + row_height // 2))
    samples.append(np.array(points, dtype=np.int64))


def manhattan(points, x, y):
    return np.abs(points[:, 0] - x) + np.abs(points[:, 1] - y)


# Registers by channel and the gate that covers most of each channel's registers
channel_registers = defaultdict(list)
for name, x, y, gate in registers:
    channel = channel_of(x)
    if channel is None:
        fail(f"register {name} lies outside every channel")
    channel_registers[channel].append((name, x, y, gate))
dominant_gate = {}
for channel, members in channel_registers.items():
    counts = defaultdict(int)
    for _, _, _, gate in members:
        if gate != "none":
            counts[gate] += 1
    dominant_gate[channel] = max(counts, key=counts.get) if counts else None

# Cells in sites
# Every cell goes to the legal site nearest its point, the flops within reach of their leaf buffer
# and the rest around the cluster's point, padded and wider cells first. A site under M2 wires
# costs half a micrometre a wire, so that the cells take clear sites where there are some. The
# M2 wires that a spare flop's M2 pins cut are routed again, and no cell takes a site under a
# near-critical or clock net.
wire_cost = 0.5 * dbu


def place(master, x, y, flop, limit):
    width = -(-masters[master][0] // site_width)
    padded = masters[master][2]
    best = None
    window_rows = int(limit // row_height) + 1
    r_centre = int(np.clip(np.searchsorted(row_y, y - row_height // 2), 0, len(row_y) - 1))
    s_centre = (x - row_x) // site_width
    window_sites = int(limit // site_width) + 1
    s_low = max(1, s_centre - window_sites)
    s_high = min(site_count - width - 1, s_centre + window_sites)
    if s_high <= s_low:
        return None
    for r in range(max(0, r_centre - window_rows), min(len(row_y), r_centre + window_rows + 1)):
        line = grid[r]
        taken = (line != FREE) | m2_barred[r]
        run = np.concatenate(([0], np.cumsum(taken)))
        starts = np.arange(s_low, s_high)
        clear = (run[starts + width] - run[starts]) == 0
        # The legalizer keeps a padded cell's padding apart from every other cell and padding.
        if padded:
            clear &= (line[starts - 1] == FREE) & (line[starts + width] == FREE)
        if not clear.any():
            continue
        centres_x = row_x + (starts + width / 2.0) * site_width
        centre_y = row_y[r] + row_height / 2.0
        distance = np.abs(centres_x - x) + abs(centre_y - y)
        wires = np.concatenate(([0], np.cumsum(m2_count[r])))
        cost = distance + wire_cost * (wires[starts + width] - wires[starts])
        cost = np.where(clear & (distance <= limit), cost, np.inf)
        pick = int(np.argmin(cost))
        if np.isfinite(cost[pick]) and (best is None or cost[pick] < best[0]):
            best = (float(cost[pick]), r, int(starts[pick]), width, padded)
    if best is None:
        return None
    _, r, s, width, padded = best
    grid[r, s:s + width] = TAKEN
    marked = []
    if padded:
        for side in (s - 1, s + width):
            if grid[r, side] == FREE:
                grid[r, side] = PAD
                marked.append(side)
    return (site_x(s), int(row_y[r]), row_orient[r], r, s, width, marked)


def unplace(site):
    _, _, _, r, s, width, marked = site
    grid[r, s:s + width] = FREE
    for side in marked:
        grid[r, side] = FREE


# Full clusters
# Each full cluster stands at a clk_pix leaf buffer that has room for a spare flop. Its second
# flop takes the same leaf where that has room for two, and otherwise the nearest other leaf with
# room within the partner distance. The channel's registers are covered greedily from ungated
# leaves first and then from leaves of the gate that covers most of the channel's registers.
# Leaves of other gates, and the clk_fab tree's, are never taken.
for leaf in leaves:
    leaf["room"] = leaf_sinks_max - leaf["sinks"]
eligible = [leaf for leaf in leaves
            if leaf["strength"] >= leaf_drive_min and leaf["room"] >= 1
            and leaf["slew"] <= leaf_slew_plan and leaf["roots"] == "clk_pix"]


def tier_of(leaf, channel):
    if leaf["gate"] == "none":
        return 0
    return 1 if leaf["gate"] == dominant_gate.get(channel) else None


def distance(a, b):
    return abs(a["x"] - b["x"]) + abs(a["y"] - b["y"])


def partner(anchor, channel):
    if anchor["room"] >= 2:
        return anchor
    choices = [leaf for leaf in eligible if leaf is not anchor and leaf["room"] >= 1
               and channel_of(leaf["x"]) == channel and distance(leaf, anchor) <= leaf_partner
               and tier_of(leaf, channel) is not None]
    if not choices:
        return None
    return min(choices, key=lambda leaf: (tier_of(leaf, channel), distance(leaf, anchor)))


full_clusters = []
register_xy = np.array([(x, y) for _, x, y, _ in registers], dtype=np.int64)
register_channel = np.array([channel_of(x) for _, x, _, _ in registers])
uncovered = np.ones(len(registers), dtype=bool)


def cover(pool, tier_test, index):
    global uncovered
    targets = register_channel == index if index is not None else np.ones(len(registers), dtype=bool)
    while (uncovered & targets).any():
        best = None
        best_score = 0
        for leaf in pool:
            if not tier_test(leaf) or leaf["room"] < 1 or partner(leaf, channel_of(leaf["x"])) is None:
                continue
            score = int((uncovered & targets & (manhattan(register_xy, leaf["x"], leaf["y"]) <= full_plan)).sum())
            if score > best_score:
                best = leaf
                best_score = score
        if best is None:
            return
        second = partner(best, channel_of(best["x"]))
        flop_master = kind_master["flop"]
        first_site = place(flop_master, best["x"], best["y"], True, 0.9 * flop_leaf)
        second_site = place(flop_master, second["x"], second["y"], True, 0.9 * flop_leaf) if first_site else None
        if second_site is None:
            if first_site is not None:
                unplace(first_site)
            # No free site by one of the two leaf buffers: neither leaf is tried again.
            best["room"] = 0
            second["room"] = 0
            continue
        best["room"] -= 1
        second["room"] -= 1
        uncovered &= manhattan(register_xy, best["x"], best["y"]) > full_plan
        full_clusters.append({"channel": channel_of(best["x"]), "x": best["x"], "y": best["y"], "leaf": best,
                              "flop_leaves": [best, second], "flop_sites": [first_site, second_site]})


for index in range(len(channels)):
    pool = [leaf for leaf in eligible if channel_of(leaf["x"]) == index]
    for tier in (0, 1):
        cover(pool, lambda leaf: tier_of(leaf, index) == tier, index)
# Registers that no leaf of their own channel reaches may be served across a macro by an ungated
# leaf.
cover(eligible, lambda leaf: leaf["gate"] == "none", None)
# Registers that no leaf with room reaches are listed, and the spare-cell check fails on them.
beyond_leaves = [registers[number] for number in np.flatnonzero(uncovered)]

# Gate clusters
# The channel's points are covered greedily from candidate points on the same grid, and a gate
# cluster that is the nearest of more than the set number of registers gets a second one at the
# mean of the registers that it serves on its far side, so dense channels get more.
gate_clusters = []
for index in range(len(channels)):
    points = samples[index]
    # Diamonds of the reach tile the plane from a lattice at the reach's pitch with every other
    # point left out. The lattice spans the channel, and a point whose samples the others cover is
    # dropped.
    x_low, y_low = points.min(axis=0)
    x_high, y_high = points.max(axis=0)
    pitch = int(gate_plan)
    lattice = []
    for i in range(int((x_high - x_low) // pitch) + 2):
        for j in range(int((y_high - y_low) // pitch) + 2):
            if (i + j) % 2 == 0:
                lattice.append((min(x_low + i * pitch, x_high), min(y_low + j * pitch, y_high)))
    centres = sorted({(int(x), int(y)) for x, y in lattice})
    covers = [manhattan(points, x, y) <= gate_plan for x, y in centres]
    count = np.sum(covers, axis=0)
    keep = [True] * len(centres)
    for number in sorted(range(len(centres)), key=lambda n: covers[n].sum()):
        if (count[covers[number]] > 1).all():
            keep[number] = False
            count -= covers[number]
    uncovered = count == 0
    for number, (x, y) in enumerate(centres):
        if keep[number]:
            gate_clusters.append({"channel": index, "x": x, "y": y})
    while uncovered.any():
        first = points[uncovered][0]
        scores = [int((uncovered & (manhattan(points, x, y) <= gate_plan)).sum()) for x, y in points]
        best = points[int(np.argmax(scores))]
        uncovered &= manhattan(points, best[0], best[1]) > gate_plan
        gate_clusters.append({"channel": index, "x": int(best[0]), "y": int(best[1])})

for _ in range(100):
    split = False
    for index in range(len(channels)):
        members = channel_registers.get(index, [])
        if not members:
            continue
        own = [cluster for cluster in gate_clusters if cluster["channel"] == index]
        centres = np.array([(cluster["x"], cluster["y"]) for cluster in own])
        positions = np.array([(x, y) for _, x, y, _ in members])
        nearest = np.argmin(np.abs(positions[:, None, 0] - centres[None, :, 0])
                            + np.abs(positions[:, None, 1] - centres[None, :, 1]), axis=1)
        for number, cluster in enumerate(own):
            served = positions[nearest == number]
            if len(served) <= gate_registers_max:
                continue
            farthest = served[np.argmax(manhattan(served, cluster["x"], cluster["y"]))]
            means = np.array([(cluster["x"], cluster["y"]), tuple(farthest)], dtype=float)
            for _ in range(8):
                side = np.argmin(np.abs(served[:, None, 0] - means[None, :, 0])
                                 + np.abs(served[:, None, 1] - means[None, :, 1]), axis=1)
                if (side == 1).any():
                    means[1] = served[side == 1].mean(axis=0)
            gate_clusters.append({"channel": index, "x": int(means[1][0]), "y": int(means[1][1]),
                                  "density": True})
            split = True
            break
    if not split:
        break
else:
    fail("gate clusters still serve too many registers after 100 splits")

placements = []
clusters = []
order_full = sorted(full_clusters, key=lambda cluster: (cluster["channel"], cluster["x"], cluster["y"]))
order_gate = sorted(gate_clusters, key=lambda cluster: (cluster["channel"], cluster["x"], cluster["y"]))
for prefix, group, mix in (("f", order_full, full_mix), ("g", order_gate, gate_mix)):
    for number, cluster in enumerate(group):
        label = f"{prefix}{number}"
        kinds = []
        for kind, count in zip(mix[0::2], mix[1::2]):
            kinds += [kind] * int(count)
        kinds.sort(key=lambda kind: (kind != "flop", -masters[kind_master[kind]][2],
                                     -masters[kind_master[kind]][0]))
        index_of = defaultdict(int)
        members = []
        for kind in kinds:
            master = kind_master[kind]
            flop = kind == "flop"
            limit = 0.9 * flop_leaf if flop else 6 * dbu
            target = cluster["flop_leaves"][index_of[kind]] if flop else cluster
            if flop:
                site = cluster["flop_sites"][index_of[kind]]
            else:
                site = place(master, target["x"], target["y"], flop, limit)
            if site is None:
                fail(f"cluster {label}: no free site for a {kind} within {limit / dbu:.1f} um of"
                     f" ({cluster['x'] / dbu:.2f}, {cluster['y'] / dbu:.2f}) um")
            name = f"spare_{label}_{kind}_{index_of[kind]}"
            index_of[kind] += 1
            x, y, orient = site[0], site[1], site[2]
            width, height = masters[master][0], masters[master][1]
            leaf = target["net"] if flop else "-"
            placements.append((name, master, x, y, orient, leaf))
            members.append((x + width / 2.0, y + height / 2.0))
        centre = np.array(members).mean(axis=0)
        clusters.append({"label": label, "channel": cluster["channel"], "x": centre[0], "y": centre[1],
                         "leaf": cluster.get("leaf"), "flop_leaves": cluster.get("flop_leaves", []), "density": cluster.get("density", False),
                         "cells": len(members)})

# Reach with the cells where they went
full_centres = np.array([(c["x"], c["y"]) for c in clusters if c["label"].startswith("f")])
gate_centres = np.array([(c["x"], c["y"]) for c in clusters if c["label"].startswith("g")])
register_points = np.array([(x, y) for _, x, y, _ in registers], dtype=float)


def nearest_distance(points, centres):
    best = np.full(len(points), np.inf)
    for x, y in centres:
        best = np.minimum(best, np.abs(points[:, 0] - x) + np.abs(points[:, 1] - y))
    return best


full_distance = nearest_distance(register_points, full_centres)
gate_distance = nearest_distance(register_points, gate_centres)
out_of_reach = [(registers[i][0], full_distance[i] / dbu, gate_distance[i] / dbu)
                for i in range(len(registers))
                if full_distance[i] > full_reach or gate_distance[i] > gate_reach]

# Nets whose M2 wires run over a spare flop
m2_boxes = np.array([shape[1:] for shape in m2_shapes], dtype=np.int64).reshape(-1, 4)
cut_nets = set()
for name, master, x, y, orient, leaf in placements:
    if leaf == "-":
        continue
    width, height = masters[master][0], masters[master][1]
    hit = (m2_boxes[:, 0] < x + width) & (m2_boxes[:, 2] > x) & (m2_boxes[:, 1] < y + height) & (m2_boxes[:, 3] > y)
    cut_nets.update(m2_nets[number] for number in np.flatnonzero(hit))

with open(sys.argv[2], "w") as plan:
    plan.write("# Spare cells: name, master, x and y in database units, orientation, clock leaf;\n")
    plan.write("# then the nets whose M2 wires the spare flops cut\n")
    plan.write("# Generated by scripts/spare_plan.py in the spare-cell stage\n")
    for name, master, x, y, orient, leaf in placements:
        plan.write(f"cell {name} {master} {x} {y} {orient} {leaf}\n")
    for net in sorted(cut_nets):
        plan.write(f"cut {net}\n")

cell_area = sum(masters[master][0] * masters[master][1] for _, master, *_ in placements) / dbu / dbu
with open(sys.argv[3], "w") as summary:
    def say(text):
        summary.write(text + "\n")
        print(f"spare_plan: {text}")
    say(f"channels {len(channels)}: " + ", ".join(
        f"{index} {site_x(s0) / dbu:.1f}-{site_x(s1) / dbu:.1f} um" for index, (s0, s1) in enumerate(channels)))
    for index in range(len(channels)):
        full = [c for c in clusters if c["channel"] == index and c["label"].startswith("f")]
        gate = [c for c in clusters if c["channel"] == index and c["label"].startswith("g")]
        dense = sum(1 for c in gate if c["density"])
        ungated = sum(1 for c in full if c["leaf"]["gate"] == "none")
        say(f"channel {index}: {len(channel_registers.get(index, []))} registers, {len(full)} full clusters"
            f" ({ungated} on ungated leaves), {len(gate)} gate clusters ({len(gate) - dense} by geometry,"
            f" {dense} by density), main gate {dominant_gate.get(index)}")
    say(f"clusters {len(full_centres)} full, {len(gate_centres)} gate; cells {len(placements)};"
        f" nets cut by spare flops {len(cut_nets)};"
        f" cell area {cell_area:.1f} um2")
    say(f"worst register distance {full_distance.max() / dbu:.2f} um to a full cluster,"
        f" {gate_distance.max() / dbu:.2f} um to a gate cluster")
    for c in clusters:
        for number, leaf in enumerate(c["flop_leaves"]):
            say(f"flop {c['label']}.{number} leaf {leaf['net']} driver {leaf['driver']} {leaf['master']}"
                f" sinks {leaf['sinks']} slew {leaf['slew']:.1f} ps gate {leaf['gate']}")
    for name, full, gate in out_of_reach:
        say(f"out of reach {name}: {full:.2f} um to a full cluster, {gate:.2f} um to a gate cluster")
    say(f"registers beyond every leaf with room: {len(beyond_leaves)};"
        f" out of reach after placement: {len(out_of_reach)}")

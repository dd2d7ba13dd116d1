"""Writes the test cases under tests/cases/ from fixed seeds."""

import argparse
import functools
import itertools
import math
import os
import random
import sys
import time

import numpy as np

import edgecheck_model as model

MM = 16
TURN = 65536
CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
PACKAGE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "edgecheck_pkg.sv")


def test_units():
    with open(PACKAGE) as package:
        for line in package:
            words = line.replace(";", " ").split()
            if words[:4] == ["localparam", "int", "TEST_UNITS", "="] and words[4].isdigit():
                return int(words[4])
    raise RuntimeError(f"no TEST_UNITS in {PACKAGE}")


def angle(radians):
    return int(round(radians * TURN / (2 * math.pi))) & 0xFFFF


def signed_angle(value):
    return model.wrap(value, 16)


# arm

def link_points(d, a, twist):
    """Previous origin, knee and own origin of a link, in its own frame."""
    axis = {0: (0, 0, 1), 1: (0, 1, 0), 2: (0, 0, -1), 3: (0, -1, 0)}[twist]
    knee = (-a, 0, 0)
    previous = (-a - d * axis[0], -d * axis[1], -d * axis[2])
    return previous, knee, (0, 0, 0)


def reach_words(d, a, frame, offset):
    reach = []
    for j in range(1, model.JOINTS + 1):
        largest = 0.0
        for s in range(model.SPHERES):
            if frame[s] < j:
                continue
            distance = abs(a[j - 1]) + math.hypot(*offset[s])
            distance += sum(math.hypot(d[k - 1], a[k - 1]) for k in range(j + 1, frame[s] + 1))
            largest = max(largest, distance)
        reach.append(math.ceil(2 * math.pi * largest / 16))
    return reach


class Arm:
    def __init__(self, d, a, twist, frame, offset, radius, base, reach=None):
        self.d = list(d)
        self.a = list(a)
        self.twist = list(twist)
        self.frame = list(frame)
        self.offset = [tuple(o) for o in offset]
        self.radius = list(radius)
        self.base = tuple(base)
        self.reach = list(reach) if reach is not None else reach_words(d, a, frame, offset)
        self.words = model.Geometry.encode(self.d, self.a, self.twist, self.reach, self.frame,
                                           self.offset, self.radius, self.base)
        self.geometry = model.Geometry(self.words)

    def with_reach(self, reach):
        return Arm(self.d, self.a, self.twist, self.frame, self.offset, self.radius, self.base, reach)


def make_arm(rng, twists=(1, 3), pedestal=0, total_mm=1500, base_mm=(0, 0, 0), offset_mm=0):
    """A 7-joint arm with links of 0.1 to 0.4 m and 16 spheres along them."""
    while True:
        lengths = [rng.uniform(100, 300) for _ in range(model.JOINTS)]
        lengths[rng.randrange(1, model.JOINTS)] = rng.uniform(250, 400)
        if sum(lengths) <= total_mm:
            break

    d, a, twist = [], [], []
    for j, length in enumerate(lengths):
        kind = "d" if j == 0 else rng.choices(("d", "a", "both"), (0.55, 0.3, 0.15))[0]
        if kind == "d":
            d.append(length * rng.choice((1, 1, -1)) if j else length)
            a.append(0.0)
        elif kind == "a":
            d.append(0.0)
            a.append(length)
        else:
            share = rng.uniform(0.3, 0.7)
            d.append(length * math.sqrt(share))
            a.append(length * math.sqrt(1 - share))
        twist.append(rng.choice(twists))
    d = [int(round(value * MM)) for value in d]
    a = [int(round(value * MM)) for value in a]

    # spheres spread over the links by length
    movable = model.SPHERES - pedestal
    counts = [1] * model.JOINTS
    for _ in range(movable - model.JOINTS):
        weights = [lengths[j] / counts[j] for j in range(model.JOINTS)]
        counts[weights.index(max(weights))] += 1

    frame, offset, radius = [], [], []
    for p in range(pedestal):
        frame.append(0)
        offset.append((0, 0, int(round(-(120 + 170 * p) * MM))))
        radius.append(int(round(75 * MM)))
    for j in range(model.JOINTS):
        previous, knee, origin = link_points(d[j], a[j], twist[j])
        first = math.dist(previous, knee)
        second = math.dist(knee, origin)
        total = max(first + second, 1.0)
        for i in range(counts[j]):
            along = total * (i + 0.5) / counts[j]
            if along <= first and first > 0:
                point = [previous[k] + (knee[k] - previous[k]) * along / first for k in range(3)]
            else:
                rest = (along - first) / max(second, 1.0)
                point = [knee[k] + (origin[k] - knee[k]) * rest for k in range(3)]
            if offset_mm:
                point = [value + rng.uniform(-offset_mm, offset_mm) * MM for value in point]
            size = 80 - 50 * j / (model.JOINTS - 1) + rng.uniform(-5, 5)
            frame.append(j + 1)
            offset.append(tuple(int(round(value)) for value in point))
            radius.append(int(round(min(80, max(30, size)) * MM)))

    base = tuple(int(round(value * MM)) for value in base_mm)
    return Arm(d, a, twist, frame, offset, radius, base)


JOINT_RANGE = [math.radians(value) for value in (170, 100, 170, 120, 170, 120, 175)]


def random_pose(rng, spread=1.0):
    return [angle(rng.uniform(-limit, limit) * spread) for limit in JOINT_RANGE]


def nearby_pose(rng, pose, step):
    return [(pose[j] + angle(rng.uniform(-step, step))) & 0xFFFF for j in range(model.JOINTS)]


# obstacle tree

def box_mm(lo, hi):
    return (tuple(int(round(v * MM)) for v in lo), tuple(int(round(v * MM)) for v in hi))


def cells(lo, hi, cell):
    """Split a box in millimetres into leaf boxes of about the given size."""
    counts = [max(1, int(round((hi[i] - lo[i]) / cell))) for i in range(3)]
    boxes = []
    for ix in range(counts[0]):
        for iy in range(counts[1]):
            for iz in range(counts[2]):
                index = (ix, iy, iz)
                low = [lo[i] + (hi[i] - lo[i]) * index[i] / counts[i] for i in range(3)]
                high = [lo[i] + (hi[i] - lo[i]) * (index[i] + 1) / counts[i] for i in range(3)]
                boxes.append(box_mm(low, high))
    return boxes


def union(boxes):
    lo = tuple(min(box[0][i] for box in boxes) for i in range(3))
    hi = tuple(max(box[1][i] for box in boxes) for i in range(3))
    return lo, hi


class TreeNode:
    def __init__(self, box=None, children=None):
        self.children = children
        self.box = box if children is None else union([child.box for child in children])
        self.index = None

    def loosen(self, extra):
        if self.children is None:
            return
        for child in self.children:
            child.loosen(extra)
        self.box = union([child.box for child in self.children] + [extra])


def partition(leaves, fanout, rng=None):
    """Group leaf boxes into a tree, splitting along the widest spread of centres."""
    nodes = [TreeNode(box) for box in leaves]
    return _group(nodes, fanout, rng)


def _group(nodes, fanout, rng):
    width = fanout if not callable(fanout) else fanout(rng)
    if len(nodes) <= width:
        return TreeNode(children=nodes) if len(nodes) > 1 else nodes[0]
    centres = np.array([[(n.box[0][i] + n.box[1][i]) / 2 for i in range(3)] for n in nodes])
    axis = int(np.argmax(centres.max(axis=0) - centres.min(axis=0)))
    order = sorted(range(len(nodes)), key=lambda k: centres[k][axis])
    groups = [order[len(order) * g // width:len(order) * (g + 1) // width] for g in range(width)]
    children = [_group([nodes[k] for k in group], fanout, rng) for group in groups if group]
    return TreeNode(children=children)


def number_tree(root, order="bfs", first_index=0):
    """Give every node an index, the children of a node at consecutive indices."""
    root.index = first_index
    next_index = first_index + 1
    if order == "bfs":
        queue = [root]
        while queue:
            node = queue.pop(0)
            if node.children:
                for offset, child in enumerate(node.children):
                    child.index = next_index + offset
                next_index += len(node.children)
                queue += node.children
    else:
        def visit(node):
            nonlocal next_index
            if node.children:
                for offset, child in enumerate(node.children):
                    child.index = next_index + offset
                next_index += len(node.children)
                for child in node.children:
                    visit(child)
        visit(root)
    if next_index > model.NODES:
        raise ValueError(f"tree needs {next_index} nodes")
    return next_index


def node_words(root):
    words = [0] * model.NODES
    stack = [(root, 0)]
    while stack:
        node, level = stack.pop()
        if level > model.MAX_LEVEL:
            raise ValueError("tree deeper than 10 levels")
        if node.children:
            first = node.children[0].index
            assert [child.index for child in node.children] == list(range(first, first + len(node.children)))
            words[node.index] = model.encode_node(node.box[0], node.box[1], first, len(node.children), leaf=False)
            stack += [(child, level + 1) for child in node.children]
        else:
            words[node.index] = model.encode_node(node.box[0], node.box[1])
    return words


def tree_from_leaves(leaves, fanout, order="bfs", rng=None, extra=None):
    root = partition(leaves, fanout, rng)
    if root.children is None:
        root = TreeNode(children=[root])
    if extra is not None:
        root.loosen(extra)
    used = number_tree(root, order)
    return node_words(root), used


# case assembly

class CaseBuilder:
    def __init__(self, name, arm, nodes):
        self.name = name
        self.arm = arm
        self.nodes = nodes
        self.engine = model.Engine(arm.geometry, model.Tree(nodes))
        self.vertices = {}
        self.edges = []
        self.results = []
        self.tests = 0
        self.walk = None

    def poses_free(self, poses, margin=model.GUARD):
        centres = model.sphere_centres_array(self.arm.geometry, poses)
        radii = np.tile(self.engine.radii + margin, (len(poses), 1))
        hit, _, _ = self.engine.tree.walk_array(centres, radii)
        return [not h for h in hit]

    def pose_free(self, pose, margin=model.GUARD):
        return self.poses_free([pose], margin)[0]

    def judge_many(self, pairs):
        """Verdicts of (start pose, end pose) pairs, with each one's tests."""
        edges = [model.Edge(self.arm.geometry, start, end) for start, end in pairs]
        stats = []
        results = self.engine.verdicts(edges, stats)
        per_edge = [[] for _ in pairs]
        for item in stats:
            per_edge[item[0]].append(item[1:])
        return list(zip(results, per_edge))

    def judge(self, start_pose, end_pose):
        return self.judge_many([(start_pose, end_pose)])[0]

    def add_vertex(self, pose, index=None, rng=None):
        for key, value in self.vertices.items():
            if value == pose:
                return key
        if index is None:
            free = [v for v in range(model.VERTICES) if v not in self.vertices]
            index = rng.choice(free) if rng else free[0]
        self.vertices[index] = list(pose)
        return index

    def add_edge(self, start_index, end_index, identifier, starts=None, stats=None, junk=0):
        if starts is None:
            starts, stats = self.judge(self.vertices[start_index], self.vertices[end_index])
        self.edges.append(model.encode_edge(start_index, end_index, identifier) | junk)
        self.results.append(starts)
        self.tests += len(stats)
        return starts

    def write(self, folder):
        os.makedirs(folder, exist_ok=True)
        vertices = [0] * model.VERTICES
        for index, pose in self.vertices.items():
            vertices[index] = model.encode_vertex(pose)
        expect = []
        for starts in self.results:
            flag, mask = model.expect_word(starts)
            expect.append(f"{flag:01x}{mask:064x}")
        files = {
            "geometry.hex": [f"{w:04x}" for w in self.arm.words],
            "nodes.hex": [f"{w:032x}" for w in self.nodes],
            "vertices.hex": [f"{w:032x}" for w in vertices],
            "edges.hex": [f"{w:016x}" for w in self.edges],
            "expect.hex": expect,
            "count.hex": [f"{len(self.edges):04x}"],
        }
        if self.walk is not None:
            files["walk.hex"] = [f"{value:04x}" for value in self.walk]
        for name, lines in files.items():
            with open(os.path.join(folder, name), "w") as handle:
                handle.write(model.CASE_HEADER + "\n")
                handle.write("".join(line + "\n" for line in lines))

    def summary(self):
        collisions = sum(1 for starts in self.results if starts)
        used = sum(1 for w in self.nodes if w)
        return f"{self.name}: {len(self.edges)} edges, {collisions} collisions, {used} nodes, {self.tests} tests"


# random scenes

def table_and_objects(rng, objects, table_cell, object_cell):
    leaves = cells((-400, -800, -140), (1000, 800, -100), table_cell)
    for _ in range(objects):
        while True:
            radius = rng.uniform(380, 850)
            heading = rng.uniform(-2.2, 2.2)
            centre = (radius * math.cos(heading), radius * math.sin(heading))
            if -350 < centre[0] < 950 and abs(centre[1]) < 750:
                break
        size = [rng.uniform(60, 300), rng.uniform(60, 300), rng.uniform(80, 450)]
        lo = (centre[0] - size[0] / 2, centre[1] - size[1] / 2, -100)
        hi = (centre[0] + size[0] / 2, centre[1] + size[1] / 2, -100 + size[2])
        leaves += cells(lo, hi, object_cell)
    return leaves


def free_poses(builder, rng, count, spread=1.0, margin=model.GUARD):
    poses = []
    while len(poses) < count:
        batch = [random_pose(rng, spread) for _ in range(256)]
        poses += [pose for pose, free in zip(batch, builder.poses_free(batch, margin)) if free]
    return poses[:count]


def identifier_stream(rng, sequential=False):
    if sequential:
        yield from range(1, 65536)
    seen = set()
    while True:
        value = rng.randrange(65536)
        if value not in seen:
            seen.add(value)
            yield value


def case_smoke():
    rng = random.Random(101)
    arm = make_arm(rng)
    leaves = table_and_objects(rng, 3, 300, 110)
    nodes, _ = tree_from_leaves(leaves, 4)
    builder = CaseBuilder("smoke", arm, nodes)
    add_chosen(builder, rng, quick_edges(builder, rng, 10, 6), identifier_stream(rng, sequential=True))
    return builder


def with_mount(arm, sphere, radius, depth_mm):
    """The arm with one sphere taken off its link and put on frame 0, straight below the base."""
    frame = list(arm.frame)
    offset = list(arm.offset)
    radii = list(arm.radius)
    frame[sphere] = 0
    offset[sphere] = (0, 0, -int(round(depth_mm * MM)))
    radii[sphere] = radius
    return Arm(arm.d, arm.a, arm.twist, frame, offset, radii, arm.base)


def case_random(name, seed, order, twists, fanout, junk, mount=None):
    rng = random.Random(seed)
    arm = make_arm(rng, twists=twists, base_mm=(rng.uniform(-50, 50), rng.uniform(-50, 50), 0),
                   offset_mm=15)
    if mount:
        arm = with_mount(arm, *mount)
    leaves = table_and_objects(rng, 7, 200, 80)
    nodes, _ = tree_from_leaves(leaves, fanout, order, rng)
    builder = CaseBuilder(name, arm, nodes)
    add_chosen(builder, rng, quick_edges(builder, rng, 10, 6), identifier_stream(rng), junk)
    return builder


def case_random_a():
    return case_random("random_a", 202, "bfs", (1, 3), 4, None)


def case_random_b():
    def junk(rng):
        # ignored edge bits are set here so that a decoder that reads them fails
        mask = 0xFFFF_0000_FC00_FC00
        return rng.getrandbits(64) & mask
    # Sphere 2 becomes a wide mount far under the table, which no node of this
    # scene comes near. random_b_count needs its reach of 4,592.
    return case_random("random_b", 303, "dfs", (0, 1, 2, 3), lambda r: r.randint(2, 8), junk,
                       (2, MOUNT_RADIUS, 1000))


def select_edges(builder, rng, count, collide, step, pose_spread=1.0, batch=16, limit=20000, max_tests=None,
                 min_starts=1, min_tests=1):
    """Edges between free poses whose verdict is a collision (or free) as asked.

    A cheap look at the poses at t = 1/4, 1/2 and 3/4 comes first, because a
    full verdict of a rejected edge can cost hundreds of walks.
    """
    chosen = []
    tried = 0
    while len(chosen) < count:
        starts = free_poses(builder, rng, 8 * batch, pose_spread)
        ends = [nearby_pose(rng, pose, step) for pose in starts]
        pairs = [(s, e) for s, e, free in zip(starts, ends, builder.poses_free(ends)) if free]
        quarter = []
        for start_pose, end_pose in pairs:
            deltas = model.joint_deltas(start_pose, end_pose)
            quarter += [model.midpoint_pose(start_pose, deltas, s, 2) for s in (0, 64, 128)]
        free = builder.poses_free(quarter) if quarter else []
        pairs = [pair for k, pair in enumerate(pairs) if all(free[3 * k:3 * k + 3]) != collide]
        pairs = pairs[:batch]
        tried += len(pairs)
        if tried > limit:
            raise RuntimeError(f"{builder.name}: too few edges with collide={collide}")
        for (start_pose, end_pose), (result, stats) in zip(pairs, builder.judge_many(pairs)):
            if (max_tests is not None and len(stats) > max_tests) or (result and len(result) < min_starts):
                continue
            if len(stats) < min_tests:
                continue
            if bool(result) == collide and len(chosen) < count:
                chosen.append((start_pose, end_pose, result, stats))
    return chosen


def quick_edges(builder, rng, free, collisions, step=0.35, free_step=0.015, min_starts=96):
    """Free edges whose depth-0 test is free, and edges that collide over much of their length.

    The engine tests deeper sub-intervals before their parents' results
    return, so an edge is cheap only when its first result ends it or when
    nearly every deep test that it starts hits.
    """
    chosen = select_edges(builder, rng, free, False, free_step, max_tests=1)
    chosen += select_edges(builder, rng, collisions, True, step, min_starts=min_starts)
    rng.shuffle(chosen)
    return chosen


def add_chosen(builder, rng, chosen, identifiers, junk=None):
    for start_pose, end_pose, result, stats in chosen:
        start_index = builder.add_vertex(start_pose, rng=rng)
        end_index = builder.add_vertex(end_pose, rng=rng)
        bits = junk(rng) if junk else 0
        builder.add_edge(start_index, end_index, next(identifiers), result, stats, bits)


def under_pedestal(pedestal, clearance, count):
    """Small boxes spread over the lower half of a sphere around the pedestal sphere, just out of its reach."""
    leaves = []
    for k in range(count):
        z = -1 + (k + 0.5) / count
        heading = k * math.pi * (3 - math.sqrt(5))
        ring = math.sqrt(1 - z * z)
        direction = (ring * math.cos(heading), ring * math.sin(heading), -abs(z))
        centre = [pedestal[i] + (clearance + 4 * MM) * direction[i] for i in range(3)]
        lo = tuple(int(round(c - 4 * MM)) for c in centre)
        hi = tuple(int(round(c + 4 * MM)) for c in centre)
        leaves.append((lo, hi))
    return leaves


def pedestal_case(name, rng, arm, nodes, gap, still=False):
    """A free edge whose one test walks every inner node, and an edge that hits with every test.

    The free edge is short, so that its depth-0 test is free and walks the
    whole tree once. The colliding edge is long enough that the pedestal
    sphere reaches the boxes with every margin down to depth 8, so every
    test hits after a short walk and none walks the whole tree.

    A still free edge, from a vertex to itself, walks the whole tree with
    every test from one pose, so the case then also gives the reads and tests
    of that walk for the bench's count check.
    """
    builder = CaseBuilder(name, arm, nodes)
    chosen = []
    while len(chosen) < 1:
        start_pose = free_poses(builder, rng, 1)[0]
        end_pose = start_pose if still else nearby_pose(rng, start_pose, 0.01)
        if not builder.pose_free(end_pose):
            continue
        result, stats = builder.judge(start_pose, end_pose)
        if not result and len(stats) == 1:
            chosen.append((start_pose, end_pose, result, stats))
    if still:
        centres = model.sphere_centres(arm.geometry, chosen[0][0])
        builder.walk = builder.engine.tree.walk_counts(centres, [r + model.GUARD for r in arm.radius])
    while len(chosen) < 2:
        start_pose = free_poses(builder, rng, 1)[0]
        end_pose = [(start_pose[j] + angle(math.radians(rng.uniform(90, 150)) * rng.choice((1, -1)))) & 0xFFFF
                    for j in range(model.JOINTS)]
        edge = model.Edge(arm.geometry, start_pose, end_pose)
        if model.margin(edge.bound, model.MAX_DEPTH) < gap + 16 or not builder.pose_free(end_pose):
            continue
        result, stats = builder.judge(start_pose, end_pose)
        if all(hit for _, _, hit, _ in stats):
            chosen.insert(0, (start_pose, end_pose, result, stats))
    add_chosen(builder, rng, chosen, identifier_stream(rng))
    return builder


def case_full_tree():
    rng = random.Random(404)
    arm = make_arm(rng, pedestal=1)
    pedestal = [tuple(arm.base[i] + arm.offset[0][i] for i in range(3))] * 2
    gap = 16 * MM

    # 1,024 small boxes under the pedestal sphere, just out of its reach
    leaves = under_pedestal(pedestal[0], arm.radius[0] + gap, 1024)
    nodes, used = tree_from_leaves(leaves, 2, extra=pedestal)
    assert used == 2047
    return pedestal_case("full_tree", rng, arm, nodes, gap)


# Review finding S1. Along the path that the walk takes newest first, every
# inner node has eight children and the last one carries the path on, so the
# other seven wait in the store and it fills by seven items a level. The
# waiting nodes of the first four levels have eight children with two leaves
# each, which the walk takes while the path's reads are out, so the store
# fills faster still. Those of levels 5 to 7 start chains of two children down
# to level 10, the first child carrying the chain on, which the walk descends
# depth first once the store is past the take limit. A path of fanout 8 alone
# would climb no higher than 16 items, because the walk takes the chains of
# one group before the other groups of that level.
STORE_FILL_PATH = ("bush", "bush", "bush", "bush", "chains", "chain", "chain")


def store_fill_tree(boxes, level=0):
    def chain(depth):
        if depth == model.MAX_LEVEL - 1:
            return TreeNode(children=[TreeNode(next(boxes)), TreeNode(next(boxes))])
        return TreeNode(children=[chain(depth + 1), TreeNode(next(boxes))])

    def pair():
        return TreeNode(children=[TreeNode(next(boxes)), TreeNode(next(boxes))])

    def waiting(kind, depth):
        if kind == "bush":
            return TreeNode(children=[pair() for _ in range(8)])
        if kind == "chains":
            return TreeNode(children=[chain(depth + 1) for _ in range(8)])
        return chain(depth)

    if level == len(STORE_FILL_PATH):
        return chain(level)
    kind = STORE_FILL_PATH[level]
    return TreeNode(children=[waiting(kind, level + 1) for _ in range(7)] + [store_fill_tree(boxes, level + 1)])


def case_store_fill():
    # the arm of full_tree, so that the bench loads this tree without a second commit
    arm = make_arm(random.Random(404), pedestal=1)
    rng = random.Random(414)
    pedestal = [tuple(arm.base[i] + arm.offset[0][i] for i in range(3))] * 2
    gap = 16 * MM

    # leaf boxes as in full_tree, then the tree shape with every inner box loosened over the pedestal
    boxes = under_pedestal(pedestal[0], arm.radius[0] + gap, model.NODES)
    rng.shuffle(boxes)
    root = store_fill_tree(iter(boxes))
    root.loosen(pedestal)
    number_tree(root)
    return pedestal_case("store_fill", rng, arm, node_words(root), gap, still=True)


def case_bank_conflict():
    rng = random.Random(505)
    arm = make_arm(rng)
    obstacle = box_mm((350, -150, -100), (600, 150, 250))
    root = None
    for level in range(model.MAX_LEVEL, -1, -1):
        grow = (model.MAX_LEVEL - level) * 30 * MM
        box = (tuple(v - grow for v in obstacle[0]), tuple(v + grow for v in obstacle[1]))
        node = TreeNode(box) if root is None else TreeNode(children=[root])
        if root is not None:
            node.box = box
        node.index = 8 * level
        root = node
    nodes = node_words(root)
    builder = CaseBuilder("bank_conflict", arm, nodes)
    chosen = select_edges(builder, rng, 2, True, 0.5) + select_edges(builder, rng, 4, False, 0.5, max_tests=15)
    rng.shuffle(chosen)
    add_chosen(builder, rng, chosen, identifier_stream(rng))
    return builder


def case_reuse():
    rng = random.Random(606)
    arm = make_arm(rng)
    leaves = table_and_objects(rng, 8, 250, 100)
    nodes, _ = tree_from_leaves(leaves, 4)
    builder = CaseBuilder("reuse", arm, nodes)
    short = select_edges(builder, rng, 9, True, 0.06, min_starts=64)
    long = select_edges(builder, rng, 3, False, 1.0, max_tests=31)
    chosen = []
    for k in range(3):
        chosen += short[3 * k:3 * k + 3] + [long[k]]
    add_chosen(builder, rng, chosen, identifier_stream(rng))
    return builder


# count trees

FAR_POINT = (-32768,) * 3
MOUNT_RADIUS = 4560
WORLD = ((-32768,) * 3, (32767,) * 3)
CONTACT_HALF = 4


def contact_box(centre, reach, axis, sign):
    """A small cube whose nearest face lies exactly at the reach along one axis."""
    middle = list(centre)
    middle[axis] += sign * (reach + CONTACT_HALF)
    return (tuple(v - CONTACT_HALF for v in middle), tuple(v + CONTACT_HALF for v in middle))


def moved_centres(arm, pose, sphere):
    """Centres of one sphere with each offset word at zero, and at the origin."""
    moved = [(0, 0, 0)]
    for axis in range(3):
        if arm.offset[sphere][axis] == 0:
            continue
        words = list(arm.words)
        words[model.CFG_SPHERE_BASE + 5 * sphere + 1 + axis] = 0
        moved.append(model.sphere_centres(model.Geometry(words), pose)[sphere])
    return moved


def sphere_contact(arm, pose, centres, sphere, faulty=()):
    """The contact box of one sphere that no other sphere touches and most of its wrong centres miss.

    Among the sides that every moved centre misses, one that the most of the
    faulty tiles' centres of this sphere also miss is taken.
    """
    reaches = [r + model.GUARD for r in arm.radius]
    moved = moved_centres(arm, pose, sphere)
    best = None
    for axis, sign in itertools.product(range(3), (1, -1)):
        box = contact_box(centres[sphere], reaches[sphere], axis, sign)
        touched = [k for k in range(model.SPHERES) if model.sphere_touches_box(centres[k], reaches[k], *box)]
        if touched != [sphere]:
            continue
        missed = sum(1 for centre in moved if not model.sphere_touches_box(centre, reaches[sphere], *box))
        exposed = sum(1 for fault in faulty
                      if not model.sphere_touches_box(fault[sphere], reaches[sphere], *box))
        if best is None or (missed, exposed) > best[0]:
            best = ((missed, exposed), box)
    if best is None or best[0][0] < len(moved):
        return None
    return best[1]


# tile faults that a count case must expose

def twist_zero_w_fault(arm, pose):
    """Centres from a tile whose twist-0 frames get bit 7 of w's z set.

    A twist-0 joint passes w on unchanged, so the lane's value is the
    previous frame's. A stuck bit there moves every later frame by a few
    thousandths, which shifts the spheres on them by about one length unit.
    """
    geometry = arm.geometry
    u = [model.ONE, 0, 0]
    v = [0, model.ONE, 0]
    w = [0, 0, model.ONE]
    p = [model.wrap(16 * e, model.POS_BITS) for e in geometry.base]
    frame_list = [(u, v, w, p)]
    for j in range(model.JOINTS):
        c, s = model.cordic(pose[j])
        u_rot = [model.wrap(model.rnd(c * u[i] + s * v[i], 16), model.TRIG_BITS) for i in range(3)]
        v_rot = [model.wrap(model.rnd(c * v[i] - s * u[i], 16), model.TRIG_BITS) for i in range(3)]
        p = [model.wrap(p[i] + model.rnd(geometry.d[j] * w[i], 12) + model.rnd(geometry.a[j] * u_rot[i], 12),
                        model.POS_BITS) for i in range(3)]
        if geometry.twist[j] == 0:
            w = [w[0], w[1], model.wrap(w[2] | 0x80, model.TRIG_BITS)]
        u, v, w = model._twist_columns(geometry.twist[j], u_rot, v_rot, w)
        frame_list.append((u, v, w, p))
    centres = []
    for sphere in range(model.SPHERES):
        u, v, w, p = frame_list[geometry.frame[sphere]]
        ox, oy, oz = geometry.offset[sphere]
        centres.append(tuple(model.sat(model.rnd(p[i] + model.rnd(ox * u[i] + oy * v[i] + oz * w[i], 12), 4), 16)
                             for i in range(3)))
    return centres


def centre_bit_fault(sphere, axis, bit):
    """Centres from a tile whose copy of one centre word has one bit stuck at 0."""
    def fault(arm, pose):
        centres = [list(centre) for centre in model.sphere_centres(arm.geometry, pose)]
        centres[sphere][axis] = model.wrap(centres[sphere][axis] & ~(1 << bit), 16)
        return [tuple(centre) for centre in centres]
    return fault


def count_tree(root, contacts):
    """The root box, one inner node a contact box below it, each with one far leaf below that.

    The leaves' indices with bit 10 set hold inner boxes that every sphere
    touches, over two of the far leaves, so that a walk that follows a wrong
    child index there makes two reads more.
    """
    children = len(contacts)
    nodes = [0] * model.NODES
    nodes[0] = model.encode_node(root[0], root[1], 1, children, leaf=False)
    for k, box in enumerate(contacts):
        leaf = 1 + children + k
        nodes[1 + k] = model.encode_node(box[0], box[1], leaf, 1, leaf=False)
        nodes[leaf] = model.encode_node(FAR_POINT, FAR_POINT)
        nodes[leaf | 1024] = model.encode_node(*WORLD, 1 + children, 2, leaf=False)
    return nodes


def near_box(centre, reach):
    """A small cube straight below a sphere, one unit beyond its reach."""
    return contact_box(centre, reach + 1, 2, -1)


def count_case(name, source, spheres, seed, faults=(), near=None):
    """Edges that stay at one pose, over a tree whose inner boxes each just touch one sphere.

    An edge without motion has a bound of zero, so every test of it walks from
    the same pose with the guard alone as margin and makes the same reads and
    tests. The bench holds TEST_COUNT and BANK_READ_COUNT to that ratio, so a
    tile whose copy of one of these spheres is wrong changes the count. The
    root box holds every centre, so the contact boxes are tested with all
    sixteen spheres, and the far leaves only with the one that touched.
    A pose is kept only when each of the given tile faults leaves at least
    one chosen sphere short of its box.

    A near sphere adds a last inner box that it misses by one unit along z,
    and that no other sphere touches.
    """
    arm = source().arm
    rng = random.Random(seed)
    while True:
        pose = random_pose(rng)
        centres = model.sphere_centres(arm.geometry, pose)
        faulty = [fault(arm, pose) for fault in faults]
        contacts = [sphere_contact(arm, pose, centres, sphere, faulty) for sphere in spheres]
        if not all(contacts):
            continue
        reaches = [r + model.GUARD for r in arm.radius]
        if not all(any(not model.sphere_touches_box(fault[sphere], reaches[sphere], *box)
                       for sphere, box in zip(spheres, contacts)) for fault in faulty):
            continue
        if near is not None:
            box = near_box(centres[near], reaches[near])
            if any(model.sphere_touches_box(centres[k], reaches[k], *box) for k in range(model.SPHERES)):
                continue
            contacts.append(box)
        break
    nodes = count_tree(union([(centre, centre) for centre in centres] + contacts), contacts)
    builder = CaseBuilder(name, arm, nodes)
    vertex = builder.add_vertex(pose, rng=rng)
    builder.add_edge(vertex, vertex, rng.randrange(65536))
    radii = [r + model.GUARD for r in arm.radius]
    builder.walk = builder.engine.tree.walk_counts(centres, radii)
    return builder


def case_random_a_count():
    return count_case("random_a_count", case_random_a, (1, 2, 5, 9, 11, 12, 14, 15), 222)


def case_random_b_count():
    # Joint 3 of this arm has twist 0. The mount's reach of 4,592 puts the near
    # box at 4,593 (0x11f1), whose halves multiply to 4,097, so bit 12 of the
    # z cross product carries 2^21 of the squared distance, more than the
    # 9,185 between the two squares. Sphere 2 is tested on the third unit.
    return count_case("random_b_count", case_random_b, (1, 5, 8, 10, 13, 14, 15), 333,
                      (twist_zero_w_fault, centre_bit_fault(13, 0, 1)), near=2)


def pose_at(start_angles, deltas, m):
    return [(start_angles[j] + ((deltas[j] * m + 256) >> 9)) & 0xFFFF for j in range(model.JOINTS)]


def eight_bit_midpoint_pose(start_angles, deltas, start, depth):
    """Faulty pose unit that keeps the midpoint in 1/256 units (review finding R3)."""
    return pose_at(start_angles, deltas, model.midpoint(start, depth) >> 1 << 1)


def rounding_fault_pose(start_angles, deltas, start, depth, joint=5, constant=260):
    """Faulty pose unit whose rounding constant of one joint is off by four."""
    m = model.midpoint(start, depth)
    return [(start_angles[j] + ((deltas[j] * m + (constant if j == joint else 256)) >> 9)) & 0xFFFF
            for j in range(model.JOINTS)]


def rounding_edge(arm, leaves, rng, joint=5, max_tests=60):
    """An edge that collides at one start only, where the rounding of one joint decides the contact.

    Each joint's offset is rounded from delta * m / 512, and a pose unit with a
    rounding constant of 260 gives one unit more whenever delta * m modulo 512
    lies in 252 to 255. At such a depth-8 midpoint a box is placed with its
    face exactly at the reach of a sphere beyond the joint, on the side that
    the faulty centre moves away from.
    """
    probe = CaseBuilder("probe", arm, tree_from_leaves(leaves, 4)[0])
    while True:
        start_pose = free_poses(probe, rng, 1)[0]
        end_pose = base_turn(rng, start_pose, 20, 60)
        end_pose[joint] = (start_pose[joint] + angle(math.radians(rng.uniform(20, 60)) * rng.choice((1, -1)))) & 0xFFFF
        if not probe.pose_free(end_pose):
            continue
        edge = model.Edge(arm.geometry, start_pose, end_pose)
        reach_margin = model.margin(edge.bound, model.MAX_DEPTH)
        for m in range(1, 512, 2):
            if not 252 <= (edge.deltas[joint] * m) % 512 <= 255:
                continue
            start = (m - 1) // 2
            right = model.sphere_centres(arm.geometry, model.midpoint_pose(start_pose, edge.deltas, start, model.MAX_DEPTH))
            wrong = model.sphere_centres(arm.geometry, rounding_fault_pose(start_pose, edge.deltas, start, model.MAX_DEPTH))
            for k in range(model.SPHERES):
                shift = [wrong[k][i] - right[k][i] for i in range(3)]
                if not any(shift):
                    continue
                axis = max(range(3), key=lambda i: abs(shift[i]))
                box = contact_box(right[k], arm.radius[k] + reach_margin, axis, -1 if shift[axis] > 0 else 1)
                tree = model.Tree(tree_from_leaves(leaves + [box], 4)[0])
                stats = []
                if model.Engine(arm.geometry, tree).verdict(edge, stats) != [start] or len(stats) > max_tests:
                    continue
                if model.Engine(arm.geometry, tree, rounding_fault_pose).verdict(edge):
                    continue
                return start_pose, end_pose, box


def base_turn(rng, pose, low, high):
    end = nearby_pose(rng, pose, 0.05)
    end[0] = (pose[0] + angle(math.radians(rng.uniform(low, high)) * rng.choice((1, -1)))) & 0xFFFF
    return end


def thin_odd_holds(arm, floor, thin):
    """True when every edge collides at its own start and the faulty pose unit calls it free."""
    nodes, _ = tree_from_leaves(floor + [box for *_, box in thin], 4)
    tree = model.Tree(nodes)
    right = model.Engine(arm.geometry, tree)
    faulty = model.Engine(arm.geometry, tree, eight_bit_midpoint_pose)
    edges = [model.Edge(arm.geometry, s, e) for _, s, e, _ in thin]
    results = right.verdicts(edges)
    wrong = faulty.verdicts(edges)
    probe = CaseBuilder("thin_odd", arm, nodes)
    ends = probe.poses_free([pose for _, s, e, _ in thin for pose in (s, e)])
    return all(result == [item[0]] for result, item in zip(results, thin)) and not any(wrong) and all(ends)


def case_thin_odd():
    rng = random.Random(707)
    arm = make_arm(rng)
    floor = cells((-1500, -1500, -700), (1500, 1500, -650), 500)
    probe = CaseBuilder("thin_odd", arm, tree_from_leaves(floor, 4)[0])
    half = 4

    thin = []
    for start in (1, 0, 128, 255):
        while True:
            start_pose = free_poses(probe, rng, 1)[0]
            end_pose = base_turn(rng, start_pose, 100, 140)
            if not probe.pose_free(end_pose):
                continue
            edge = model.Edge(arm.geometry, start_pose, end_pose)
            limit = model.margin(edge.bound, model.MAX_DEPTH)
            before, middle, after = (model.sphere_centres(arm.geometry, pose_at(start_pose, edge.deltas, m))
                                     for m in (2 * start, 2 * start + 1, 2 * start + 2))

            # the sphere whose distance changes most between even positions
            def gap(k):
                reach = arm.radius[k] + limit
                return math.hypot(math.dist(before[k], after[k]) / 2, reach) - reach
            k = max(range(model.SPHERES), key=gap)
            reach = arm.radius[k] + limit
            motion = [after[k][i] - before[k][i] for i in range(3)]
            radial = [middle[k][0] - arm.base[0], middle[k][1] - arm.base[1], 0.0]
            scale = sum(radial[i] * motion[i] for i in range(3)) / max(1, sum(v * v for v in motion))
            normal = [radial[i] - scale * motion[i] for i in range(3)]
            length = math.hypot(*normal)
            if length == 0:
                continue
            normal = [v / length for v in normal]

            found = None
            for distance in range(int(reach) + 40, int(reach) - 40, -1):
                point = [int(round(middle[k][i] + distance * normal[i])) for i in range(3)]
                lo = tuple(v - half for v in point)
                hi = tuple(v + half for v in point)
                if model.sphere_touches_box(middle[k], reach, lo, hi):
                    if not (model.sphere_touches_box(before[k], reach, lo, hi)
                            or model.sphere_touches_box(after[k], reach, lo, hi)):
                        found = (lo, hi)
                    break
            if found and thin_odd_holds(arm, floor, thin + [(start, start_pose, end_pose, found)]):
                thin.append((start, start_pose, end_pose, found))
                break

    # one more edge, last, whose contact depends on the rounding of joint 6
    rounding = rounding_edge(arm, floor + [box for *_, box in thin], random.Random(708))

    nodes, _ = tree_from_leaves(floor + [box for *_, box in thin] + [rounding[2]], 4)
    builder = CaseBuilder("thin_odd", arm, nodes)
    pairs = [(s, e) for _, s, e, _ in thin]
    chosen = [(s, e, result, stats) for (s, e), (result, stats) in zip(pairs, builder.judge_many(pairs))]
    chosen += select_edges(builder, rng, 2, False, 0.015, max_tests=1)
    chosen += [(rounding[0], rounding[1], *builder.judge(rounding[0], rounding[1]))]
    add_chosen(builder, rng, chosen, identifier_stream(rng, sequential=True))
    return builder


def shell_around(centre, distance, count, half):
    boxes = []
    for k in range(count):
        z = -1 + (k + 0.5) / count * 2
        heading = k * math.pi * (3 - math.sqrt(5))
        ring = math.sqrt(1 - z * z)
        point = [centre[0] + distance * ring * math.cos(heading),
                 centre[1] + distance * ring * math.sin(heading), centre[2] + distance * z]
        boxes.append((tuple(int(round(v - half)) for v in point), tuple(int(round(v + half)) for v in point)))
    return boxes


def order_hold_nodes(children):
    root = TreeNode(children=children)
    number_tree(root)
    return node_words(root)


def order_hold_holds(arm, children, edges):
    """True when every edge is free at depth 0 while some depth-8 test of it hits."""
    engine = model.Engine(arm.geometry, model.Tree(order_hold_nodes(children)))
    for start_pose, end_pose in edges:
        edge = model.Edge(arm.geometry, start_pose, end_pose)
        if engine.test(edge, 0, 0)[0]:
            return False
        hit, _, _ = engine.test_starts(edge, range(256), model.MAX_DEPTH)
        if not hit.any():
            return False
    return True


def case_order_hold():
    rng = random.Random(808)
    # reach words of zero make B zero, so every test has only the guard as margin
    arm = make_arm(rng).with_reach([0] * model.JOINTS)
    empty = CaseBuilder("order_hold", arm, [model.encode_node((0, 0, 30000), (0, 0, 30000))] + [0] * (model.NODES - 1))

    children = []
    edges = []
    while len(edges) < 4:
        start_pose = free_poses(empty, rng, 1)[0]
        end_pose = base_turn(rng, start_pose, 80, 110)
        deltas = model.joint_deltas(start_pose, end_pose)
        path = [model.sphere_centres(arm.geometry, pose_at(start_pose, deltas, m)) for m in range(0, 513, 8)]
        middle = path[32]
        tip = max(range(model.SPHERES), key=lambda k: math.dist(path[0][k], path[64][k]))

        # a trail of small boxes along the tip path, away from the middle
        trail = [(tuple(v - 8 for v in centres[tip]), tuple(v + 8 for v in centres[tip]))
                 for n, centres in enumerate(path) if abs(n - 32) >= 10]

        # boxes just out of reach around one sphere at the middle, under loose inner boxes
        inner = model.SPHERES // 2
        centre = middle[inner]
        shell = shell_around(centre, arm.radius[inner] + model.GUARD + 48, 160, 8)
        radii = [r + model.GUARD for r in arm.radius]
        shell = [box for box in shell
                 if not any(model.sphere_touches_box(middle[k], radii[k], *box) for k in range(model.SPHERES))]
        walk = partition(shell, 4)
        walk.loosen((centre, centre))
        candidate = children + [partition(trail, 8), walk]
        if order_hold_holds(arm, candidate, edges + [(start_pose, end_pose)]):
            children = candidate
            edges.append((start_pose, end_pose))

    builder = CaseBuilder("order_hold", arm, order_hold_nodes(children))
    chosen = [(s, e, result, stats) for (s, e), (result, stats) in zip(edges, builder.judge_many(edges))]
    add_chosen(builder, rng, chosen, identifier_stream(rng, sequential=True))
    return builder


def case_list_fill():
    rng = random.Random(909)
    arm = make_arm(rng)
    top = -150 * MM
    floor = cells((-1900, -1900, -400), (1900, 1900, -150), 380)
    turn = 12000
    bound = (arm.reach[0] * turn + 4095) >> 12
    low = model.margin(bound, model.MAX_DEPTH)
    high = model.margin(bound, model.MAX_DEPTH - 1)
    radii = np.array(arm.radius)

    # poses whose lowest sphere clears the floor by more than the depth-8 margin only
    passes = []
    while len(passes) < 3:
        pose = random_pose(rng)
        sweep = []
        for step in range(-1024, 1024):
            candidate = list(pose)
            candidate[1] = (pose[1] + 8 * step) & 0xFFFF
            sweep.append(candidate)
        centres = model.sphere_centres_array(arm.geometry, sweep)
        clearance = (centres[:, :, 2] - top - radii[None, :]).min(axis=1)
        good = np.nonzero((clearance > low + 8) & (clearance < high - 8))[0]
        if len(good) == 0:
            continue
        start_pose = sweep[int(good[len(good) // 2])]
        end_pose = list(start_pose)
        end_pose[0] = (start_pose[0] + turn * rng.choice((1, -1))) & 0xFFFF
        passes.append((start_pose, end_pose))

    # a few low bumps, each met by one edge at one depth-8 midpoint
    bumps = []
    for start_pose, end_pose in passes[:2]:
        deltas = model.joint_deltas(start_pose, end_pose)
        m = 2 * rng.randrange(40, 216) + 1
        centres = model.sphere_centres(arm.geometry, pose_at(start_pose, deltas, m))
        k = min(range(model.SPHERES), key=lambda k: centres[k][2] - arm.radius[k])
        height = centres[k][2] - arm.radius[k] - low + 12
        x, y = centres[k][0], centres[k][1]
        bumps.append(((x - 10 * MM, y - 10 * MM, top), (x + 10 * MM, y + 10 * MM, height)))

    nodes, _ = tree_from_leaves(floor + bumps, 4)
    builder = CaseBuilder("list_fill", arm, nodes)
    chosen = []
    for (start_pose, end_pose), (result, stats) in zip(passes, builder.judge_many(passes)):
        if all(hit for depth, _, hit, _ in stats if depth < model.MAX_DEPTH):
            chosen.append((start_pose, end_pose, result, stats))
    add_chosen(builder, rng, chosen, identifier_stream(rng))
    return builder


def case_workload():
    rng = random.Random(1010)
    # the spheres on the pedestal touch every node, one test cycle a node at TEST_UNITS of them
    arm = make_arm(rng, pedestal=test_units())
    bx, by, bz = arm.base
    axis = ((bx, by, bz - 630 * MM), (bx, by, bz - 120 * MM))
    distance = (75 + 25 + 4) * MM

    # small boxes on a helix around the pedestal, 25 mm clear of its spheres
    count = 182 * 8 + 330
    leaves = []
    for k in range(count):
        heading = k * 2 * math.pi / 37
        z = bz - 700 * MM + 450 * MM * k / count
        point = (bx + distance * math.cos(heading), by + distance * math.sin(heading), z)
        leaves.append((tuple(int(round(v - 4 * MM)) for v in point), tuple(int(round(v + 4 * MM)) for v in point)))

    # eight children a node, so that the reads of one item cover all banks
    nodes = [TreeNode(children=[TreeNode(box) for box in leaves[8 * g:8 * g + 8]]) for g in range(182)]
    nodes += [TreeNode(box) for box in leaves[182 * 8:]]
    for _ in range(3):
        nodes = [TreeNode(children=nodes[8 * g:8 * g + 8]) for g in range(len(nodes) // 8)]
    root = nodes[0]
    root.loosen(axis)
    number_tree(root)
    builder = CaseBuilder("workload", arm, node_words(root))

    # short edges of the raised arm, with B near 2,200 so depth 2 is free
    root_box = root.box
    moving = [k for k in range(model.SPHERES) if arm.frame[k] > 0]
    chosen = []
    tried = 0
    while len(chosen) < 64:
        tried += 1
        if tried > 20000:
            raise RuntimeError("workload: too few edges clear of the pedestal")
        start_pose = random_pose(rng, 0.7)
        direction = [rng.uniform(-1, 1) for _ in range(model.JOINTS)]
        unit = sum(arm.reach[j] * abs(direction[j]) * 1000 / 4096 for j in range(model.JOINTS))
        scale = rng.uniform(1900, 2500) / unit
        end_pose = [(start_pose[j] + int(round(direction[j] * 1000 * scale))) & 0xFFFF for j in range(model.JOINTS)]
        clear = True
        for pose in (start_pose, end_pose):
            centres = model.sphere_centres(arm.geometry, pose)
            for k in moving:
                gap = [max(root_box[0][i] - centres[k][i], 0, centres[k][i] - root_box[1][i]) for i in range(3)]
                if math.hypot(*gap) < arm.radius[k] + 1400:
                    clear = False
        if not clear:
            continue
        result, stats = builder.judge(start_pose, end_pose)
        if not result and max(depth for depth, *_ in stats) == 2:
            chosen.append((start_pose, end_pose, result, stats))
    add_chosen(builder, rng, chosen, identifier_stream(rng))
    return builder


# updates against traffic

def judged_elsewhere(chosen, builder, max_tests, min_starts=96):
    """The chosen edges that are cheap on another scene too.

    An edge is cheap there when it is free within max_tests tests, or when it
    collides over much of its length, because the engine then ends it soon
    after its first depth-8 hit.
    """
    pairs = [(start_pose, end_pose) for start_pose, end_pose, *_ in chosen]
    return [item for item, (result, stats) in zip(chosen, builder.judge_many(pairs))
            if len(result) >= min_starts or (not result and len(stats) <= max_tests)]


def shared_edges(builders, rng, chosen):
    """Both builders take the same vertices and edges, each with its own verdicts."""
    identifiers = identifier_stream(rng, sequential=True)
    pairs = [(start_pose, end_pose) for start_pose, end_pose, *_ in chosen]
    judged = [builder.judge_many(pairs) for builder in builders]
    for k, (start_pose, end_pose) in enumerate(pairs):
        identifier = next(identifiers)
        for builder, results in zip(builders, judged):
            start_index = builder.add_vertex(start_pose, index=16 + 2 * k)
            end_index = builder.add_vertex(end_pose, index=17 + 2 * k)
            builder.add_edge(start_index, end_index, identifier, *results[k])


def pick(builder, other, rng, count, collide, step, max_tests=40, **options):
    """Edges that collide on one scene (or are free there within max_tests tests) and are cheap on the other."""
    chosen = []
    while len(chosen) < count:
        found = select_edges(builder, rng, count - len(chosen), collide, step,
                             max_tests=None if collide else max_tests, **options)
        chosen += judged_elsewhere(found, other, max_tests)
    return chosen


# A presetn in the middle of a tree update leaves the banks with part of each
# tree. Tree a is the chain 0 -> 1 -> 2 and tree b the chain 0 -> 2 -> 1, and
# every inner box covers the whole space. Once node 2 of b is written over a,
# nodes 1 and 2 name each other and every sphere touches both, so the walk of
# any pose loops. Node 2 of a and node 1 of b are the leaves, a table and a
# block standing on it, so that some edges collide on one tree alone.
CUT_TABLE = box_mm((-400, -800, -140), (1000, 800, -100))
CUT_BLOCK = box_mm((250, -250, -100), (650, 250, 350))


def cut_update_nodes(first, second, leaf):
    nodes = [0] * model.NODES
    nodes[0] = model.encode_node(*WORLD, first, 1, leaf=False)
    nodes[first] = model.encode_node(*WORLD, second, 1, leaf=False)
    nodes[second] = model.encode_node(*leaf)
    return nodes


@functools.lru_cache(maxsize=None)
def cut_update_cases():
    rng = random.Random(1111)
    arm = make_arm(rng)
    first = CaseBuilder("cut_update_a", arm, cut_update_nodes(1, 2, CUT_TABLE))
    second = CaseBuilder("cut_update_b", arm, cut_update_nodes(2, 1, CUT_BLOCK))
    chosen = pick(second, first, rng, 2, True, 0.35, min_starts=96)
    chosen += pick(second, first, rng, 2, False, 0.015, max_tests=1)
    chosen += pick(first, second, rng, 2, True, 0.35, min_starts=96)
    rng.shuffle(chosen)
    shared_edges((first, second), rng, chosen)
    return first, second


def case_cut_update_a():
    return cut_update_cases()[0]


def case_cut_update_b():
    return cut_update_cases()[1]


# The same cut with fan-out. Groups 1 to 5 hold eight whole-space inner nodes
# each (nodes 1 to 40), and every node of a group names the whole of the next,
# so a walk reads a node once for every path to it. Tree a is the root over
# group 1, group 1 over group 2 and group 2 over the table, and tree b is the
# root over group 2, group 2 over group 3 and group 3 over the block, so a free
# walk of either reads 137 nodes. Tree a also holds group 3 over group 4,
# group 4 over group 5 and group 5 over a far leaf, which its own walk never
# reaches, so that the mix does not depend on words that earlier phases left
# in the banks. Once group 2 of b is written over a, the groups name each
# other down five levels and 32,768 paths reach group 5. A walk of the mix
# would read 70,217 nodes with no touched node below level 5, so the read
# bound ends it and the level bound never can.
FAN_WIDTH = 8
FAN_LEAF = 41
FAN_FAR = 42


def fan_group(index):
    return 1 + (index - 1) * FAN_WIDTH


def fan_chain(nodes, chain, end):
    """Every node of a group in chain names the whole next group, and those of the last group name node end."""
    for group, below in zip(chain, chain[1:] + (None,)):
        first, count = (fan_group(below), FAN_WIDTH) if below else (end, 1)
        for node in range(fan_group(group), fan_group(group) + FAN_WIDTH):
            nodes[node] = model.encode_node(*WORLD, first, count, leaf=False)


def fan_update_nodes(chain, leaf):
    nodes = [0] * model.NODES
    nodes[0] = model.encode_node(*WORLD, fan_group(chain[0]), FAN_WIDTH, leaf=False)
    fan_chain(nodes, chain, FAN_LEAF)
    nodes[FAN_LEAF] = model.encode_node(*leaf)
    return nodes


@functools.lru_cache(maxsize=None)
def fan_update_cases():
    rng = random.Random(1313)
    arm = make_arm(rng)
    old = fan_update_nodes((1, 2), CUT_TABLE)
    fan_chain(old, (3, 4, 5), FAN_FAR)
    old[FAN_FAR] = model.encode_node(FAR_POINT, FAR_POINT)
    first = CaseBuilder("fan_update_a", arm, old)
    second = CaseBuilder("fan_update_b", arm, fan_update_nodes((2, 3), CUT_BLOCK))
    chosen = pick(second, first, rng, 1, True, 0.35, min_starts=96)
    chosen += pick(second, first, rng, 1, False, 0.015, max_tests=1)
    rng.shuffle(chosen)
    shared_edges((first, second), rng, chosen)
    return first, second


def case_fan_update_a():
    return fan_update_cases()[0]


def case_fan_update_b():
    return fan_update_cases()[1]


# A commit that meets edges in progress. Arm a is a random arm with its
# spheres listed from the hand down, so that those on frame 1 come last in the
# commit. Arm b keeps a's joints but for a base link 1.6 m long that points
# down, and holds all its spheres still on frame 0, high above the base. Its
# reach words are zero. Each arm alone clears the floor under the table, but
# once a commit of b has sent its first word, a's spheres on frame 1 stand
# 1.6 m under the base, in that floor, until their own words come near the end
# of the commit, so a task in between hits whatever its pose. Ten edges are
# free on a after three to seven tests, so that their tasks are still running
# when the commit's first word arrives, and two collide on a over much of
# their length. Every edge is free on b. The scene is a floor, a table and a
# block on it, each one leaf, which keeps the walks short.
RACE_FLOOR = box_mm((-2000, -2000, -2040), (2000, 2000, -1000))
RACE_DROP_MM = 1600


@functools.lru_cache(maxsize=None)
def commit_race_cases():
    rng = random.Random(1212)
    source = make_arm(rng)
    old = Arm(source.d, source.a, source.twist, source.frame[::-1], source.offset[::-1], source.radius[::-1],
              source.base)
    d = list(old.d)
    d[0] = -RACE_DROP_MM * MM
    column = [(0, 0, (1000 + 40 * s) * MM) for s in range(model.SPHERES)]
    new = Arm(d, old.a, old.twist, [0] * model.SPHERES, column, [30 * MM] * model.SPHERES, old.base)
    assert new.reach == [0] * model.JOINTS
    assert old.frame[-1] == 1

    nodes, _ = tree_from_leaves([RACE_FLOOR, CUT_TABLE, CUT_BLOCK], 4)
    first = CaseBuilder("commit_race_a", old, nodes)
    second = CaseBuilder("commit_race_b", new, nodes)
    chosen = pick(first, second, rng, 10, False, 0.05, max_tests=7, min_tests=3)
    chosen += pick(first, second, rng, 2, True, 0.35, min_starts=96)
    rng.shuffle(chosen)
    shared_edges((first, second), rng, chosen)
    return first, second


def case_commit_race_a():
    return commit_race_cases()[0]


def case_commit_race_b():
    return commit_race_cases()[1]


CASES = {
    "smoke": case_smoke,
    "random_a": case_random_a,
    "random_b": case_random_b,
    "random_a_count": case_random_a_count,
    "random_b_count": case_random_b_count,
    "full_tree": case_full_tree,
    "store_fill": case_store_fill,
    "bank_conflict": case_bank_conflict,
    "reuse": case_reuse,
    "thin_odd": case_thin_odd,
    "order_hold": case_order_hold,
    "list_fill": case_list_fill,
    "workload": case_workload,
    "cut_update_a": case_cut_update_a,
    "cut_update_b": case_cut_update_b,
    "fan_update_a": case_fan_update_a,
    "fan_update_b": case_fan_update_b,
    "commit_race_a": case_commit_race_a,
    "commit_race_b": case_commit_race_b,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", help="case names (all when none are given)")
    parser.add_argument("--out", default=CASES_DIR)
    args = parser.parse_args()
    names = args.cases or list(CASES)
    for name in names:
        begin = time.time()
        builder = CASES[name]()
        builder.write(os.path.join(args.out, name))
        print(f"{builder.summary()} ({time.time() - begin:.1f} s)")


if __name__ == "__main__":
    sys.exit(main())

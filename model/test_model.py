"""Checks of the reference model and of the committed test cases."""

import collections
import math
import os
import random
import shutil
import tempfile
import unittest
from concurrent.futures import ProcessPoolExecutor

import numpy as np

import edgecheck_model as model
import make_cases

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
CASE_NAMES = ("smoke", "random_a", "random_b", "full_tree", "store_fill", "bank_conflict", "thin_odd",
              "list_fill", "reuse", "order_hold", "workload", "random_a_count", "random_b_count",
              "cut_update_a", "cut_update_b", "fan_update_a", "fan_update_b", "commit_race_a", "commit_race_b")
GUARD_LIMIT = model.GUARD - 1

# count cases and the random cases whose arm they keep
COUNT_CASES = (("random_a_count", "random_a"), ("random_b_count", "random_b"))


# guard

def guard_samples(count, seed):
    """Fixed-point and double-precision centres at the same t, for random arms and poses."""
    rng = random.Random(seed)
    samples = []
    while len(samples) < count:
        base = [rng.uniform(-200, 200) for _ in range(3)]
        arm = make_cases.make_arm(rng, twists=(0, 1, 2, 3), total_mm=1800, base_mm=base, offset_mm=40)
        for _ in range(100):
            start = [rng.randrange(65536) for _ in range(model.JOINTS)]
            end = [rng.randrange(65536) for _ in range(model.JOINTS)]
            deltas = model.joint_deltas(start, end)
            depth = rng.randrange(model.MAX_DEPTH + 1)
            first = rng.randrange(1 << depth) << (model.MAX_DEPTH - depth)
            m = model.midpoint(first, depth)
            exact = model.exact_centres(arm.geometry, [start[j] + deltas[j] * m / 512 for j in range(model.JOINTS)])
            if max(abs(v) for centre in exact for v in centre) >= 32768:
                continue
            fixed = model.sphere_centres(arm.geometry, model.midpoint_pose(start, deltas, first, depth))
            samples.append((fixed, exact))
    return samples[:count]


def check_guard(samples):
    worst = max(math.dist(a, b) for fixed, exact in samples for a, b in zip(fixed, exact))
    if worst > GUARD_LIMIT:
        raise AssertionError(f"centre error {worst:.2f} exceeds {GUARD_LIMIT} length units")
    return worst


class GuardTest(unittest.TestCase):
    samples = None

    @classmethod
    def setUpClass(cls):
        cls.samples = guard_samples(3000, 7)

    def test_guard(self):
        worst = check_guard(self.samples)
        print(f"\nlargest centre error over {len(self.samples)} poses: {worst:.2f} length units")

    def test_guard_catches_an_error(self):
        fixed, exact = self.samples[0]
        shifted = [tuple(v + (32 if k == 5 and i == 0 else 0) for i, v in enumerate(centre))
                   for k, centre in enumerate(exact)]
        with self.assertRaises(AssertionError):
            check_guard([(shifted, exact)])

    def test_array_kinematics_match(self):
        rng = random.Random(11)
        for _ in range(10):
            arm = make_cases.make_arm(rng, twists=(0, 1, 2, 3), offset_mm=40)
            poses = [[rng.randrange(65536) for _ in range(model.JOINTS)] for _ in range(100)]
            scalar = np.array([model.sphere_centres(arm.geometry, pose) for pose in poses])
            self.assertTrue(np.array_equal(scalar, model.sphere_centres_array(arm.geometry, poses)))
        other = make_cases.make_arm(rng)
        self.assertFalse(np.array_equal(scalar, model.sphere_centres_array(other.geometry, poses)))


# known values

def check_trig(turn_fraction, cos_sin):
    ideal = (65536 * math.cos(2 * math.pi * turn_fraction), 65536 * math.sin(2 * math.pi * turn_fraction))
    for value, target in zip(cos_sin, ideal):
        if abs(value - target) > 3:
            raise AssertionError(f"{cos_sin} is not within 3 units of {ideal}")


class KnownValueTest(unittest.TestCase):
    def test_cordic(self):
        self.assertEqual(model.cordic(0), (65536, 2))
        self.assertEqual(model.cordic(16384), (2, 65536))
        self.assertEqual(model.cordic(8192), (46341, 46342))
        check_trig(0, model.cordic(0))
        check_trig(0.25, model.cordic(16384))
        check_trig(0.125, model.cordic(8192))
        check_trig(0.5, model.cordic(32768))
        check_trig(-0.125, model.cordic(-8192 & 0xFFFF))
        with self.assertRaises(AssertionError):
            check_trig(0.25, model.cordic(0))

    def test_sphere_box_faces(self):
        lo, hi = (0, 0, 0), (100, 100, 100)
        for axis in range(3):
            for outside, edge in ((-10, -1), (110, 1)):
                centre = [50, 50, 50]
                centre[axis] = outside
                self.assertTrue(model.sphere_touches_box(centre, 10, lo, hi))
                self.assertFalse(model.sphere_touches_box(centre, 9, lo, hi))
                centre[axis] += edge
                self.assertFalse(model.sphere_touches_box(centre, 10, lo, hi))
        self.assertTrue(model.sphere_touches_box((-6, -8, 50), 10, lo, hi))
        self.assertFalse(model.sphere_touches_box((-6, -8, 50), 9, lo, hi))
        self.assertTrue(model.sphere_touches_box((50, 50, 50), 0, lo, hi))
        with self.assertRaises(AssertionError):
            self.assertTrue(model.sphere_touches_box((-11, 50, 50), 10, lo, hi))

    def test_midpoint_and_bound(self):
        self.assertEqual(model.midpoint(0, 0), 256)
        self.assertEqual(model.midpoint(1, 8), 3)
        self.assertEqual(model.midpoint(255, 8), 511)
        self.assertEqual(model.midpoint_pose([0] * 7, [-32768] + [1000] * 6, 0, 0)[:2], [49152, 500])
        self.assertEqual(model.motion_bound([4096] * 7, [1] * 7), 7)
        self.assertEqual(model.motion_bound([65535] * 7, [-32768] * 7), model.BOUND_MAX)
        self.assertEqual(model.margin(1000, 0), 532)
        self.assertEqual(model.margin(model.BOUND_MAX, 0), model.MARGIN_MAX)


# review findings

def check_thin_odd(engine, case):
    starts = engine.verdict(case.edge(0))
    if 1 not in starts:
        raise AssertionError(f"first thin_odd edge gives {starts}, not a collision at start 1")


def flat_verdict(engine, edge):
    """Faulty verdict that counts any depth-8 hit, whatever its ancestors gave."""
    hit, _, _ = engine.test_starts(edge, range(256), model.MAX_DEPTH)
    return [start for start in range(256) if hit[start]]


def check_order_hold(verdict, engine, case):
    for index in range(len(case.edges)):
        edge = case.edge(index)
        hit, _, _ = engine.test_starts(edge, range(256), model.MAX_DEPTH)
        if engine.test(edge, 0, 0)[0] or not hit.any():
            raise AssertionError(f"order_hold edge {index} is not free at depth 0 with a depth-8 hit")
        if verdict(edge):
            raise AssertionError(f"order_hold edge {index} is not free")


class FindingTest(unittest.TestCase):
    def test_thin_odd_collides_at_start_one(self):
        case = model.Case(os.path.join(CASES_DIR, "thin_odd"))
        check_thin_odd(model.Engine(case.geometry, case.tree), case)
        faulty = model.Engine(case.geometry, case.tree, make_cases.eight_bit_midpoint_pose)
        self.assertEqual(faulty.verdict(case.edge(0)), [])
        with self.assertRaises(AssertionError):
            check_thin_odd(faulty, case)

    def test_order_hold_is_free(self):
        case = model.Case(os.path.join(CASES_DIR, "order_hold"))
        engine = model.Engine(case.geometry, case.tree)
        check_order_hold(engine.verdict, engine, case)
        with self.assertRaises(AssertionError):
            check_order_hold(lambda edge: flat_verdict(engine, edge), engine, case)


# case files

def case_mismatches(case):
    engine = model.Engine(case.geometry, case.tree)
    results = engine.verdicts([case.edge(index) for index in range(len(case.edges))])
    wrong = []
    for index, starts in enumerate(results):
        flag, mask = model.expect_word(starts)
        if case.expected(index) != (flag, mask):
            wrong.append(index)
    return wrong


def check_case(name):
    case = model.Case(os.path.join(CASES_DIR, name))
    wrong = case_mismatches(case)
    if wrong:
        raise AssertionError(f"{name}: expected results differ from the model for edges {wrong[:8]}")
    return name, len(case.edges)


def check_count_case(case, source):
    """Every edge stays at one pose, and its walk makes the reads and tests of walk.hex."""
    if case.geometry.words != source.geometry.words:
        raise AssertionError(f"{case.name}: geometry differs from {source.name}")
    radii = np.array(case.geometry.radius) + model.GUARD
    for index in range(len(case.edges)):
        edge = case.edge(index)
        if edge.bound != 0 or edge.start_angles != edge.end_angles:
            raise AssertionError(f"{case.name}: edge {index} moves")
        centres = model.sphere_centres(case.geometry, edge.start_angles)
        if list(case.tree.walk_counts(centres, radii)) != case.walk:
            raise AssertionError(f"{case.name}: edge {index} walks other than walk.hex says")


def check_rounding_edge(case):
    """The last thin_odd edge collides, and a pose unit that rounds joint 6 with 260 calls it free."""
    edge = case.edge(len(case.edges) - 1)
    right = model.Engine(case.geometry, case.tree).verdict(edge)
    wrong = model.Engine(case.geometry, case.tree, make_cases.rounding_fault_pose).verdict(edge)
    if len(right) != 1 or wrong:
        raise AssertionError(f"rounding edge gives {right} and, with the faulty rounding, {wrong}")


def check_full_tree(case):
    used = sum(1 for word in case.tree.words if word)
    if used != model.NODES - 1:
        raise AssertionError(f"full_tree uses {used} nodes, not {model.NODES - 1}")
    engine = model.Engine(case.geometry, case.tree)
    collisions = 0
    for index in range(len(case.edges)):
        stats = []
        starts = engine.verdict(case.edge(index), stats)
        collisions += bool(starts)
        if not starts and (len(stats) != 1 or stats[0][4] != used):
            raise AssertionError(f"full_tree edge {index} does not end with one walk of the whole tree")
    if collisions == 0:
        raise AssertionError("full_tree has no colliding edge")


def walk_reads(tree, centres, radii):
    """Reads of a whole walk for one pose and the level of its deepest touched inner node.

    A node is read once for every path to it. A touched leaf would end the walk
    sooner, so the count is an upper bound.
    """
    paths = {(0, (1 << model.SPHERES) - 1): 1}
    reads = 1
    deepest = 0
    for level in range(model.MAX_LEVEL + 1):
        following = collections.Counter()
        for (node, mask), count in paths.items():
            hits = 0
            for k in range(model.SPHERES):
                if mask >> k & 1 and model.sphere_touches_box(centres[k], radii[k], tree.lo[node], tree.hi[node]):
                    hits |= 1 << k
            if hits == 0 or tree.leaf[node]:
                continue
            deepest = level
            for child in range(tree.first[node], tree.first[node] + tree.count[node]):
                following[(child, hits)] += count
                reads += count
        if not following:
            break
        paths = following
    return reads, deepest


def check_fan_update(first, second, written):
    """Walks of either tree stay within 2,048 reads, and those of the mix end only at the read bound."""
    mixed = list(first.tree.words)
    for node in written:
        mixed[node] = second.tree.words[node]
    radii = np.array(first.geometry.radius) + model.GUARD
    for index in range(len(first.edges)):
        centres = model.sphere_centres(first.geometry, first.edge(index).start_angles)
        for name, tree in ((first.name, first.tree), (second.name, second.tree)):
            reads, _ = walk_reads(tree, centres, radii)
            if reads > model.NODES:
                raise AssertionError(f"{name}: a walk for edge {index} reads {reads} nodes")
        # A walk without the read bound must take far longer than the bench allows.
        reads, deepest = walk_reads(model.Tree(mixed), centres, radii)
        if reads < 16 * model.NODES or deepest >= model.MAX_LEVEL:
            raise AssertionError(f"the mix reads {reads} nodes for edge {index}, down to level {deepest}")


class CaseFileTest(unittest.TestCase):
    def test_cases_match_model(self):
        with ProcessPoolExecutor(max_workers=4) as pool:
            done = dict(pool.map(check_case, CASE_NAMES))
        self.assertEqual(sorted(done), sorted(CASE_NAMES))

    def test_count_cases_walk_alike(self):
        for name, source in COUNT_CASES:
            check_count_case(model.Case(os.path.join(CASES_DIR, name)), model.Case(os.path.join(CASES_DIR, source)))
        case = model.Case(os.path.join(CASES_DIR, COUNT_CASES[0][0]))
        source = model.Case(os.path.join(CASES_DIR, COUNT_CASES[0][1]))
        _, _, first, count, _ = model.decode_node(case.tree.words[1])
        far = make_cases.FAR_POINT
        case.tree = model.Tree([model.encode_node(far, far, first, count, leaf=False) if n == 1 else word
                                for n, word in enumerate(case.tree.words)])
        with self.assertRaises(AssertionError):
            check_count_case(case, source)

    def test_count_case_exposes_tile_faults(self):
        case = model.Case(os.path.join(CASES_DIR, "random_b_count"))
        source = make_cases.case_random_b().arm
        pose = case.edge(0).start_angles
        radii = np.array(case.geometry.radius) + model.GUARD
        for fault in (make_cases.twist_zero_w_fault, make_cases.centre_bit_fault(13, 0, 1)):
            counts = list(case.tree.walk_counts(fault(source, pose), radii))
            self.assertNotEqual(counts, case.walk, fault.__name__)

    def test_near_box_needs_the_cross_term(self):
        case = model.Case(os.path.join(CASES_DIR, "random_b_count"))
        pose = case.edge(0).start_angles
        centre = model.sphere_centres(case.geometry, pose)[2]
        reach = case.geometry.radius[2] + model.GUARD
        lo, hi, _, _, _ = model.decode_node(case.tree.words[8])
        distance = centre[2] - hi[2]
        self.assertEqual(distance, reach + 1)
        self.assertTrue(lo[0] <= centre[0] <= hi[0] and lo[1] <= centre[1] <= hi[1])
        self.assertTrue((distance >> 8) * (distance & 0xFF) & (1 << 12))
        self.assertLessEqual(distance * distance - (1 << 21), reach * reach)

    def test_rounding_edge(self):
        case = model.Case(os.path.join(CASES_DIR, "thin_odd"))
        check_rounding_edge(case)
        case.edges = case.edges[:-1]
        with self.assertRaises(AssertionError):
            check_rounding_edge(case)

    def test_full_tree_walks_the_whole_tree(self):
        case = model.Case(os.path.join(CASES_DIR, "full_tree"))
        check_full_tree(case)
        case.tree.words[2046] = 0
        with self.assertRaises(AssertionError):
            check_full_tree(case)

    def test_cut_update_leaves_a_loop(self):
        first = model.Case(os.path.join(CASES_DIR, "cut_update_a"))
        second = model.Case(os.path.join(CASES_DIR, "cut_update_b"))
        self.assertEqual(first.edges, second.edges)
        self.assertEqual(first.vertices, second.vertices)
        mixed = list(first.tree.words)
        mixed[2] = second.tree.words[2]
        centres = model.sphere_centres(first.geometry, first.edge(0).start_angles)
        with self.assertRaises(ValueError):
            model.Tree(mixed).walk(centres, np.array(first.geometry.radius) + model.GUARD)

    def test_fan_update_ends_at_the_read_bound(self):
        first = model.Case(os.path.join(CASES_DIR, "fan_update_a"))
        second = model.Case(os.path.join(CASES_DIR, "fan_update_b"))
        self.assertEqual(first.edges, second.edges)
        self.assertEqual(first.vertices, second.vertices)
        group = make_cases.fan_group(2)
        check_fan_update(first, second, range(group, group + make_cases.FAN_WIDTH))
        with self.assertRaises(AssertionError):
            check_fan_update(first, second, [])

    def test_commit_race_mix_hits(self):
        first = model.Case(os.path.join(CASES_DIR, "commit_race_a"))
        second = model.Case(os.path.join(CASES_DIR, "commit_race_b"))
        self.assertEqual(first.edges, second.edges)
        self.assertEqual(first.tree.words, second.tree.words)
        self.assertEqual(second.geometry.reach, [0] * model.JOINTS)
        for flag, _ in (second.expected(k) for k in range(len(second.edges))):
            self.assertEqual(flag, 0)

        # every word of b sent up to the frame word of the last sphere
        last = model.CFG_SPHERE_BASE + 5 * (model.SPHERES - 1)
        for sent in range(1, last + 1, 3):
            geometry = model.Geometry(second.geometry.words[:sent] + first.geometry.words[sent:])
            radii = np.array(geometry.radius) + model.GUARD
            for index in range(len(first.edges)):
                edge = first.edge(index)
                pose = model.midpoint_pose(edge.start_angles, edge.deltas, 128, 1)
                self.assertTrue(first.tree.walk(model.sphere_centres(geometry, pose), radii)[0])

    def test_changed_expectation_is_caught(self):
        case = model.Case(os.path.join(CASES_DIR, "smoke"))
        case.expect[3] ^= 1 << 256
        self.assertEqual(case_mismatches(case), [3])

    def test_damaged_file_is_refused(self):
        folder = tempfile.mkdtemp()
        try:
            shutil.copytree(os.path.join(CASES_DIR, "smoke"), os.path.join(folder, "smoke"))
            path = os.path.join(folder, "smoke", "edges.hex")
            with open(path) as handle:
                lines = handle.read().splitlines()
            lines[2] = lines[2][:-1]
            with open(path, "w") as handle:
                handle.write("\n".join(lines) + "\n")
            with self.assertRaises(ValueError):
                model.Case(os.path.join(folder, "smoke"))
        finally:
            shutil.rmtree(folder)


if __name__ == "__main__":
    unittest.main()

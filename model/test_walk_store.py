"""Checks of the walk's store rule on the trees of the committed cases."""

import os
import unittest

import edgecheck_model as model
import walk_store

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
MOST_ITEMS = walk_store.STORE_ENTRIES - 1

# free tests that walk every inner node: (case, edge, depth)
WHOLE_WALKS = (("store_fill", 1, 0), ("full_tree", 1, 0), ("workload", 0, 2))


def walk_of(name, edge, depth, take_limit=walk_store.TAKE_LIMIT):
    case = model.Case(os.path.join(CASES_DIR, name))
    touched = walk_store.touched_by_free_test(case, edge, depth)
    return walk_store.StoreWalk(case.tree, touched.__contains__, take_limit).run()


def check_store(name, result):
    if result["most_items"] > MOST_ITEMS:
        raise AssertionError(f"{name}: the store holds {result['most_items']} items, more than {MOST_ITEMS}")


class StoreRuleTest(unittest.TestCase):
    def test_store_bound(self):
        for name, edge, depth in WHOLE_WALKS:
            check_store(name, walk_of(name, edge, depth))

    def test_store_fill_goes_depth_first(self):
        result = walk_of(*WHOLE_WALKS[0])
        self.assertGreater(result["most_items"], walk_store.TAKE_LIMIT)
        self.assertGreaterEqual(result["deepest_descent"], 3)

    def test_workload_stays_free(self):
        result = walk_of(*WHOLE_WALKS[2])
        self.assertEqual(result["stepwise_takes"], 0)
        self.assertLessEqual(result["most_items"], 27)

    def test_raised_take_limit_is_caught(self):
        raised = walk_store.STORE_ENTRIES - walk_store.MAX_CHILDREN + 1
        with self.assertRaises(AssertionError):
            check_store("store_fill", walk_of(*WHOLE_WALKS[0], take_limit=raised))


if __name__ == "__main__":
    unittest.main()

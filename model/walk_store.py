"""Cycle model of a tile's item store: free takes below the limit, depth first above it."""

import edgecheck_model as model

STORE_ENTRIES = 64
MAX_CHILDREN = 8
TAKE_LIMIT = STORE_ENTRIES - model.MAX_LEVEL - MAX_CHILDREN + 1
READ_LATENCY = 11
TAGS = 12


class StoreWalk:
    """One free walk, with a node touched when touched(node) is true.

    A read finishes READ_LATENCY cycles after its request, and a touched inner
    node then adds its children as one item. The result gives the cycles, the
    most items held, the items taken depth first, the depth-first steps (a
    touched child that became the current item in place of its parent) and the
    most such steps in a row.
    """

    def __init__(self, tree, touched, take_limit=TAKE_LIMIT, latency=READ_LATENCY, tags=TAGS):
        self.tree = tree
        self.touched = touched
        self.take_limit = take_limit
        self.latency = latency
        self.tags = tags

    def item_of(self, node, level):
        return [int(self.tree.first[node]), int(self.tree.count[node]), level + 1]

    def run(self, limit=200000):
        store = []
        current = [0, 1, 0]
        stepwise = False
        reads = {}
        most = taken_stepwise = steps = run = longest = 0

        for cycle in range(limit):
            # start-of-cycle state decides, as the registers do
            outstanding = len(reads)
            roomy = len(store) + outstanding < self.take_limit
            finished = reads.pop(cycle, None)
            push = None
            if finished is not None:
                node, level = finished
                if self.touched(node) and not self.tree.leaf[node]:
                    if level + 1 > model.MAX_LEVEL:
                        raise ValueError(f"item below level {model.MAX_LEVEL} from node {node}")
                    push = self.item_of(node, level)
            issue = (current is not None and outstanding < self.tags
                     and (not stepwise or outstanding == 0))
            last = issue and current[1] == 1
            pop = store and (current is None or last) and (roomy or (current is None and outstanding == 0))

            if issue:
                reads[cycle + self.latency] = (current[0], current[2])
            if push is not None and current is not None and stepwise:
                store.append(current)
                current = push
                steps += 1
                run += 1
                longest = max(longest, run)
                push = None
            elif issue:
                current = None if last else [current[0] + 1, current[1] - 1, current[2]]
            if pop:
                current = store.pop()
                stepwise = not roomy
                taken_stepwise += stepwise
                run = 0
            if push is not None:
                store.append(push)
            most = max(most, len(store))
            if current is None and not store and not reads:
                return {"cycles": cycle + 1, "most_items": most, "stepwise_takes": taken_stepwise,
                        "depth_first_steps": steps, "deepest_descent": longest}
        raise RuntimeError(f"walk still running after {limit} cycles")


def touched_by_free_test(case, edge_index, depth=0, start=0):
    """Nodes that some sphere touches in a free test of an edge."""
    edge = case.edge(edge_index)
    pose = model.midpoint_pose(edge.start_angles, edge.deltas, start, depth)
    centres = model.sphere_centres(case.geometry, pose)
    radii = [r + model.margin(edge.bound, depth) for r in case.geometry.radius]
    tree = case.tree
    touched = set()
    pending = [(0, list(range(model.SPHERES)))]
    while pending:
        node, mask = pending.pop()
        hits = [k for k in mask
                if model.sphere_touches_box(centres[k], radii[k], tree.lo[node], tree.hi[node])]
        if not hits:
            continue
        if tree.leaf[node]:
            raise ValueError(f"{case.name}: the test of edge {edge_index} touches leaf {node}")
        touched.add(node)
        pending += [(child, hits) for child in range(tree.first[node], tree.first[node] + tree.count[node])]
    return touched

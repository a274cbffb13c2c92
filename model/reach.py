# ==========================================================================
# reach.py: routing planes reached from every read output
# ==========================================================================

import sys
from collections import Counter, deque

from bitmap import SB_OUTPUTS, SB_SELECT_WIDTH
from fabric_model import SITES, SOUTH, node_fields, sb_source

NODES   = SITES * SB_OUTPUTS
PLANES  = 4
SELECTS = 1 << SB_SELECT_WIDTH
SHOWN   = 8

HEADING_NAMES = ("north", "east", "south", "west")


def plane(node):
    return node_fields(node)[3] % PLANES


def describe(node):
    x, y, heading, k = node_fields(node)
    return f"site ({x}, {y}) {HEADING_NAMES[heading]} output {k}"

# --------------------------------------------------------------------------
# Switch-box graph
# --------------------------------------------------------------------------


def switch_box_readers():
    """Outputs that read each output's track through some select."""
    readers = [set() for _ in range(NODES)]
    for node in range(NODES):
        x, y, heading, k = node_fields(node)
        for select in range(SELECTS):
            source = sb_source(x, y, heading, k, select)
            if source[0] == "sb":
                readers[source[1]].add(node)
    return [sorted(nodes) for nodes in readers]


def plane_distances(start, readers):
    """Fewest switch boxes passed from `start` to an output of each plane."""
    distance = {start: 0}
    nearest = {}
    queue = deque([start])
    while queue:
        node = queue.popleft()
        nearest.setdefault(plane(node), distance[node])
        for reader in readers[node]:
            if reader not in distance:
                distance[reader] = distance[node] + 1
                queue.append(reader)
    return nearest

# --------------------------------------------------------------------------
# Check
# --------------------------------------------------------------------------


def main():
    readers = switch_box_readers()
    read = [node for node in range(NODES) if readers[node]]
    unread = [node for node in range(NODES) if not readers[node]]
    south_edge = [node for node in unread
                  if node_fields(node)[2] == SOUTH and node_fields(node)[1] == 0]
    print(f"switch-box outputs: {NODES}, read by a switch box: {len(read)}")
    print(f"not read: {len(unread) - len(south_edge)} leave the array at its north, east and "
          f"west edges, {len(south_edge)} head south from row 0 to the output edge register")

    failing = []
    needed = {}
    for start in read:
        nearest = plane_distances(start, readers)
        if len(nearest) < PLANES:
            failing.append((start, sorted(nearest)))
        else:
            needed[start] = max(nearest.values())

    print(f"outputs that reach all {PLANES} planes: {len(needed)} of {len(read)}")
    if needed:
        print("switch boxes passed to reach the last plane, fewest routes, outputs by count: "
              + ", ".join(f"{count}: {number}" for count, number in sorted(Counter(needed.values()).items())))
        worst = max(needed, key=lambda node: (needed[node], -node))
        print(f"bound: {needed[worst]} switch boxes, the largest over the read outputs of the "
              f"fewest switch boxes passed to reach every plane (first at {describe(worst)})")

    if failing:
        print(f"FAIL: {len(failing)} read outputs reach fewer than {PLANES} planes, the first:")
        for node, planes in failing[:SHOWN]:
            label = "plane" if len(planes) == 1 else "planes"
            print(f"  {describe(node)}: {label} {', '.join(str(p) for p in planes)} only")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

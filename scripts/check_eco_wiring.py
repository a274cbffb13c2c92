#!/usr/bin/env python3
# ==========================================================================
# check_eco_wiring.py: wiring held outside the ECO's changed nets
# ==========================================================================

import sys

from eco_splice import parse_arguments, sections


def main():
    arguments = parse_arguments(__doc__, {"--released": "final DEF of the released layout",
                                          "--eco": "final DEF of the ECO"})

    try:
        changed = set(open(arguments.nets).read().split())
        _, released, _, _ = sections(arguments.released)
        _, eco, _, _ = sections(arguments.eco)
    except (OSError, StopIteration, ValueError, IndexError) as error:
        print(f"eco_wiring: cannot run: {error}")
        return 2

    if set(released) != set(eco):
        print(f"eco_wiring: FAIL: the two layouts have different nets")
        return 1
    held = [name for name in released if name not in changed]
    moved = [name for name in held if released[name] != eco[name]]
    clocks = [name for name in held if "clk" in name]
    lines = [f"nets_held {len(held)}",
             f"nets_held_moved {len(moved)}",
             f"clock_nets_held {len(clocks)}",
             f"nets_changed {len(changed)}",
             f"nets_changed_rerouted {sum(released[name] != eco[name] for name in changed)}"]
    open(arguments.out, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if moved:
        print(f"eco_wiring: FAIL: {len(moved)} nets outside the change were routed again, "
              f"such as {', '.join(moved[:5])}")
        return 1
    print("eco_wiring: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

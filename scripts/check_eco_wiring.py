#!/usr/bin/env python3
# ==========================================================================
# check_eco_wiring.py: wiring held outside the ECO's changed nets
# ==========================================================================

import sys

from eco_splice import parse_arguments, sections


def main():
    arguments = parse_arguments(__doc__, {"--released": "final DEF of the released layout",
                                          "--eco": "final DEF of the ECO"},
                                {"--removed": "names of the nets that the ECO removes, one a line"})

    try:
        changed = set(open(arguments.nets).read().split())
        removed = set(open(arguments.removed).read().split()) if arguments.removed else set()
        _, released, _, _ = sections(arguments.released)
        _, eco, _, _ = sections(arguments.eco)
    except (OSError, StopIteration, ValueError, IndexError) as error:
        print(f"eco_wiring: cannot run: {error}")
        return 2

    # Nets may only come with the change and go as listed.
    added = set(eco) - set(released)
    if added - changed or set(released) - set(eco) != removed:
        print(f"eco_wiring: FAIL: the two layouts have different nets")
        return 1
    held = [name for name in released if name not in changed and name not in removed]
    moved = [name for name in held if released[name] != eco[name]]
    clocks = [name for name in held if "clk" in name]
    lines = [f"nets_held {len(held)}",
             f"nets_held_moved {len(moved)}",
             f"clock_nets_held {len(clocks)}",
             f"nets_changed {len(changed)}",
             f"nets_added {len(added)}",
             f"nets_removed {len(removed)}",
             f"nets_changed_rerouted {sum(released.get(name) != eco[name] for name in changed)}"]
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

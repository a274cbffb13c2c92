#!/usr/bin/env python3
# ==========================================================================
# eco_splice.py: rerouted nets put back into a DEF
# ==========================================================================

import argparse
import sys


def net_name(entry):
    return entry.split()[1].replace("\\", "")


def sections(path):
    """The lines before NETS, the NETS entries by name, and the lines after."""
    lines = open(path).read().split("\n")
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    entries = {}
    order = []
    current = []
    for line in lines[start + 1:end]:
        current.append(line)
        if line.rstrip().endswith(";"):
            entry = "\n".join(current)
            name = net_name(entry)
            entries[name] = entry
            order.append(name)
            current = []
    if current:
        raise ValueError(f"{path}: unterminated net {current[0].strip()}")
    return lines[:start + 1], entries, order, lines[end:]


def via_section(lines):
    """The VIAS section's lines and the names that it defines."""
    if not any(line.startswith("VIAS ") for line in lines):
        return None, set()
    start = next(i for i, line in enumerate(lines) if line.startswith("VIAS "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END VIAS"))
    names = {line.split()[1] for line in lines[start + 1:end] if line.strip().startswith("- ")}
    return (start, end), names


def supply_pins_last(lines):
    """The PINS section with the supply pins moved to its end."""
    start = next(i for i, line in enumerate(lines) if line.startswith("PINS "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END PINS"))
    signal, supply, current = [], [], []
    for line in lines[start + 1:end]:
        current.append(line)
        if line.rstrip().endswith(";"):
            kind = supply if " + USE POWER" in current[0] or " + USE GROUND" in current[0] else signal
            kind += current
            current = []
    if current:
        raise ValueError(f"unterminated pin {current[0].strip()}")
    return lines[:start + 1] + signal + supply + lines[end:]


def parse_arguments(description, layouts, optional=None):
    """Two DEF files, given as {option: help}, the changed nets and an output."""
    parser = argparse.ArgumentParser(description=description)
    for option, text in layouts.items():
        parser.add_argument(option, required=True, help=text)
    for option, text in (optional or {}).items():
        parser.add_argument(option, help=text)
    parser.add_argument("--nets", required=True, help="names of the changed nets, one a line")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    arguments = parse_arguments(__doc__, {"--base": "DEF with every net but the changed ones routed",
                                          "--routed": "DEF in which the changed nets were routed"})

    try:
        names = open(arguments.nets).read().split()
        head, base, order, tail = sections(arguments.base)
        routed_head, routed, _, _ = sections(arguments.routed)

        # The router may define vias of its own, so the routed design's via
        # list, which holds every via of the base, replaces the base's.
        base_span, base_vias = via_section(head)
        routed_span, routed_vias = via_section(routed_head)
        if base_vias - routed_vias:
            raise ValueError(f"vias of {arguments.base} are missing from {arguments.routed}")
        if routed_vias - base_vias:
            via_lines = routed_head[routed_span[0]:routed_span[1] + 1]
            if base_span is None:
                raise ValueError(f"{arguments.base} has no VIAS section to extend")
            head = head[:base_span[0]] + via_lines + head[base_span[1] + 1:]
        for name in names:
            if name not in base or name not in routed:
                raise ValueError(f"net {name} is missing from one of the DEF files")
            if " ROUTED " not in routed[name] and "+ ROUTED" not in routed[name]:
                raise ValueError(f"net {name} has no wiring in {arguments.routed}")
            if " ROUTED " in base[name] or "+ ROUTED" in base[name]:
                raise ValueError(f"net {name} is still routed in {arguments.base}")
            base[name] = routed[name]
    except (OSError, StopIteration, ValueError, IndexError) as error:
        print(f"eco_splice: FAIL: {error}")
        return 1

    # The design read from this DEF creates its terminals in the order of
    # the PINS section, where the supplies come first, and the abstract
    # lists its pins in that order. The released design made them last, so
    # they go last here and the abstract stays the released one.
    try:
        head = supply_pins_last(head)
    except (StopIteration, ValueError) as error:
        print(f"eco_splice: FAIL: {error}")
        return 1

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(head + [base[name] for name in order] + tail))
    print(f"eco_splice: {len(names)} nets spliced into {len(order)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

# ==========================================================================
# cut_arcs.py: library cells without the loop-breaking arcs
# ==========================================================================

import argparse
import gzip
import re
import sys


def block_end(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    raise ValueError("unbalanced braces after offset %d" % start)


def cut_cell(text, cell, output, related):
    header = re.search(r"\n\s*cell\s*\(\s*\"?%s\"?\s*\)" % re.escape(cell), text)
    if not header:
        raise ValueError("cell %s is not in the library" % cell)
    body = text[header.start():block_end(text, header.start())]

    pin = re.search(r"\n\s*pin\s*\(\s*\"?%s\"?\s*\)" % re.escape(output), body)
    if not pin:
        raise ValueError("cell %s has no pin %s" % (cell, output))
    pin_end = block_end(body, pin.start())
    pin_body = body[pin.start():pin_end]

    # Timing groups of the output whose related pin is the cut input
    kept = []
    last = 0
    for group in re.finditer(r"\n\s*timing\s*\(\s*\)\s*\{", pin_body):
        group_end = block_end(pin_body, group.start())
        if re.search(r"related_pin\s*:\s*\"?%s\"?\s*;" % re.escape(related),
                     pin_body[group.start():group_end]):
            kept.append(pin_body[last:group.start()])
            last = group_end
    kept.append(pin_body[last:])
    if len(kept) == 1:
        raise ValueError("cell %s has no arc from %s to %s" % (cell, related, output))

    return body[:pin.start()] + "".join(kept) + body[pin_end:], len(kept) - 1


def main():
    parser = argparse.ArgumentParser(description="Copy a library without some timing arcs")
    parser.add_argument("--out", required=True)
    parser.add_argument("--arc", action="append", required=True,
                        help="CELL:INPUT:OUTPUT")
    parser.add_argument("libraries", nargs="+")
    arguments = parser.parse_args()

    arcs = [arc.split(":") for arc in arguments.arc]
    cells = {cell for cell, _, _ in arcs}

    # The first library that holds the cells gives the copy: its header, with
    # units and table templates, and the cut cells alone.
    for library in arguments.libraries:
        opener = gzip.open if library.endswith(".gz") else open
        with opener(library, "rt") as handle:
            text = handle.read()
        if not all(re.search(r"cell\s*\(\s*\"?%s\"?\s*\)" % re.escape(cell), text) for cell in cells):
            continue
        copies = {}
        for cell, related, output in arcs:
            copies[cell], cut = cut_cell(copies.get(cell, text), cell, output, related)
            print("%s: %d timing groups from %s to %s removed" % (cell, cut, related, output))
        first_cell = re.search(r"\n\s*cell\s*\(", text).start()
        with open(arguments.out, "w") as handle:
            handle.write(text[:first_cell] + "".join(copies.values()) + "\n}\n")
        return 0

    print("no library holds %s" % " ".join(sorted(cells)), file=sys.stderr)
    return 1


if __name__ == "__main__":
    sys.exit(main())

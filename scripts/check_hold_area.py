# ==========================================================================
# check_hold_area.py: hold buffers as a share of cell area
# ==========================================================================

import argparse
import re

import check_report
import layout_files

# Hold repair names each buffer or delay cell that it inserts hold<N>, and
# the DEF marks it SOURCE TIMING. The release 2.0 fabric's last repairs name
# theirs PORT_hold<N>. A cell whose instance name matches the pattern counts
# as a hold buffer, and must then be a buffer or delay cell.
HOLD_NAME = r"^(.*_)?hold[0-9]+$"
DELAY_MASTER = re.compile(r"^(BUF|HB)")


def level_figures(report, level, path, lef, pattern, limit):
    layout = layout_files.read_def(path, lef)
    cells = layout_files.cells_of(layout, lef)["cell"]
    if not cells:
        raise check_report.CannotRun(f"{path} holds no standard cell")

    area = sum(macro.area for _, macro in cells)
    hold = [(item, macro) for item, macro in cells if pattern.match(item.name)]
    for item, macro in hold:
        if not DELAY_MASTER.match(macro.name):
            raise check_report.CannotRun(f"{path}: {item.name} matches the hold pattern but is a {macro.name}")
    hold_area = sum(macro.area for _, macro in hold)
    share = 100.0 * hold_area / area

    report.figure(f"{level}_cells", len(cells))
    report.figure(f"{level}_cell_area_um2", f"{area:.1f}")
    report.figure(f"{level}_hold_buffers", len(hold))
    report.figure(f"{level}_hold_area_um2", f"{hold_area:.1f}")
    report.figure(f"{level}_hold_area_pct", f"{share:.2f}")
    report.require(share < limit, f"{level}: hold buffers are {share:.2f}% of the cell area, at least {limit}%")
    return len(hold), hold_area, area


def main():
    parser = argparse.ArgumentParser(description="Hold buffers as a share of the standard-cell area "
                                                 "(no fill, decap, taps or blocks) of each level's final DEF.")
    parser.add_argument("--def", dest="defs", action="append", required=True, metavar="LEVEL=DEF",
                        help="final DEF of a level, once for each level")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and block LEF files")
    parser.add_argument("--pattern", default=HOLD_NAME, help="instance names of hold buffers")
    parser.add_argument("--limit", type=float, default=8.0, help="largest share, in percent (exclusive)")
    parser.add_argument("--out", required=True, help="figures as key value lines")
    arguments = parser.parse_args()

    def body(report):
        lef = layout_files.read_lef(layout_files.lef_paths(arguments.lef))
        pattern = re.compile(arguments.pattern)
        report.figure("limit_pct", arguments.limit)
        for entry in arguments.defs:
            level, separator, path = entry.partition("=")
            if not separator:
                raise check_report.CannotRun(f"--def {entry} is not LEVEL=DEF")
            level_figures(report, level, path, lef, pattern, arguments.limit)

    check_report.run("hold-area", arguments.out, body)


if __name__ == "__main__":
    main()

# ==========================================================================
# check_slvt.py: share of SLVT cells at each level
# ==========================================================================

import argparse

import check_report
import layout_files


def main():
    parser = argparse.ArgumentParser(description="SLVT cells as a share of the standard cells (no fill, decap, "
                                                 "taps or blocks) of each level's final DEF.")
    parser.add_argument("--def", dest="defs", action="append", required=True, metavar="LEVEL=DEF",
                        help="final DEF of a level, once for each level")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and block LEF files")
    parser.add_argument("--suffix", default="_ASAP7_75t_SL", help="master name ending of SLVT cells")
    parser.add_argument("--limit", type=float, default=25.0, help="largest share, in percent")
    parser.add_argument("--out", required=True, help="figures as key value lines")
    arguments = parser.parse_args()

    def body(report):
        lef = layout_files.read_lef(layout_files.lef_paths(arguments.lef))
        report.figure("limit_pct", arguments.limit)
        for entry in arguments.defs:
            level, separator, path = entry.partition("=")
            if not separator:
                raise check_report.CannotRun(f"--def {entry} is not LEVEL=DEF")
            layout = layout_files.read_def(path, lef)
            cells = layout_files.cells_of(layout, lef)["cell"]
            if not cells:
                raise check_report.CannotRun(f"{path} holds no standard cell")

            slvt = sum(1 for _, macro in cells if macro.name.endswith(arguments.suffix))
            share = 100.0 * slvt / len(cells)
            report.figure(f"{level}_cells", len(cells))
            report.figure(f"{level}_slvt_cells", slvt)
            report.figure(f"{level}_slvt_pct", f"{share:.2f}")
            report.require(share <= arguments.limit,
                           f"{level}: {share:.2f}% of the cells are SLVT, over {arguments.limit}%")

    check_report.run("slvt", arguments.out, body)


if __name__ == "__main__":
    main()

# ==========================================================================
# check_clock.py: clock insertion and skew through both levels
# ==========================================================================

import argparse

import check_report
import flat_session


def main():
    parser = argparse.ArgumentParser(description="Clock insertion and skew at every register of both levels, "
                                                 "timed flat at the slow corner in the function mode.")
    flat_session.add_level_arguments(parser)
    parser.add_argument("--liberty", nargs="+", required=True, help="the slow corner's Liberty files")
    parser.add_argument("--block-spef", required=True, help="the block's slow-corner parasitics")
    parser.add_argument("--top-spef", required=True, help="the top's slow-corner parasitics")
    parser.add_argument("--sdc", required=True, help="the top's function-mode constraints")
    parser.add_argument("--limit", action="append", required=True, metavar="FIGURE=PS",
                        help="largest value of a figure, such as fabric_clk_insertion=600")
    arguments = parser.parse_args()

    def body(report):
        limits = {}
        for entry in arguments.limit:
            key, separator, value = entry.partition("=")
            if not separator:
                raise check_report.CannotRun(f"--limit {entry} is not FIGURE=PS")
            limits[key] = float(value)
        clocks = sorted({key.rsplit("_", 1)[0] for key in limits})

        session = flat_session.start(arguments, "flat_clock.tcl", "clock", arguments.liberty,
                                     arguments.block_spef, arguments.top_spef, arguments.sdc,
                                     arguments.threads, {"FLAT_CLOCKS": " ".join(clocks)})
        figures = flat_session.finish(session)

        for key, text in figures.items():
            report.figure(key, text)
        unannotated = flat_session.number(figures, "unannotated_drivers", "the clock session")
        report.require(unannotated == 0, f"{unannotated:.0f} drivers lack parasitics, so their nets are ideal")
        for key, limit in limits.items():
            value = flat_session.number(figures, f"{key}_ps", "the clock session")
            report.figure(f"{key}_limit_ps", f"{limit:g}")
            report.require(value <= limit, f"{key} is {value:.1f} ps, over {limit:g} ps")

    check_report.run("clock", arguments.out, body)


if __name__ == "__main__":
    main()

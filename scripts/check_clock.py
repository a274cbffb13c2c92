# ==========================================================================
# check_clock.py: clock insertion and skew through both levels
# ==========================================================================

import argparse
import concurrent.futures

import check_report
import flat_session


def main():
    parser = argparse.ArgumentParser(description="Clock insertion and skew at every register of both levels, "
                                                 "timed flat in the function mode at the slow and the fast "
                                                 "corner, and the settling time of scan_en at the slow one.")
    flat_session.add_level_arguments(parser)
    parser.add_argument("--liberty", nargs="+", required=True, help="the slow corner's Liberty files")
    parser.add_argument("--block-spef", required=True, help="the block's slow-corner parasitics")
    parser.add_argument("--top-spef", required=True, help="the top's slow-corner parasitics")
    parser.add_argument("--fast-liberty", nargs="+", required=True, help="the fast corner's Liberty files")
    parser.add_argument("--fast-block-spef", required=True, help="the block's fast-corner parasitics")
    parser.add_argument("--fast-top-spef", required=True, help="the top's fast-corner parasitics")
    parser.add_argument("--sdc", required=True, help="the top's function-mode constraints")
    parser.add_argument("--limit", action="append", required=True, metavar="FIGURE=PS",
                        help="largest value of a slow-corner figure, such as fabric_clk_insertion=600")
    arguments = parser.parse_args()

    def body(report):
        limits = {}
        for entry in arguments.limit:
            key, separator, value = entry.partition("=")
            if not separator:
                raise check_report.CannotRun(f"--limit {entry} is not FIGURE=PS")
            limits[key] = float(value)
        clocks = sorted({key.rsplit("_", 1)[0] for key in limits})

        # The slow session's figures keep their plain names, the fast ones
        # get the prefix fast_.
        sessions = {
            "": (arguments.liberty, arguments.block_spef, arguments.top_spef, "1"),
            "fast_": (arguments.fast_liberty, arguments.fast_block_spef, arguments.fast_top_spef, "0"),
        }
        threads = max(1, arguments.threads // len(sessions))

        def one(prefix):
            liberty, block_spef, top_spef, scan_en = sessions[prefix]
            session = flat_session.start(arguments, "flat_clock.tcl", f"{prefix}clock", liberty, block_spef,
                                         top_spef, arguments.sdc, threads,
                                         {"FLAT_CLOCKS": " ".join(clocks), "FLAT_SCAN_EN": scan_en})
            return flat_session.finish(session)

        with concurrent.futures.ThreadPoolExecutor(len(sessions)) as pool:
            results = dict(zip(sessions, pool.map(one, sessions)))

        for prefix, figures in results.items():
            where = f"the {prefix or 'slow_'}clock session"
            for key, text in figures.items():
                report.figure(f"{prefix}{key}", text)
            unannotated = flat_session.number(figures, "unannotated_drivers", where)
            report.require(unannotated == 0, f"{where}: {unannotated:.0f} drivers lack parasitics, "
                                             "so their nets are ideal")
            for clock in clocks:
                for key in ("insertion", "skew"):
                    flat_session.number(figures, f"{clock}_{key}_ps", where)

        slow = results[""]
        flat_session.number(slow, "scan_en_settle_ps", "the slow clock session")
        for key, limit in limits.items():
            value = flat_session.number(slow, f"{key}_ps", "the slow clock session")
            report.figure(f"{key}_limit_ps", f"{limit:g}")
            report.require(value <= limit, f"{key} is {value:.1f} ps, over {limit:g} ps")

    check_report.run("clock", arguments.out, body)


if __name__ == "__main__":
    main()

# ==========================================================================
# check_clock.py: clock insertion and skew through both levels
# ==========================================================================

import argparse
import concurrent.futures

import check_report
import flat_session

# Gray pointers into the two-flop synchronizers, in the fabric's flat names:
# direction, pointer register, its clock, first synchronizer stage, its clock
POINTERS = [
    ("input_write",  "u_input_fifo.u_write_pointer.gray",  "noc_clk",    "u_input_fifo.u_write_sync.stage1",  "fabric_clk"),
    ("input_read",   "u_input_fifo.u_read_pointer.gray",   "fabric_clk", "u_input_fifo.u_read_sync.stage1",   "noc_clk"),
    ("output_write", "u_output_fifo.u_write_pointer.gray", "fabric_clk", "u_output_fifo.u_write_sync.stage1", "noc_clk"),
    ("output_read",  "u_output_fifo.u_read_pointer.gray",  "noc_clk",    "u_output_fifo.u_read_sync.stage1",  "fabric_clk"),
]
FIFOS = ("input", "output")


def main():
    parser = argparse.ArgumentParser(description="Clock insertion and skew at every register of both levels, "
                                                 "timed flat in the function mode at the slow and the fast "
                                                 "corner, the FIFO pointers' skews and crossings at both, and "
                                                 "the settling time of scan_en at the slow one.")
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
    parser.add_argument("--pointer-skew-limit", type=float, metavar="PS",
                        help="largest sum of a FIFO's write and read pointer skews at either corner")
    parser.add_argument("--crossing-limit", type=float, metavar="PS",
                        help="largest delay from a pointer register's clock pin to its synchronizer at "
                             "either corner")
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
                                         {"FLAT_CLOCKS": " ".join(clocks), "FLAT_SCAN_EN": scan_en,
                                          "FLAT_POINTERS": " ".join(" ".join(row) for row in POINTERS)})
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

            # Pointer round trips
            for direction, *_ in POINTERS:
                crossing = flat_session.number(figures, f"pointer_{direction}_crossing_ps", where)
                if arguments.crossing_limit is not None:
                    report.require(crossing <= arguments.crossing_limit,
                                   f"{where}: the {direction.replace('_', ' ')} pointer takes {crossing:.1f} ps "
                                   f"to its synchronizer, over {arguments.crossing_limit:g} ps")
            for fifo in FIFOS:
                total = sum(flat_session.number(figures, f"pointer_{fifo}_{side}_skew_ps", where)
                            for side in ("write", "read"))
                report.figure(f"{prefix}pointer_{fifo}_round_trip_skew_ps", f"{total:.1f}")
                if arguments.pointer_skew_limit is not None:
                    report.require(total <= arguments.pointer_skew_limit,
                                   f"{where}: the {fifo} FIFO's pointer skews add up to {total:.1f} ps, "
                                   f"over {arguments.pointer_skew_limit:g} ps")

        slow = results[""]
        flat_session.number(slow, "scan_en_settle_ps", "the slow clock session")
        for key, limit in limits.items():
            value = flat_session.number(slow, f"{key}_ps", "the slow clock session")
            report.figure(f"{key}_limit_ps", f"{limit:g}")
            report.require(value <= limit, f"{key} is {value:.1f} ps, over {limit:g} ps")
        if arguments.pointer_skew_limit is not None:
            report.figure("pointer_skew_limit_ps", f"{arguments.pointer_skew_limit:g}")
        if arguments.crossing_limit is not None:
            report.figure("crossing_limit_ps", f"{arguments.crossing_limit:g}")

    check_report.run("clock", arguments.out, body)


if __name__ == "__main__":
    main()

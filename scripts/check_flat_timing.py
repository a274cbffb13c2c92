# ==========================================================================
# check_flat_timing.py: setup and hold of both levels timed flat
# ==========================================================================

import argparse
import concurrent.futures

import check_report
import flat_session

CHECKS = ("setup", "hold")


def main():
    parser = argparse.ArgumentParser(description="Setup, hold, length-four and length-one hops of both levels timed flat, "
                                                 "at both corners and in every mode.")
    flat_session.add_level_arguments(parser)
    parser.add_argument("--slow-liberty", nargs="+", required=True)
    parser.add_argument("--fast-liberty", nargs="+", required=True)
    parser.add_argument("--block-spef", action="append", required=True, metavar="CORNER=SPEF",
                        help="the block's parasitics of the slow and of the fast corner")
    parser.add_argument("--top-spef", action="append", required=True, metavar="CORNER=SPEF",
                        help="the top's parasitics of the slow and of the fast corner")
    parser.add_argument("--sdc", action="append", required=True, metavar="MODE=SDC",
                        help="the top's constraints of a mode; the mode func also gets the hops")
    parser.add_argument("--parallel", type=int, default=2, help="sessions at a time")
    arguments = parser.parse_args()

    def pairs(entries, option):
        found = {}
        for entry in entries:
            key, separator, path = entry.partition("=")
            if not separator:
                raise check_report.CannotRun(f"{option} {entry} is not NAME=PATH")
            found[key] = path
        return found

    def body(report):
        liberty = {"slow": arguments.slow_liberty, "fast": arguments.fast_liberty}
        block_spef = pairs(arguments.block_spef, "--block-spef")
        top_spef = pairs(arguments.top_spef, "--top-spef")
        modes = pairs(arguments.sdc, "--sdc")
        for corner in liberty:
            if corner not in block_spef or corner not in top_spef:
                raise check_report.CannotRun(f"no parasitics of the {corner} corner for both levels")
        if "func" not in modes:
            raise check_report.CannotRun("no constraints of the mode func")

        # Each session gets an even share of the threads.
        threads = max(1, arguments.threads // arguments.parallel)
        runs = [(corner, mode) for corner in liberty for mode in modes]

        def one(run):
            corner, mode = run
            session = flat_session.start(arguments, "flat_timing.tcl", f"{corner}_{mode}", liberty[corner],
                                         block_spef[corner], top_spef[corner], modes[mode], threads,
                                         {"FLAT_HOPS": "1" if mode == "func" else "0"})
            return flat_session.finish(session)

        with concurrent.futures.ThreadPoolExecutor(arguments.parallel) as pool:
            results = dict(zip(runs, pool.map(one, runs)))

        for (corner, mode), figures in results.items():
            where = f"the {corner} {mode} session"
            unannotated = flat_session.number(figures, "unannotated_drivers", where)
            report.figure(f"{corner}_{mode}_unannotated_drivers", f"{unannotated:.0f}")
            report.require(unannotated == 0, f"{where}: {unannotated:.0f} drivers lack parasitics")
            for check in CHECKS:
                for measure in ("wns", "tns"):
                    key = f"{check}_{measure}_ps"
                    value = figures.get(key)
                    report.figure(f"{corner}_{mode}_{key}", value)
                    if value == "none":
                        raise check_report.CannotRun(f"{where} timed no {check} path")
                wns = flat_session.number(figures, f"{check}_wns_ps", where)
                report.require(wns >= 0, f"{corner} corner, mode {mode}: {check} WNS {wns:.1f} ps")

        for corner in liberty:
            figures = results[corner, "func"]
            where = f"the {corner} func session"
            if figures.get("hop_slack_ps", "none") == "none":
                raise check_report.CannotRun(f"{where} found no length-four hop")
            slack = flat_session.number(figures, "hop_slack_ps", where)
            report.figure(f"{corner}_hop_lines", figures.get("hop_lines"))
            report.figure(f"{corner}_hop_slack_ps", f"{slack:.1f}")
            report.figure(f"{corner}_hop_start", figures.get("hop_start"))
            report.figure(f"{corner}_hop_end", figures.get("hop_end"))
            report.require(slack >= 0, f"{corner} corner: the worst length-four hop has {slack:.1f} ps of slack, "
                                       f"from {figures.get('hop_start')} to {figures.get('hop_end')}")

            if figures.get("hold_hop_slack_ps", "none") == "none":
                raise check_report.CannotRun(f"{where} found no length-one hop between neighbouring tiles")
            slack = flat_session.number(figures, "hold_hop_slack_ps", where)
            report.figure(f"{corner}_hold_hop_lines", figures.get("hold_hop_lines"))
            report.figure(f"{corner}_hold_hop_slack_ps", f"{slack:.1f}")
            report.figure(f"{corner}_hold_hop_start", figures.get("hold_hop_start"))
            report.figure(f"{corner}_hold_hop_end", figures.get("hold_hop_end"))
            report.require(slack >= 0, f"{corner} corner: the worst length-one hop has {slack:.1f} ps of hold slack, "
                                       f"from {figures.get('hold_hop_start')} to {figures.get('hold_hop_end')}")

    check_report.run("flat-timing", arguments.out, body)


if __name__ == "__main__":
    main()

# ==========================================================================
# check_flat_timing.py: setup and hold of both levels timed flat
# ==========================================================================

import argparse
import concurrent.futures
import pathlib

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
    parser.add_argument("--worst-endpoints", type=int, default=0, metavar="COUNT",
                        help="list this many worst setup endpoints of func at the slow corner and hold "
                             "endpoints at the fast one")
    parser.add_argument("--endpoint-table", metavar="TSV", help="where --worst-endpoints writes its list")
    arguments = parser.parse_args()
    if arguments.worst_endpoints < 0 or bool(arguments.worst_endpoints) != bool(arguments.endpoint_table):
        parser.error("--worst-endpoints takes a positive count and goes with --endpoint-table")

    def pairs(entries, option):
        found = {}
        for entry in entries:
            key, separator, path = entry.partition("=")
            if not separator:
                raise check_report.CannotRun(f"{option} {entry} is not NAME=PATH")
            found[key] = path
        return found

    def body(report):
        if arguments.endpoint_table:
            pathlib.Path(arguments.endpoint_table).unlink(missing_ok=True)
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

        # Endpoint lists: setup at the slow corner, hold at the fast one
        endpoint_sides = {("slow", "func"): ("max", "setup"), ("fast", "func"): ("min", "hold")}
        endpoint_files = {run: pathlib.Path(arguments.work) / f"{run[0]}_{run[1]}_endpoints.tsv"
                          for run in endpoint_sides}

        def one(run):
            corner, mode = run
            extra = {"FLAT_HOPS": "1" if mode == "func" else "0"}
            if arguments.worst_endpoints and run in endpoint_sides:
                endpoint_files[run].unlink(missing_ok=True)
                extra.update({"FLAT_ENDPOINT_FILE":  str(endpoint_files[run].resolve()),
                              "FLAT_ENDPOINT_SIDE":  endpoint_sides[run][0],
                              "FLAT_ENDPOINT_COUNT": str(arguments.worst_endpoints)})
            session = flat_session.start(arguments, "flat_timing.tcl", f"{corner}_{mode}", liberty[corner],
                                         block_spef[corner], top_spef[corner], modes[mode], threads, extra)
            return flat_session.finish(session)

        with concurrent.futures.ThreadPoolExecutor(arguments.parallel) as pool:
            results = dict(zip(runs, pool.map(one, runs)))

        if arguments.worst_endpoints:
            write_endpoint_table(report, endpoint_sides, endpoint_files)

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

    def write_endpoint_table(report, sides, files):
        header = "side\tslack_ps\tendpoint\tstartpoint\tend_clock\tstart_clock"
        lines = ["check\tcorner\tslack_ps\tendpoint\tstartpoint\tend_clock\tstart_clock"]
        for (corner, mode), (side, check) in sides.items():
            path = check_report.need_file(files[corner, mode], f"the {corner} {mode} endpoint list")
            rows = path.read_text().splitlines()
            if not rows or rows[0] != header:
                raise check_report.CannotRun(f"{path} does not start with the expected header")
            for row in rows[1:]:
                fields = row.split("\t")
                if len(fields) != 6 or fields[0] != side:
                    raise check_report.CannotRun(f"{path}: unreadable line {row!r}")
                lines.append("\t".join([check, corner, fields[1], *fields[2:]]))
            if len(rows) < 2:
                raise check_report.CannotRun(f"{path} lists no {check} endpoint")
            report.figure(f"{corner}_{mode}_{check}_endpoints_listed", len(rows) - 1)
        table = pathlib.Path(arguments.endpoint_table)
        table.parent.mkdir(parents=True, exist_ok=True)
        table.write_text("\n".join(lines) + "\n")

    check_report.run("flat-timing", arguments.out, body)


if __name__ == "__main__":
    main()

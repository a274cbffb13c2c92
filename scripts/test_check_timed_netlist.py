# ==========================================================================
# test_check_timed_netlist.py: crossing reference of the timed netlist check
# ==========================================================================

import pathlib
import sys
import tempfile
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import check_timed_netlist as timed
from check_final_netlist import Run
from check_report import CannotRun

CROSSINGS = """\
# delays max
clock fabric_clk 40000 400.0000
clock noc_clk 1500 120.6000
stage u_input_fifo.u_write_sync.stage1[2]$_DFF_P_ fabric_clk 410.0000 register u_input_fifo.u_write_pointer.gray[2]$_DFF_P_ noc_clk 230.0000 225.0000
stage u_reset_control.u_fabric_port_sync.stage1$_DFF_P_ fabric_clk 390.0000 port fabric_rst_n - 18.0000 20.0000
stage u_output_fifo.u_write_sync.stage1[0]$_DFF_P_ noc_clk 125.6000 register u_output_fifo.u_write_pointer.gray[0]$_DFF_P_ fabric_clk 500.0000 490.0000
"""


def crossing_file(folder, text=CROSSINGS):
    path = pathlib.Path(folder) / "slow_crossings.txt"
    path.write_text(text)
    return path


def logged(name, beats):
    run = Run(name, "workload", "random", 1)
    run.transcript = list(beats)
    run.figures = {"cycles": 10}
    return run


# ==========================================================================
# Crossing times
# ==========================================================================


class CrossingTimesTest(unittest.TestCase):

    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.crossings = timed.read_crossings(crossing_file(self.folder.name))

    def tearDown(self):
        self.folder.cleanup()

    def test_reads_clocks_and_stages(self):
        self.assertEqual(self.crossings["delays"], "max")
        self.assertEqual(self.crossings["clocks"]["noc_clk"], (1500, 120.6))
        self.assertEqual([stage["kind"] for stage in self.crossings["stages"]], ["register", "port", "register"])

    def test_shift_and_bit_times(self):
        shift, rows = timed.crossing_times(self.crossings, "fabric_tb.dut", "stage1")
        self.assertEqual(shift, -279)
        times = {(path, bit): (rise, fall) for path, bit, rise, fall, _ in rows}

        # noc_clk launch into fabric_clk, with the shift's 0.4 ps rounding
        rise, fall = times["fabric_tb.dut.u_input_fifo.u_write_sync", 2]
        self.assertAlmostEqual(rise, 230.0 - 120.6 - 0.4 - 10.0)
        self.assertAlmostEqual(fall, 225.0 - 120.6 - 0.4 - 10.0)

        # A reset port launches from the bench's noc_clk edge
        rise, fall = times["fabric_tb.dut.u_reset_control.u_fabric_port_sync", 0]
        self.assertAlmostEqual(rise, 18.0 - 120.6 - 0.4 + 10.0)
        self.assertLess(rise, 0.0)

        # fabric_clk launch into noc_clk
        rise, _ = times["fabric_tb.dut.u_output_fifo.u_write_sync", 0]
        self.assertAlmostEqual(rise, 500.0 - 400.0 - (125.6 - 120.6 - 0.4))

    def test_unknown_line_cannot_run(self):
        path = crossing_file(self.folder.name, CROSSINGS + "stage broken\n")
        with self.assertRaises(CannotRun):
            timed.read_crossings(path)

    def test_missing_clock_cannot_run(self):
        text = "".join(line + "\n" for line in CROSSINGS.splitlines() if "clock noc_clk" not in line)
        with self.assertRaises(CannotRun):
            timed.read_crossings(crossing_file(self.folder.name, text))

    def test_stage_without_rtl_path_cannot_run(self):
        self.crossings["stages"][0]["name"] = "u_tile_r0_c0/u_sync.stage1$_DFF_P_"
        with self.assertRaises(CannotRun):
            timed.crossing_times(self.crossings, "fabric_tb.dut", "stage1")

    def test_table_lines(self):
        _, rows = timed.crossing_times(self.crossings, "fabric_tb.dut", "stage1")
        table = pathlib.Path(self.folder.name) / "table.tsv"
        timed.write_table(table, rows)
        lines = table.read_text().splitlines()
        self.assertEqual(len(lines), 4)
        self.assertIn("fabric_tb.dut.u_input_fifo.u_write_sync 2 99.000 94.000", lines)


# ==========================================================================
# Bench phases, moved bit and margins
# ==========================================================================


class ReferenceTest(unittest.TestCase):

    def test_bench_phases(self):
        with tempfile.TemporaryDirectory() as folder:
            bench = pathlib.Path(folder) / "fabric_tb.sv"
            bench.write_text('      "config_readback":     begin phase_ps = 537; watchdog_us = 100; end\n'
                             '      "fabric_reset":        begin phase_ps =  63; watchdog_us = 200; end\n')
            self.assertEqual(timed.bench_phases([bench]), {"config_readback": 537, "fabric_reset": 63})
            bench.write_text('    phase_ps = 0;\n')
            with self.assertRaises(CannotRun):
                timed.bench_phases([bench])

    def test_moved_bit(self):
        rows = [("a", 0, 10.0, 12.0, "x"), ("a", 1, 20.0, 22.0, "y")]
        self.assertEqual(timed.moved(rows, ("a", 1), -25.0), [rows[0], ("a", 1, -5.0, -3.0, "y")])
        with self.assertRaises(CannotRun):
            timed.moved(rows, ("a", 2), 1.0)
        self.assertIsNotNone(timed.MOVE_BIT.match("fabric_tb.dut.u_input_fifo.u_write_sync[3]:-12.5"))
        self.assertIsNone(timed.MOVE_BIT.match("fabric_tb.dut.u_input_fifo.u_write_sync:5"))

    def test_margins_after_arming(self):
        with tempfile.TemporaryDirectory() as folder:
            path = pathlib.Path(folder) / "fabric_tb.dut.u_input_fifo.u_write_sync.tsv"
            path.write_text("fabric_tb.dut.u_input_fifo.u_write_sync 0 1.0 0.658 3.0 291.138\n"
                            "fabric_tb.dut.u_input_fifo.u_write_sync 1 54.0 1318.991 -1.0 0.000\n")
            margins = timed.read_margins(folder, 100.0)
            self.assertEqual(margins[0], (3.0, "fabric_tb.dut.u_input_fifo.u_write_sync", 0, -4.0, 291.138))
            self.assertEqual(margins[1], (54.0, "fabric_tb.dut.u_input_fifo.u_write_sync", 1, 55.0, 1318.991))
            self.assertEqual(len(margins), 2)
            path.write_text("short line\n")
            with self.assertRaises(CannotRun):
                timed.read_margins(folder, 0.0)


# ==========================================================================
# Comparison
# ==========================================================================


class MatchTest(unittest.TestCase):

    def test_same_and_differing_beats(self):
        beats = ["NETLIST status 00f0", "NETLIST row 0001", "NETLIST results 4"]
        run = logged("slow", beats)
        self.assertEqual(timed.matches(run, logged("rtl", beats), "the RTL's"), [])

        other = logged("slow_crossing", [beats[1], beats[0], beats[2]])
        problems = timed.matches(run, other, "the crossing reference's")
        self.assertEqual(problems, ["beat 0 of 3 logged differs from the crossing reference's 3"])
        self.assertEqual(run.problems, [])

    def test_failed_run_is_not_compared(self):
        run = logged("slow", ["NETLIST results 0"])
        run.problems.append("BENCH FAIL")
        self.assertIsNone(timed.matches(run, logged("rtl", ["NETLIST results 0"]), "the RTL's"))


if __name__ == "__main__":
    unittest.main()

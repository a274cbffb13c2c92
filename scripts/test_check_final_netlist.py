# ==========================================================================
# test_check_final_netlist.py: reading a bench run's log
# ==========================================================================

import pathlib
import sys
import tempfile
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import check_final_netlist as final
import check_timed_netlist as timed
from check_final_netlist import Run

CUT_WRITE = ("write after the cut data packet answered in {cycles} noc_clk cycles: op 1 code 0 frame 0 "
             "tag 6c51 valid 01 running 0 dropped {dropped} crc 00000000 discarded 0")


def fabric_reset_log(cut_write):
    lines = ["test fabric_reset, fabric_clk 0.908 ns, noc_clk 0.800 ns from 0.063 ns, seed 16",
             "NETLIST armed 34.863",
             "NETLIST in 0 7d6947973dde72db2999ba10a3918fd0",
             *([cut_write] if cut_write is not None else []),
             "75 packets, 72 status beats, 204 readback rows, 5 aborted beats, 124 data beats, 98 results",
             "FIGURE cycles 4216",
             "BENCH PASS",
             "NETLIST results 98"]
    return "\n".join(lines) + "\n"


class FabricResetLogTest(unittest.TestCase):

    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()

    def tearDown(self):
        self.folder.cleanup()

    def read(self, cut_write, name="netlist"):
        folder = pathlib.Path(self.folder.name) / name
        folder.mkdir()
        (folder / "stdout.log").write_text(fabric_reset_log(cut_write))
        (folder / "stderr.log").write_text("simulator: note: a random start is a trial\n")
        run = Run(name, "fabric_reset", "random", 1)
        final.read_log(run, folder)
        return run

    def test_reads_the_write_after_the_cut_packet(self):
        run = self.read(CUT_WRITE.format(cycles=54, dropped=0))
        self.assertEqual(run.problems, [])
        self.assertEqual(run.figures["cut_write_cycles"], 54)
        self.assertIn("write after the cut data packet answered: op 1 code 0 frame 0 tag 6c51 valid 01 "
                      "running 0 dropped 0 crc 00000000 discarded 0", run.lines)

    def test_fails_without_the_line(self):
        run = self.read(None)
        self.assertIn("no line of the write after the cut data packet", run.problems)

    def test_fails_on_a_line_cut_short(self):
        run = self.read(CUT_WRITE.format(cycles=54, dropped=0).rsplit(" discarded", 1)[0])
        self.assertTrue(any("log lines not understood" in problem for problem in run.problems), run.problems)

    def test_other_fields_than_the_rtl_fail(self):
        rtl = self.read(CUT_WRITE.format(cycles=54, dropped=0), "rtl")
        run = self.read(CUT_WRITE.format(cycles=54, dropped=1))
        final.compare_with_rtl(run, rtl)
        self.assertTrue(any("summary lines differ" in problem for problem in run.problems), run.problems)

    def test_cycles_count_in_the_final_netlist_check_only(self):
        rtl = self.read(CUT_WRITE.format(cycles=54, dropped=0), "rtl")
        run = self.read(CUT_WRITE.format(cycles=55, dropped=0))
        timed_run = self.read(CUT_WRITE.format(cycles=55, dropped=0), "timed")
        final.compare_with_rtl(run, rtl)
        final.compare_with_rtl(timed_run, rtl, timed.TIMING_FIGURES)
        self.assertTrue(any("cut_write_cycles" in problem for problem in run.problems), run.problems)
        self.assertEqual(timed_run.problems, [])


if __name__ == "__main__":
    unittest.main()

"""Unit tests of the memory test cases of the top's own testbench and their generator."""

import filecmp
import json
import os
import sys
import tempfile
import unittest
from types import SimpleNamespace

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_locked_mbist_cases as generator  # noqa: E402
from gen_locked_mbist_cases import (  # noqa: E402
    FAULTS, MBIST_STATUS, BistModel, case_mbist_faults, next_handshake, plusargs)
from gen_cases import OP_READ  # noqa: E402
from trg_mbist import EVEN_CHECKERBOARD, ODD_CHECKERBOARD  # noqa: E402
from trg_model import record_address  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def burst_end(index):
    return SimpleNamespace(start_index=index, start_fraction=5, peak=300, width=12, qualified=1)


class Plusargs(unittest.TestCase):
    def test_runs_in_the_design_description(self):
        with open(os.path.join(ROOT, "designs", "albertite_trg.json")) as handle:
            runs = json.load(handle)["bench"]["plusargs"]
        # The top's runs name the revision of the cases that they read
        runs = [" ".join(word for word in run.split() if not word.startswith("+revision=")) for run in runs]
        for name in FAULTS:
            self.assertIn(plusargs(name), runs)

    def test_model_form(self):
        self.assertEqual(plusargs("mbist_coupling"), "+case=mbist_coupling +mbist_fault1=cfw +mbist_addr1=117 "
                         "+mbist_bit1=22 +mbist_edge1=rise +mbist_effect1=1")
        self.assertIn("+mbist_fault3=adf +mbist_addr3=63 +mbist_word3=190", plusargs("mbist_faults"))
        self.assertIn("+mbist_bit1=30 +mbist_width1=4", plusargs("mbist_faults"))


class Timing(unittest.TestCase):
    def test_back_to_back(self):
        self.assertEqual(next_handshake((0, 0), 0), (8, 8))

    def test_pairs_between(self):
        # Odd runs end on an edge between two axi_clk edges, even runs on one
        self.assertEqual(next_handshake((0, 0), 1), (6, 10))
        self.assertEqual(next_handshake((0, 0), 2), (8, 12))
        self.assertEqual(next_handshake((10, 12), 1500), (1516, 1522))

    def test_done_read(self):
        # Without pairs, the first status read with DONE is registered at W+5130
        case = case_mbist_faults()
        reads = [(case.handshakes.get(index), op[4]) for index, op in enumerate(case.ops)
                 if op[0] == OP_READ and op[3] == MBIST_STATUS]
        self.assertEqual([handshake for handshake, data in reads if data == 0xF2][::2], [(5128, 5128)] * 2)
        self.assertEqual({data for handshake, data in reads if handshake and handshake[0] < 5128}, {0x1})
        self.assertEqual(len(case.tests), 2)
        self.assertEqual([test.results[2].element for test in case.tests], [3, 1])


class Rings(unittest.TestCase):
    def test_records_dropped_while_busy(self):
        model = BistModel({})
        model.write_record(0, burst_end(40))
        self.assertEqual(model.rec_ptr[0], 1)
        model.start_test()
        self.assertEqual(model.rec_ptr, [0] * 4)
        model.write_record(0, burst_end(41))
        self.assertEqual((model.rec_ptr[0], len(model.records)), (0, 1))
        model.busy = False
        model.write_record(0, burst_end(42))
        self.assertEqual(model.rec_ptr[0], 1)
        self.assertEqual(model.arrays[0].read(0) & 0xFFFFFFFF, 42)
        self.assertEqual(model.arrays[0].read(1), ODD_CHECKERBOARD)

    def test_window_after_test(self):
        model = BistModel({})
        model.start_test()
        self.assertEqual(model.window_read(record_address(2, 4)), EVEN_CHECKERBOARD & 0xFFFFFFFF)
        self.assertEqual(model.window_read(record_address(2, 5)), ODD_CHECKERBOARD & 0xFFFFFFFF)
        self.assertEqual(model.window_read(record_address(0, 0) + 4), ODD_CHECKERBOARD >> 32)


class Files(unittest.TestCase):
    def test_fault_case_current(self):
        case = case_mbist_faults()
        committed = os.path.join(ROOT, "tests", "cases", "mbist_faults")
        saved = generator.CASES
        with tempfile.TemporaryDirectory() as folder:
            try:
                generator.CASES = folder
                case.write_files()
            finally:
                generator.CASES = saved
            names = sorted(os.listdir(os.path.join(folder, "mbist_faults")))
            self.assertEqual(names, sorted(os.listdir(committed)))
            _, mismatch, errors = filecmp.cmpfiles(os.path.join(folder, "mbist_faults"), committed, names,
                                                   shallow=False)
            self.assertEqual((mismatch, errors), ([], []))


if __name__ == "__main__":
    unittest.main()

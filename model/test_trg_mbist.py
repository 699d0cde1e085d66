"""Unit tests of the memory test model against the specification's algorithm and numbers."""

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from trg_mbist import (  # noqa: E402
    BITS, BUSY_EDGE, CHECKERBOARD, DONE_EDGE, EVEN_CHECKERBOARD, LAST_RESULT_EDGE,
    ODD_CHECKERBOARD, OPERATIONS, SOLID, SRAMS, WORD_MASK, WORDS, Array, Fault, Result,
    background_word, busy_at, compare_edge, operations_done, record_kept, record_read_served,
    result_edge, run_test, sampled_edge, start_taken, wrapper_edge)

ONES = [WORD_MASK] * WORDS


def arrays(fault=None, sram=0, initial=None):
    return [Array(fault if c == sram else None, initial) for c in range(SRAMS)]


def first_failure(fault, initial=None):
    """Background, element, address and bits of the first failure, or None."""
    result = run_test(arrays(fault, initial=initial)).results[0]
    return (result.background, result.element, result.address, result.bits) if result.fail else None


class Sequence(unittest.TestCase):
    def test_operation_count(self):
        self.assertEqual(len(OPERATIONS), 5120)
        self.assertEqual(sum(1 for op in OPERATIONS if op.background == SOLID), 2560)
        self.assertEqual([op.index for op in OPERATIONS[:3]], [0, 1, 2])

    def test_cycles_per_element(self):
        for background in (SOLID, CHECKERBOARD):
            counts = [sum(1 for op in OPERATIONS if op.background == background and op.element == e)
                      for e in range(6)]
            self.assertEqual(counts, [256, 512, 512, 512, 512, 256])

    def test_order_and_values(self):
        first = OPERATIONS[0]
        self.assertEqual((first.element, first.address, first.write, first.word), (0, 0, True, 0))
        element_1 = [op for op in OPERATIONS if op.background == SOLID and op.element == 1][:2]
        self.assertEqual([(op.address, op.write, op.one) for op in element_1],
                         [(0, False, False), (0, True, True)])
        element_3 = [op for op in OPERATIONS if op.background == SOLID and op.element == 3]
        self.assertEqual((element_3[0].address, element_3[-1].address), (255, 0))
        self.assertEqual((OPERATIONS[2559].element, OPERATIONS[2559].address, OPERATIONS[2559].write),
                         (5, 255, False))
        last = OPERATIONS[-1]
        self.assertEqual((last.background, last.element, last.address, last.write),
                         (CHECKERBOARD, 5, 255, False))

    def test_checkerboard(self):
        self.assertEqual(background_word(CHECKERBOARD, 0), EVEN_CHECKERBOARD)
        self.assertEqual(background_word(CHECKERBOARD, 7), ODD_CHECKERBOARD)
        for address in (0, 1, 2, 255):
            word = background_word(CHECKERBOARD, address)
            for bit in range(BITS):
                self.assertEqual(word >> bit & 1, (address ^ bit) & 1)
        self.assertEqual(background_word(SOLID, 9), 0)


class Pipeline(unittest.TestCase):
    def test_stages(self):
        self.assertEqual((wrapper_edge(0), sampled_edge(0), compare_edge(0), result_edge(0)), (3, 4, 6, 7))
        self.assertEqual(sampled_edge(5119), 5123)
        self.assertEqual(LAST_RESULT_EDGE, 5126)
        self.assertEqual(DONE_EDGE, LAST_RESULT_EDGE + 1)
        self.assertEqual(DONE_EDGE - BUSY_EDGE, 5125)

    def test_register_reads(self):
        # Reads are registered at even offsets; the earliest after the start's response is W+8
        self.assertTrue(busy_at(4) and busy_at(5126))
        self.assertFalse(busy_at(5128) or busy_at(2))
        test = run_test(arrays(Fault("upset", 255, 7, count=10)))
        self.assertEqual([test.status_at(offset) for offset in (5124, 5126, 5128)], [0x1, 0x1, 0x12])
        self.assertEqual([test.result_at(0, offset) for offset in (5126, 5128)], [0, 0x80000000 | 1 << 19 | 5 << 16 | 1 << 8 | 255])

    def test_record_read_window(self):
        self.assertEqual([record_read_served(h) for h in range(5122, 5134, 2)],
                         [False, False, True, True, True, True])
        self.assertFalse(record_read_served(6))

    def test_second_start_window(self):
        self.assertEqual([start_taken(h) for h in range(5122, 5130, 2)], [False, False, False, True])

    def test_record_window(self):
        kept = [p for p in range(0, 5132) if record_kept(p)]
        self.assertEqual(kept[:3], [0, 1, 2])
        self.assertEqual(kept[3], 5128)

    def test_interrupted(self):
        # In reset from W+460: the SRAMs sampled operations 0 to 455, and 456 is in flight
        self.assertEqual(operations_done(460), 456)
        self.assertEqual([operations_done(edge) for edge in (0, 3, 4, 5)], [0, 0, 0, 1])
        self.assertEqual(operations_done(5126), 5120)
        memories = arrays(initial=[0x1234] * WORDS)
        test = run_test(memories, reset_edge=460)
        self.assertFalse(test.done)
        self.assertEqual((test.operations, test.in_flight, test.status()), (456, 456, 0))
        contents = memories[0].contents()
        self.assertEqual(contents[:100], [WORD_MASK] * 100)
        self.assertEqual(contents[100:], [0] * 156)
        self.assertEqual(run_test(arrays(), reset_edge=5126).in_flight, -1)
        self.assertEqual(run_test(arrays(), reset_edge=3).in_flight, -1)


class FaultFree(unittest.TestCase):
    def test_passes_from_any_start(self):
        for initial in ([0] * WORDS, ONES, [random.Random(5).getrandbits(64) for _ in range(WORDS)]):
            test = run_test(arrays(initial=initial))
            self.assertTrue(test.done)
            self.assertEqual((test.operations, test.cycles, test.status()), (5120, 5127, 0x2))
            self.assertEqual([r.register() for r in test.results], [0] * SRAMS)

    def test_contents_after(self):
        memories = arrays()
        run_test(memories)
        for memory in memories:
            for address, word in enumerate(memory.contents()):
                self.assertEqual(word, ODD_CHECKERBOARD if address & 1 else EVEN_CHECKERBOARD)
                self.assertEqual(word & 0xFFFFFFFF, word >> 32)


class ReviewTable(unittest.TestCase):
    """The fault table of the design review: fault at address 5 bit 3 unless stated."""

    def test_stuck_at(self):
        self.assertEqual(first_failure(Fault("sa1", 5, 3)), (SOLID, 1, 5, 1))
        self.assertEqual(first_failure(Fault("sa0", 5, 3)), (SOLID, 2, 5, 1))

    def test_transition(self):
        self.assertEqual(first_failure(Fault("tf_rise", 5, 3)), (SOLID, 2, 5, 1))
        self.assertEqual(first_failure(Fault("tf_rise", 5, 3), ONES), (SOLID, 2, 5, 1))

    def test_cannot_fall_depends_on_the_start(self):
        # A cell that starts at 1 never takes element 0's write
        self.assertEqual(first_failure(Fault("tf_fall", 5, 3)), (SOLID, 3, 5, 1))
        self.assertEqual(first_failure(Fault("tf_fall", 5, 3), ONES), (SOLID, 1, 5, 1))

    def test_two_addresses_as_one(self):
        self.assertEqual(first_failure(Fault("adf", 9, word=4)), (SOLID, 1, 9, 64))
        self.assertEqual(first_failure(Fault("adf", 4, word=9)), (SOLID, 1, 9, 64))

    def test_coupling_between_words(self):
        elements = {(edge, effect): first_failure(Fault("cf", 10, 3, edge=edge, effect=effect))
                    for edge in ("rise", "fall") for effect in ("0", "1", "invert")}
        self.assertEqual(elements[("fall", "1")], (SOLID, 5, 11, 1))
        self.assertEqual(elements[("rise", "0")], (SOLID, 4, 11, 1))
        self.assertEqual({found[1] for found in elements.values()}, {1, 2, 4, 5})
        self.assertTrue(all(found[0] == SOLID and found[2:] == (11, 1) for found in elements.values()))

    def test_coupling_within_a_word(self):
        # Forced to the value that a solid write gives the victim: only the checkerboard sees it
        found = {(edge, effect): first_failure(Fault("cfw", 5, 3, edge=edge, effect=effect))
                 for edge in ("rise", "fall") for effect in ("0", "1")}
        self.assertEqual(found[("rise", "1")], (CHECKERBOARD, 2, 5, 1))
        self.assertEqual(found[("fall", "0")], (CHECKERBOARD, 3, 5, 1))
        self.assertEqual(found[("rise", "0")][0], SOLID)
        self.assertEqual(found[("fall", "1")][0], SOLID)
        self.assertEqual(first_failure(Fault("cfw", 9, 20, edge="rise", effect="1")), (CHECKERBOARD, 1, 9, 1))


class FaultDefinitions(unittest.TestCase):
    def test_stuck_cells_after_the_test(self):
        memories = arrays(Fault("sa1", 4, 0))
        run_test(memories)
        self.assertEqual(memories[0].contents()[4], EVEN_CHECKERBOARD | 1)
        self.assertEqual(memories[1].contents()[4], EVEN_CHECKERBOARD)

    def test_several_stuck_cells(self):
        self.assertEqual(first_failure(Fault("sa1", 5, 3, width=37)), (SOLID, 1, 5, 37))
        self.assertEqual(first_failure(Fault("sa0", 200, 0, width=64)), (SOLID, 2, 200, 64))
        self.assertEqual(Fault("sa1", 5, 20, width=26).cells, ((1 << 26) - 1) << 20)

    def test_address_fault_contents(self):
        memories = arrays(Fault("adf", 200, word=77))
        run_test(memories)
        contents = memories[0].contents()
        self.assertEqual(contents[200], contents[77])
        self.assertEqual(contents[77], ODD_CHECKERBOARD)

    def test_coupling_acts_after_the_write(self):
        memory = Array(Fault("cfw", 0, 0, edge="rise", effect="0"))
        memory.write(0, 0b11)
        self.assertEqual(memory.read(0), 0b01)
        memory = Array(Fault("cf", 0, 0, edge="rise", effect="invert"))
        memory.write(0, 1)
        self.assertEqual(memory.read(1), 1)
        memory.write(0, 1)
        self.assertEqual(memory.read(1), 1)

    def test_transition_directions(self):
        memory = Array(Fault("tf_fall", 3, 2), ONES)
        memory.write(3, 0)
        self.assertEqual(memory.read(3), 0b100)
        memory = Array(Fault("tf_rise", 3, 2))
        memory.write(3, WORD_MASK)
        self.assertEqual(memory.read(3), WORD_MASK ^ 0b100)

    def test_upset_once(self):
        memory = Array(Fault("upset", 7, 1, count=2))
        memory.write(7, 0)
        self.assertEqual(memory.read(7), 0)
        memory.write(7, 0)
        self.assertEqual(memory.read(7), 0b10)
        memory.write(7, 0)
        self.assertEqual(memory.read(7), 0)

    def test_last_reads(self):
        # Solid element 5 reads address 255 at operation 2559, the checkerboard's at 5119
        memories = arrays(Fault("cf", 254, 0, edge="fall", effect="1"))
        result = run_test(memories).results[0]
        self.assertEqual((result.operation, result.edge, result.element, result.address), (2559, 2566, 5, 255))
        memories = arrays(Fault("upset", 255, 7, count=10))
        result = run_test(memories).results[0]
        self.assertEqual((result.operation, result.edge, result.background), (5119, 5126, CHECKERBOARD))
        self.assertFalse(run_test(memories).results[0].fail)

    def test_only_its_sram_fails(self):
        for sram in range(SRAMS):
            test = run_test(arrays(Fault("sa0", 10, 10), sram))
            self.assertEqual([r.fail for r in test.results], [c == sram for c in range(SRAMS)])
            self.assertEqual(test.status(), 0x2 | 1 << (4 + sram))

    def test_faults_outside_the_array(self):
        for arguments in (("cf", 255, 0), ("cfw", 0, 63), ("adf", 5, 0, 1, 5), ("sa1", 0, 40, 25), ("tf_rise", 0, 0, 2)):
            with self.assertRaises(ValueError):
                Fault(*arguments)
        with self.assertRaises(ValueError):
            Fault("upset", 0, 0, count=0)


class BenchCases(unittest.TestCase):
    def test_fault_cases_as_generated(self):
        # The cases with traffic take some ten seconds of the step model each and are left to
        # their generator
        import gen_mbist_cases
        for name in gen_mbist_cases.CASES:
            if name in gen_mbist_cases.TRAFFIC_CASES:
                continue
            for file_name, content in gen_mbist_cases.case_files(name)[0].items():
                with open(os.path.join(gen_mbist_cases.OUT, name, file_name)) as handle:
                    self.assertEqual(handle.read(), content, f"{name}/{file_name}: run model/gen_mbist_cases.py")


class Registers(unittest.TestCase):
    def test_result_word(self):
        result = Result(True, 0xA5, 64, 3, 1)
        self.assertEqual(result.register(), 0x80000000 | 1 << 19 | 3 << 16 | 64 << 8 | 0xA5)
        self.assertEqual(Result().register(), 0)


if __name__ == "__main__":
    unittest.main()

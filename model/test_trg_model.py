"""Unit tests of the reference model against the specification's examples."""

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from trg_model import (  # noqa: E402
    COEF_BASE, COMMIT, ID, OKAY, RELEASE, STATUS, TRK_CTRL, TRK_FRAC, TRK_INIT, TRK_TIMEOUT,
    ModelError, Output, TrgModel, channel_address, crossing_index,
    first_pair_edge, follower_step, hysteresis, thresholds)


def level_pair(levels):
    return [(v, v) for v in levels]


def run_levels(model, channel_levels, length):
    """Feeds pairs whose two samples both sit at the channel's level of each step."""
    for p in range(length):
        levels = [channel_levels[c][p] if p < len(channel_levels[c]) else 0 for c in range(4)]
        model.advance(level_pair(levels))


def zero_coefficient_model(release, floor_init, peak_init, frac_high, frac_low, revision=0):
    model = TrgModel(revision=revision)
    for j in range(model.ncoef):
        model.write(COEF_BASE + 4 * j, 0)
    model.write(COMMIT, 1)
    for c in range(4):
        model.write(channel_address(c, RELEASE), release)
        model.write(channel_address(c, TRK_INIT), peak_init << 16 | floor_init)
        model.write(channel_address(c, TRK_FRAC), frac_low << 8 | frac_high)
    return model


class WorkedExample(unittest.TestCase):
    def test_end_crossing(self):
        prev = Output(step=100, y=330, burst=1, above_high=-70, above_low=30)
        out = hysteresis(prev, 290, 400, 300, 101)
        self.assertEqual(out.end, 1)
        self.assertEqual(out.quotient, 96)
        self.assertEqual(crossing_index(out.step, out.quotient), 201)
        self.assertEqual(out.quotient % 64, 32)

    def test_trigger_through_the_block(self):
        # Envelope |x| with zero coefficients; y steps 400, 330, 290 across low = 300
        model = zero_coefficient_model(2, 300, 556, 100, 0)
        model.arm()
        levels = [0] * 80 + [500] * 19 + [400, 330, 290]
        run_levels(model, [levels, [], [], []], 160)
        self.assertEqual(len(model.triggers), 1)
        trigger = model.triggers[0]
        self.assertEqual((trigger["index"], trigger["fraction"], trigger["mask"]), (201, 32, 1))
        self.assertEqual(trigger["end_step"], 101)
        record = model.sram[0][0]
        self.assertEqual(record >> 63, 1)
        self.assertEqual(record >> 50 & 8191, 21)
        self.assertEqual(record >> 38 & 4095, 500)


class Follower(unittest.TestCase):
    def decay_steps(self, shift, start, low):
        state = follower_step(0, start, shift)
        for step in range(1, 20000):
            state = follower_step(state, 0, shift)
            if state >> 9 < low:
                return step
        return None

    def test_decay_below_low_at_shift_2(self):
        self.assertIsNotNone(self.decay_steps(2, 400, 100))

    def test_decay_below_low_at_shift_9(self):
        steps = self.decay_steps(9, 400, 100)
        self.assertIsNotNone(steps)
        self.assertLess(steps, 1000)

    def test_steady_envelope_is_followed(self):
        state = follower_step(106 * 512, 100, 2)
        self.assertEqual(state >> 9, 100)

    def test_burst_ends_at_shift_9(self):
        model = zero_coefficient_model(9, 100, 400, 128, 0)
        model.arm()
        levels = [0] * 40 + [400] * 30
        run_levels(model, [levels] * 4, 1000)
        self.assertEqual(len(model.triggers), 1)
        self.assertEqual(len(model.sram[0]), 1)


class CoreReset(unittest.TestCase):
    def test_active_set_clears(self):
        # A square wave of period 4 gives Q = 0 only with a zero active set, so y = |x|
        model = TrgModel()
        for j in range(model.ncoef):
            model.write(COEF_BASE + 4 * j, 1000 if j % 2 == 0 else -1000)
        model.write(COMMIT, 1)
        model.enter_core_reset()
        model.leave_core_reset()
        for c in range(4):
            model.write(channel_address(c, RELEASE), 2)
        for p in range(60):
            level = 300 if p % 2 == 0 else -300
            model.advance([(level, level)] * 4)
        self.assertEqual(model.channels[0].out.y, 300)


class Tracker(unittest.TestCase):
    def starts(self, timeout):
        # Timeout off until the large burst has started, so the peak average stays near 1000
        model = zero_coefficient_model(2, 0, 1000, 128, 64)
        for c in range(4):
            model.write(channel_address(c, TRK_TIMEOUT), 0)
            model.write(channel_address(c, TRK_CTRL), 8 << 12 | 4 << 8 | 1)
        run_levels(model, [[0] * 10 + [511] * 3 + [0] * 60] * 4, 73)
        for c in range(4):
            model.write(channel_address(c, TRK_TIMEOUT), timeout)
        run_levels(model, [([400] * 30 + [0] * 70) * 20] * 4, 2000)
        return [step for n, c, step, kind in model.events if c == 0 and kind == "start"]

    def test_high_threshold_starts_at_half(self):
        self.assertEqual(thresholds(0, 256 * 1000, 128, 64), (500, 250))

    def test_smaller_bursts_found_after_timeout(self):
        starts = self.starts(300)
        self.assertGreaterEqual(len(starts), 2)
        self.assertGreaterEqual(starts[1] - starts[0], 300)
        self.assertLess(starts[1] - starts[0], 700)

    def test_smaller_bursts_lost_without_timeout(self):
        self.assertEqual(len(self.starts(0)), 1)


class Triggered(unittest.TestCase):
    # The specification's example burst on channel 0, once a 150 steps
    BURST = [0] * 80 + [500] * 19 + [400, 330, 290] + [0] * 48

    def model(self, revision=1):
        return zero_coefficient_model(2, 300, 556, 100, 0, revision)

    def bursts(self, model, count=1):
        before = len(model.triggers)
        run_levels(model, [self.BURST * count, [], [], []], 150 * count)
        return len(model.triggers) - before

    def status(self, model):
        data, response = model.read(STATUS)
        self.assertEqual(response, OKAY)
        return data

    def test_revision_in_id(self):
        self.assertEqual(TrgModel(revision=1).read(ID), (0x54470018, OKAY))
        self.assertEqual(TrgModel().read(ID), (0x54470008, OKAY))
        self.assertEqual(TrgModel(6, revision=1).read(ID), (0x54470016, OKAY))

    def test_release_2_0_in_id(self):
        self.assertEqual(TrgModel(revision=2).read(ID), (0x54470028, OKAY))
        self.assertEqual(TrgModel(6, revision=2).read(ID), (0x54470026, OKAY))

    def test_release_2_1_in_id(self):
        self.assertEqual(TrgModel(revision=3).read(ID), (0x54470038, OKAY))
        self.assertEqual(TrgModel(6, revision=3).read(ID), (0x54470036, OKAY))
        with self.assertRaises(ModelError):
            TrgModel(revision=4)

    def test_first_pair_edge(self):
        # Release 2.0 and earlier take the pair at R+2 whatever the AXI reset does
        self.assertEqual(first_pair_edge(2, 4, 4), 6)
        self.assertEqual(first_pair_edge(2, 4, 9), 6)
        # From revision 3 the port waits for S+2, S the first edge at or after R with
        # s_axi_aresetn high (interface, section Samples after a core reset)
        self.assertEqual(first_pair_edge(3, 4, 4), 6)
        self.assertEqual(first_pair_edge(3, 4, 5), 7)
        self.assertEqual(first_pair_edge(3, 4, 12), 14)
        with self.assertRaises(ModelError):
            first_pair_edge(3, 4, 3)

    def test_set_by_strobe_and_held(self):
        model = self.model()
        self.assertEqual(self.status(model), 0)
        model.arm()
        self.assertEqual(self.status(model), 0x2)
        self.assertEqual(self.bursts(model), 1)
        self.assertEqual(self.status(model), 0x8)
        self.assertEqual(self.status(model), 0x8)
        # A qualified end that finds the trigger idle leaves the flag
        self.assertEqual(self.bursts(model), 0)
        self.assertEqual(self.status(model), 0x8)

    def test_cleared_by_arm(self):
        model = self.model()
        model.arm()
        self.bursts(model)
        model.arm()
        self.assertEqual(self.status(model), 0x2)
        self.assertEqual(self.bursts(model), 1)
        self.assertEqual(self.status(model), 0x8)

    def test_cleared_by_core_reset(self):
        model = self.model()
        model.arm()
        self.bursts(model)
        model.enter_core_reset()
        self.assertEqual(model.read(STATUS), (0x1, OKAY))
        model.leave_core_reset()
        self.assertEqual(self.status(model), 0)

    def test_cleared_by_automatic_rearm(self):
        for mode in (1, 2):
            model = self.model()
            model.set_autoarm(mode)
            model.arm()
            self.assertEqual(self.bursts(model), 1)
            self.assertEqual(self.status(model), 0x2)

    def test_arm_edge_at_the_strobe(self):
        model = self.model()
        model.arm()
        model.arm_with_next_strobe("strobe")
        self.assertEqual(self.bursts(model), 1)
        self.assertEqual(model.triggers[-1]["arm"], "strobe")
        self.assertEqual(self.status(model), 0xA)
        self.assertEqual(self.bursts(model), 1)
        self.assertEqual(self.status(model), 0x8)
        model.arm()
        self.assertEqual(self.status(model), 0x2)

    def test_next_arm_edge_clears_after_the_strobe_won(self):
        model = self.model()
        model.arm()
        model.arm_with_next_strobe("strobe")
        self.bursts(model)
        model.arm()
        self.assertEqual(self.status(model), 0x2)

    def test_arm_edge_during_the_wait(self):
        model = self.model()
        model.arm()
        model.arm_with_next_strobe("wait")
        self.assertEqual(self.bursts(model), 1)
        self.assertEqual(model.triggers[-1]["arm"], "wait")
        self.assertEqual(self.status(model), 0x2)
        self.assertEqual(self.bursts(model), 1)
        self.assertEqual(self.status(model), 0x8)

    def test_arm_edge_at_the_strobe_needs_an_armed_trigger(self):
        model = self.model()
        with self.assertRaises(ModelError):
            model.arm_with_next_strobe("strobe")
        model.arm()
        model.set_autoarm(1)
        with self.assertRaises(ModelError):
            model.arm_with_next_strobe("wait")

    def test_release_2_0_keeps_the_flag(self):
        model = self.model(revision=2)
        model.arm()
        self.assertEqual(self.bursts(model), 1)
        self.assertEqual(self.status(model), 0x8)

    def test_release_1_3_reads_no_flag(self):
        model = self.model(revision=0)
        model.arm()
        self.assertEqual(self.bursts(model), 1)
        self.assertEqual(self.status(model), 0)


if __name__ == "__main__":
    unittest.main()

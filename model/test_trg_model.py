"""Unit tests of the reference model against the specification's examples."""

import itertools
import math
import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from trg_model import (  # noqa: E402
    COEF_BASE, COMMIT, ID, OKAY, RELEASE, REC_PTR, STATUS, TRK_CTRL, TRK_FRAC, TRK_INIT, TRK_TIMEOUT,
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


def settle_samples(level, tone_first, tone_pairs, pairs, noise_seed=None, amplitude=400):
    """Aligned samples: a DC level, or noise of -1 to 1 LSB, plus round(amplitude sin(0.9 n)) on pairs
    tone_first to tone_first + tone_pairs - 1, n counting the tone's samples."""
    rng = random.Random(noise_seed)
    values = []
    for t in range(2 * pairs):
        value = level if noise_seed is None else rng.choice((-1, 0, 1))
        if 2 * tone_first <= t < 2 * (tone_first + tone_pairs):
            value += round(amplitude * math.sin(0.9 * (t - 2 * tone_first)))
        values.append(value)
    return values


class Settle(unittest.TestCase):
    """With tracking on, a burst ends once the input is back at the level that it had before the burst, and
    a steady input that the floor average has reached starts none (*Albertite-TRG specification*, sections
    Hysteresis and Threshold tracker). Zero coefficients, so that y follows |x|; the tone covers pairs
    LEAD to LEAD + TONE_PAIRS - 1, and step p's y comes from pair p."""

    LEAD = 400
    TONE_PAIRS = 100
    # Steps after y is back at the input's level in which no burst may start
    QUIET = 300
    # Longest run: RELEASE 9 takes y from about 440 down to 1 in some 3,100 steps
    LIMIT = 5000

    # Settings of the inputs on which release 2.2 never ended a burst: PEAK_INIT 400, TRK_CTRL 0x4001
    # (KMIN 0, KMAX 4), RELEASE 6, TRK_FRAC at its reset value; FLOOR_INIT as the input takes it
    RELEASE_2_2_SETTINGS = dict(release=6, peak_init=400, frac_high=128, frac_low=64, kmin=0, kmax=4)

    def model(self, settings, tracking=True):
        """Channel c takes settings[c]: release, floor_init, peak_init, frac_high, frac_low, kmin, kmax."""
        model = TrgModel(revision=3)
        for j in range(model.ncoef):
            model.write(COEF_BASE + 4 * j, 0)
        model.write(COMMIT, 1)
        for c, s in enumerate(settings):
            model.write(channel_address(c, RELEASE), s["release"])
            model.write(channel_address(c, TRK_INIT), s["peak_init"] << 16 | s["floor_init"])
            model.write(channel_address(c, TRK_FRAC), s["frac_low"] << 8 | s["frac_high"])
            if tracking:
                self.track(model, c, s)
        return model

    @staticmethod
    def track(model, channel, s):
        model.write(channel_address(channel, TRK_CTRL), s["kmax"] << 12 | s["kmin"] << 8 | 1)

    def run_until_settled(self, model, samples, levels, first=0):
        """Steps from first on until every channel's y has been back at its level after the tone for QUIET
        steps; returns each channel's (step, y, burst) of the tile output register."""
        traces = [[] for _ in samples]
        back = [None] * len(samples)
        tone_end = self.LEAD + self.TONE_PAIRS
        step = None
        p = first
        while p < self.LIMIT and (step is None or any(b is None or step < b + self.QUIET for b in back)):
            pairs = [(s[2 * p], s[2 * p + 1]) for s in samples]
            model.advance(pairs + [(0, 0)] * (4 - len(pairs)))
            for c in range(len(samples)):
                out = model.channels[c].out
                traces[c].append((out.step, out.y, out.burst))
                if back[c] is None and out.step >= tone_end and out.y <= levels[c]:
                    back[c] = out.step
            step = model.channels[0].out.step
            p += 1
        return traces

    def assert_settles(self, model, channel, trace, level, label):
        """The tone starts a burst, every burst ends by the first step after the tone at which y is back at
        level, none starts before the tone or from that step on, and each wrote its record."""
        events = [(step, kind) for _, c, step, kind in model.events if c == channel]
        starts = [step for step, kind in events if kind == "start"]
        ends = [step for step, kind in events if kind == "end"]
        tone_end = self.LEAD + self.TONE_PAIRS
        back = next((step for step, y, _ in trace if step >= tone_end and y <= level), None)
        self.assertIsNotNone(back, f"{label}: y never back at {level}")
        self.assertTrue(starts, f"{label}: the tone starts no burst")
        self.assertGreaterEqual(min(starts), self.LEAD, f"{label}: a burst starts before the tone")
        self.assertEqual(len(starts), len(ends), f"{label}: a burst has not ended")
        self.assertLessEqual(max(ends), back, f"{label}: a burst ends after y is back at {level}")
        self.assertLess(max(starts), back, f"{label}: a burst starts once y is back at {level}")
        self.assertGreaterEqual(trace[-1][0], back + self.QUIET - 1, f"{label}: run too short")
        self.assertEqual(trace[-1][2], 0, f"{label}: in a burst at the end")
        self.assertEqual(len(model.sram[channel]), len(ends), f"{label}: records")

    def release_2_2_input(self, level, floor_init, noise_seed=None):
        """A DC offset of level, or noise, 400 pairs, the tone, and the offset or noise again."""
        settings = dict(self.RELEASE_2_2_SETTINGS, floor_init=floor_init)
        model = self.model([settings])
        samples = settle_samples(level, self.LEAD, self.TONE_PAIRS, self.LIMIT, noise_seed)
        return model, self.run_until_settled(model, [samples], [abs(level) if noise_seed is None else 1])[0]

    def assert_one_burst(self, model, trace, level, label):
        self.assert_settles(model, 0, trace, level, label)
        self.assertEqual(model.read(channel_address(0, REC_PTR)), (1, OKAY), f"{label}: REC_PTR")

    def test_offset_1_ends(self):
        model, trace = self.release_2_2_input(1, 0)
        self.assert_one_burst(model, trace, 1, "offset 1")

    def test_offset_2_floor_40_ends(self):
        model, trace = self.release_2_2_input(2, 40)
        self.assert_one_burst(model, trace, 2, "offset 2, FLOOR_INIT 40")

    def test_offset_minus_3_ends(self):
        model, trace = self.release_2_2_input(-3, 0)
        self.assert_one_burst(model, trace, 3, "offset -3")

    def test_noise_ends(self):
        # |x| of noise of -1 to 1 LSB is 0 or 1, so the floor average lies at or below 256 x 1, and the
        # burst ends by the first step after the tone whose y is 1
        model, trace = self.release_2_2_input(0, 0, noise_seed=7)
        floor = model.channels[0].tracker.floor
        self.assertLessEqual(floor, 256)
        self.assert_one_burst(model, trace, 1, "noise")

    def test_sweep_ends_and_never_starts(self):
        # Tracking starts once the pipeline holds the offset, so that the floor average starts on it:
        # while tracking is off it holds 256 x FLOOR_INIT
        fill = 40
        fracs = list(itertools.product((0, 255), (0, 255)))
        for shift, release, level in itertools.product((0, 15), (2, 9), (1, 37)):
            settings = [dict(release=release, floor_init=level, peak_init=300, frac_low=low, frac_high=high,
                             kmin=shift, kmax=shift) for low, high in fracs]
            model = self.model(settings, tracking=False)
            samples = settle_samples(level, self.LEAD, self.TONE_PAIRS, self.LIMIT)
            for p in range(fill):
                model.advance([(samples[2 * p], samples[2 * p + 1])] * 4)
            for c, s in enumerate(settings):
                self.track(model, c, s)
            traces = self.run_until_settled(model, [samples] * 4, [level] * 4, first=fill)
            for c, (low, high) in enumerate(fracs):
                label = (f"FRAC_LOW {low}, FRAC_HIGH {high}, KMIN = KMAX = {shift}, RELEASE {release}, "
                         f"offset {level}")
                with self.subTest(label):
                    self.assert_settles(model, c, traces[c], level, label)

    def test_floor_reaches_a_steady_input_from_below(self):
        # k = 9 and y = 3: (768 - F) >> 9 is 0 from F = 257 on, where the floor moves by 1 a step
        settings = dict(release=4, floor_init=0, peak_init=400, frac_high=128, frac_low=64, kmin=9, kmax=9)
        model = self.model([settings])
        floors = []
        for _ in range(1000):
            model.advance([(3, 3)] + [(0, 0)] * 3)
            floors.append(model.channels[0].tracker.floor)
        self.assertEqual(model.events, [])
        self.assertLessEqual(max(floors), 768, "the floor average passes y")
        self.assertEqual(floors[-1], 768)
        # At most 256 x (y - F / 256) steps once the shifted difference is 0
        stalled = next(i for i, f in enumerate(floors) if (768 - f) >> 9 == 0)
        self.assertLessEqual(floors.index(768) - stalled, 768 - floors[stalled])


if __name__ == "__main__":
    unittest.main()

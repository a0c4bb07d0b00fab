# =============================================================================
# test_sie_ref.py
# Self-test of the reference model
# =============================================================================

import unittest

import numpy as np

import sie_ref as ref


def pilot_rx(stimulus, seed, windows):
    count = ref.WINDOW_SAMPLES * (windows + 1)
    chips = ref.pn_chips(seed, count)
    rx = []
    for lane in range(ref.LANES):
        antennas = []
        for antenna in range(ref.ANTENNAS):
            value_i, value_q = stimulus.antenna(lane, antenna, chips, count)
            antennas.append((ref.clamp_input(value_i), ref.clamp_input(value_q)))
        rx.append(antennas)
    return rx, chips


class PilotCode(unittest.TestCase):

    def test_pn_period(self):
        state = 0x7FFF
        for step in range(1, ref.PN_PERIOD + 1):
            _, state = ref.pn_step(state)
            if state == 0x7FFF:
                break
        self.assertEqual(step, ref.PN_PERIOD)

    def test_pn_chip_is_bit_14(self):
        chip, state = ref.pn_step(0x4000)
        self.assertEqual(chip, 1)
        self.assertEqual(state, 0x0001)
        chip, state = ref.pn_step(0x2000)
        self.assertEqual(chip, 0)
        self.assertEqual(state, 0x4001)
        chips = ref.pn_chips(0x4000, 2)
        self.assertEqual(list(chips), [-1, 1])

    def test_pn_state_matches_chips(self):
        seed = 0x1234
        chips = ref.pn_chips(seed, 3000)
        state = ref.pn_state(seed, 2560)
        self.assertEqual(1 - 2 * ((state >> 14) & 1), chips[2560])

    def test_walsh_orthogonal(self):
        product = ref.WALSH @ ref.WALSH.T
        self.assertTrue(np.array_equal(product, 32 * np.eye(32, dtype=np.int64)))
        self.assertEqual(ref.WALSH[5][3], -1)
        self.assertEqual(ref.WALSH[0][31], 1)


class Datapath(unittest.TestCase):

    def test_pure_pilot_gives_256_h(self):
        stimulus = ref.Stimulus(couplings=[ref.Coupling(2, 1, 13, 5, 37, -21)])
        rx, chips = pilot_rx(stimulus, 0x2B3C, 3)
        for window in (1, 2, 3):
            for part, gain in ((0, 37), (1, -21)):
                out = ref.transform(ref.fold(rx[2][1][part], chips, window, 5))
                expected = np.zeros(32, dtype=np.int64)
                expected[13] = 256 * gain
                self.assertTrue(np.array_equal(out, expected))

    def test_pilot_leaves_other_antennas_empty(self):
        stimulus = ref.Stimulus(couplings=[ref.Coupling(0, 3, 7, 2, 100, 100)])
        rx, chips = pilot_rx(stimulus, 0x7FFF, 2)
        out = ref.transform(ref.fold(rx[0][1][0], chips, 1, 2))
        self.assertFalse(np.any(out))

    def test_two_pilots_one_tap_are_separate(self):
        stimulus = ref.Stimulus(couplings=[ref.Coupling(4, 0, 3, 7, 50, 0),
                                       ref.Coupling(4, 0, 30, 7, -9, 0)])
        rx, chips = pilot_rx(stimulus, 0x0101, 2)
        out = ref.transform(ref.fold(rx[4][0][0], chips, 2, 7))
        self.assertEqual(out[3], 256 * 50)
        self.assertEqual(out[30], 256 * -9)
        self.assertEqual(np.count_nonzero(out), 2)

    def test_other_tap_is_not_stationary(self):
        stimulus = ref.Stimulus(couplings=[ref.Coupling(1, 2, 4, 1, 200, 0)])
        rx, chips = pilot_rx(stimulus, 0x7FFF, 3)
        first = ref.transform(ref.fold(rx[1][2][0], chips, 1, 2))
        second = ref.transform(ref.fold(rx[1][2][0], chips, 2, 2))
        self.assertFalse(np.array_equal(first, second))

    def test_full_scale_fits_widths(self):
        stimulus = ref.Stimulus(couplings=[ref.Coupling(0, 0, 0, 4, 0, 0, kind=1)])
        rx, chips = pilot_rx(stimulus, 0x7FFF, 2)
        bins = ref.fold(rx[0][0][0], chips, 1, 4)
        self.assertTrue(np.all(bins == 8 * 32767))
        out = ref.transform(bins)
        self.assertEqual(out[0], 32 * 8 * 32767)
        self.assertTrue(ref.fits(out, 24))

    def test_clamp_keeps_bin_in_19_bits(self):
        chips = ref.pn_chips(0x7FFF, 64 * 256)
        samples = np.where(chips < 0, -32768, 0)
        found = 0
        for window in range(1, 63):
            raw = ref.fold(samples, chips, window, 0)
            clamped = ref.fold(ref.clamp_input(samples), chips, window, 0)
            self.assertTrue(ref.fits(clamped, 19))
            if np.any(raw == 8 * 32768):
                found += 1
                self.assertFalse(ref.fits(raw, 19))
                self.assertEqual(int(clamped.max()), 8 * 32767)
        self.assertGreater(found, 0)


class Solver(unittest.TestCase):

    def test_scale_rounds_and_saturates(self):
        self.assertEqual(int(ref.scale(511, 1, 9)), 1)
        self.assertEqual(int(ref.scale(255, 1, 9)), 0)
        self.assertEqual(int(ref.scale(256, 1, 9)), 1)
        self.assertEqual(int(ref.scale(-256, 1, 9)), 0)
        self.assertEqual(int(ref.scale(-257, 1, 9)), -1)
        self.assertEqual(int(ref.scale(1 << 30, 0xFFFF, 0)), 32767)
        self.assertEqual(int(ref.scale(-(1 << 30), 3, 4)), -32768)
        self.assertEqual(int(ref.scale(-7, 1, 0)), -7)

    def test_first_period_loads_x(self):
        self.assertEqual(int(ref.smooth(-5000, 100, 7, False)), 100)
        self.assertEqual(int(ref.smooth(-5000, -100, 7, False)), -100)
        self.assertEqual(int(ref.smooth(123, 100, 0, True)), 100)

    def test_smoothing_settles_within_half_step(self):
        for mu in range(1, 8):
            for x in (100, -100, 32767, -32768, 3):
                for start in (0, -32768, 32767):
                    coef = start
                    for _ in range(3000):
                        coef = int(ref.smooth(coef, x, mu, True))
                    self.assertLessEqual(abs(coef - x), 1 << (mu - 1))
                    self.assertTrue(-32768 <= coef <= 32767)

    def test_smoothing_from_zero_moves(self):
        self.assertEqual(int(ref.smooth(0, 100, 7, True)), 1)
        self.assertEqual(int(ref.smooth(0, -100, 7, True)), -1)


class Block(unittest.TestCase):

    def test_period_of_pure_pilots(self):
        streams = 4
        estimator = ref.Estimator(streams)
        config = ref.Config(seed=0x0F0F, period=1, scale=(7 << 24) | (9 << 16) | 1,
                            ctrl=0xFF01)
        stimulus = ref.Stimulus(couplings=[ref.Coupling(lane, 1, 4, 3, 100, -100)
                                       for lane in range(8)])
        groups = ref.group_count(streams)
        windows = list(range(1, 2 * groups + 1))
        ref.run_slot(estimator, config, stimulus, windows)
        self.assertEqual(len(estimator.frames), 1)
        frame = estimator.frames[0]
        self.assertEqual(frame.stale, 0)
        stream = 8 * 1 + 3
        for lane in range(8):
            self.assertEqual(list(frame.coef[lane, stream, 4]), [100, -100])
            self.assertEqual(int(np.count_nonzero(frame.coef[lane, stream])), 2)

    def test_short_group_indexes(self):
        for streams in (2, 3, 4, 5):
            groups = ref.group_count(streams)
            covered = sum((ref.group_streams(g, streams) for g in range(groups)), [])
            self.assertEqual(covered, list(range(32)))

    def test_left_out_lane_is_stale(self):
        estimator = ref.Estimator(4)
        config = ref.Config(seed=0x0F0F, period=1, scale=(9 << 16) | 1, ctrl=0xFF01)
        stimulus = ref.Stimulus(noise=50, noise_seed=7)
        ref.run_slot(estimator, config, stimulus, list(range(1, 17)), lanes=0xFF)
        ref.run_slot(estimator, config, stimulus, list(range(1, 17)), lanes=0xF7)
        self.assertEqual(estimator.frames[1].stale, 0x08)
        self.assertTrue(np.array_equal(estimator.frames[0].coef[3],
                                       estimator.frames[1].coef[3]))
        self.assertFalse(estimator.loaded[3])

    def test_schedule_repeats_discarded_groups(self):
        for streams in (4, 5):
            schedule = ref.Schedule(streams)
            groups = ref.group_count(streams)
            for kept, issued in ((0, 1), (3, 5), (1, 2), (0, 2), (6, 8), (2, 2), (9, 11)):
                schedule.slot(kept, issued)
            order = [(item.sweep, item.group) for item in schedule.kept]
            expected = [(index // groups, index % groups) for index in range(len(order))]
            self.assertEqual(order, expected)
            self.assertEqual(schedule.discards, 6)
            self.assertEqual(schedule.slots, 7)

    def test_beat_layout(self):
        coef = np.zeros((8, 32, 32, 2), dtype=np.int64)
        coef[5, 17, 13] = (-2, 3)
        beats = ref.frame_beats(coef)
        beat = 17 * 64 + 5 * 8 + 1 * 2 + 1
        self.assertEqual(beats[beat], ((0xFFFE << 16) | 3) << 32)
        self.assertEqual(sum(1 for value in beats if value), 1)


class ChipZero(unittest.TestCase):

    def test_first_restart_takes_the_landing(self):
        rule = ref.ChipZero()
        self.assertEqual(rule.restart(1234, 2944), (1234, False))

    def test_restart_within_one_sample_keeps_the_count(self):
        for offset in (-1, 0, 1):
            rule = ref.ChipZero()
            rule.restart(100, 2944)
            self.assertEqual(rule.restart(100 + 2944 + offset, 2944), (3044, False))
            self.assertEqual(rule.realigns, 0)

    def test_two_off_realigns(self):
        for offset in (-2, 2, 5):
            rule = ref.ChipZero()
            rule.restart(100, 2944)
            landing = 100 + 2944 + offset
            self.assertEqual(rule.restart(landing, 2944), (landing, True))
            self.assertEqual(rule.restart(landing + 2944, 2944), (landing + 2944, False))
            self.assertEqual(rule.realigns, 1)

    def test_new_length_and_missed_restart(self):
        rule = ref.ChipZero()
        rule.restart(0, 2944)
        self.assertEqual(rule.restart(3200, 3200), (3200, False))
        self.assertEqual(rule.restart(3200 + 2 * 3200 - 1, 3200), (9600, False))

    def test_plan_leaves_realigned_and_absent_banks_out(self):
        every = {lane: 2 for lane in range(8)}
        slots = [ref.Slot(10, 2944), ref.Slot(10, 2944, offset={5: -2}, leave={2: 3}),
                 ref.Slot(10, 2944), ref.Slot(10, 2944, offset=every)]
        plan, realigns = ref.plan_slots(slots, 7, 2)
        self.assertEqual(realigns, 9)
        self.assertEqual(len(plan), 40)
        self.assertEqual(plan[10], (1, 0xDF))
        self.assertEqual(plan[12], (3, 0xDB))
        self.assertEqual(plan[14], (5, 0xFB))
        self.assertEqual(plan[20], (1, 0xFB))
        self.assertEqual(plan[28], (9, 0xFF))
        self.assertEqual(plan[30], (1, 0x00))

    def test_plan_refuses_a_realignment_at_a_period_start(self):
        slots = [ref.Slot(7, 2944), ref.Slot(7, 2944, offset={0: 3})]
        with self.assertRaises(ValueError):
            ref.plan_slots(slots, 7, 1)


if __name__ == "__main__":
    unittest.main()

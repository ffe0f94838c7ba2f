import unittest

import random

from pep_model import (
    EventQueue, LaneConfig, LaneInput, PixelState, QUEUE_DEPTH, SKID_DEPTH, TONES, clip,
    coefficient_address, coefficient_words, fit, frame_words, pack_event, pixel_data, run_block,
    sat16, signed, step_pixel, template_address, template_words, trigger, unpack_event,
    window_start_word, window_words,
)

QUIET = 0x7FFF


def quiet_lane(config, active, coefficients=None, templates=None, runs=None):
    pixels = [(0, QUIET)] * TONES
    for tone, threshold in active.items():
        pixels[tone] = (0, threshold)
    return LaneInput(config=config, pixels=pixels,
                     coefficients=coefficients or {tone: [16384] * 24 for tone in active},
                     templates=templates or [0] * 64, runs=runs or [])


def pulse_frames(frames, pulses):
    phases = [[0] * TONES for _ in range(frames)]
    for frame, tone, phase in pulses:
        phases[frame][tone] = phase
    return phases


def run_lane0(lane, release_delay=0):
    idle = quiet_lane(LaneConfig(), {}, runs=[])
    return run_block([lane, idle, idle, idle], release_delay)


class Saturation(unittest.TestCase):
    def test_sat16_both_ends(self):
        self.assertEqual(sat16(32768), 32767)
        self.assertEqual(sat16(-32769), -32768)
        self.assertEqual(sat16(32767), 32767)
        self.assertEqual(sat16(-32768), -32768)
        self.assertEqual(clip(32767, 16), (32767, False))
        self.assertEqual(clip(-40000, 16), (-32768, True))

    def test_signed(self):
        self.assertEqual(signed(0xFFFF, 16), -1)
        self.assertEqual(signed(0x8000, 16), -32768)
        self.assertEqual(signed(0x7FFF, 16), 32767)


class Trigger(unittest.TestCase):
    def state(self, baseline=0, threshold=QUIET, last=0, last_valid=True, since=63):
        return PixelState(baseline, threshold, last, last_valid, since)

    def test_x_saturates_high(self):
        outcome = trigger(self.state(baseline=-32768 << 8), 32767, LaneConfig(), False)
        self.assertEqual(outcome.x, 32767)
        self.assertEqual(outcome.x0, 32767)

    def test_x_saturates_low(self):
        outcome = trigger(self.state(baseline=32767 << 8, last=-32768), -32768, LaneConfig(), False)
        self.assertEqual(outcome.x, -32768)
        self.assertEqual(outcome.x0, -32768)

    def test_baseline_fraction_floors(self):
        self.assertEqual(trigger(self.state(baseline=-1), 0, LaneConfig(), False).x, 1)
        self.assertEqual(trigger(self.state(baseline=255), 0, LaneConfig(), False).x, 0)
        self.assertEqual(trigger(self.state(baseline=-257), 0, LaneConfig(), False).x, 2)

    def test_baseline_update(self):
        self.assertEqual(trigger(self.state(), 100, LaneConfig(shift=4), False).baseline, 1600)
        self.assertEqual(trigger(self.state(), -1, LaneConfig(shift=4), False).baseline, -16)
        self.assertEqual(trigger(self.state(), -1, LaneConfig(shift=15), False).baseline, -1)
        self.assertEqual(trigger(self.state(), 1, LaneConfig(shift=15), False).baseline, 0)

    def test_shift_zero_taken_as_one(self):
        zero = trigger(self.state(), 100, LaneConfig(shift=0), False)
        one = trigger(self.state(), 100, LaneConfig(shift=1), False)
        self.assertEqual(zero.baseline, 12800)
        self.assertEqual(one.baseline, 12800)

    def test_baseline_intermediate_needs_25_bits(self):
        config = LaneConfig(shift=1)
        low = trigger(self.state(baseline=-8388608, threshold=QUIET), 32767, config, False)
        self.assertEqual(low.baseline, -128)
        high = trigger(self.state(baseline=8388607, last=-32768), -32768, config, False)
        self.assertEqual(high.baseline, -1)

    def test_threshold_and_slope_are_strict(self):
        config = LaneConfig(slope_threshold=50)
        self.assertFalse(trigger(self.state(threshold=100), 100, config, False).fire)
        self.assertTrue(trigger(self.state(threshold=100), 101, config, False).fire)
        self.assertFalse(trigger(self.state(threshold=0, last=50), 100, config, False).fire)
        self.assertTrue(trigger(self.state(threshold=0, last=49), 100, config, False).fire)

    def test_slope_has_17_bits(self):
        outcome = trigger(self.state(threshold=0, last=-32768), 32767,
                          LaneConfig(slope_threshold=32767), False)
        self.assertEqual(outcome.slope, 65535)
        self.assertTrue(outcome.fire)

    def test_fire_freezes_baseline(self):
        outcome = trigger(self.state(threshold=0), 1000, LaneConfig(), False)
        self.assertTrue(outcome.fire)
        self.assertEqual(outcome.baseline, 0)

    def test_capturing_freezes_baseline(self):
        outcome = trigger(self.state(threshold=QUIET), 1000, LaneConfig(), True)
        self.assertFalse(outcome.fire)
        self.assertEqual(outcome.baseline, 0)

    def test_first_word_after_sweep_never_triggers(self):
        state = PixelState(0, -32768)
        config = LaneConfig(shift=4, slope_threshold=-32768)
        first = step_pixel(state, 32767, config)
        self.assertFalse(first.fire)
        self.assertEqual(state.baseline, 32767 * 16)
        self.assertTrue(step_pixel(state, 32767, config).fire)

    def test_sweep_clears_dynamic_fields(self):
        state = PixelState(1000, 5, last=7, last_valid=True, since=9, dropped=True)
        state.sweep()
        self.assertEqual((state.baseline, state.threshold, state.last), (1000, 5, 7))
        self.assertEqual((state.last_valid, state.since, state.dropped), (False, 63, False))

    def test_holdoff_blocks_exactly_holdoff_length_samples(self):
        for length in (0, 1, 5, 63):
            state = PixelState(0, 0, last=0, last_valid=True)
            config = LaneConfig(slope_threshold=0, holdoff_length=length)
            fires = [step_pixel(state, 100 * (n + 1), config).fire for n in range(length + 3)]
            self.assertEqual(fires, [True] + [False] * length + [True, length == 0])

    def test_holdoff_compares_since(self):
        for length in (1, 4, 63):
            config = LaneConfig(slope_threshold=0, holdoff_length=length)
            early = trigger(self.state(threshold=0, since=length - 1), 100, config, False)
            self.assertEqual((early.quiet, early.fire, early.since), (False, False, length))
            ready = trigger(self.state(threshold=0, since=length), 100, config, False)
            self.assertEqual((ready.quiet, ready.fire, ready.since), (True, True, 0))

    def test_since_holds_at_63(self):
        config = LaneConfig(slope_threshold=0, holdoff_length=63)
        self.assertEqual(trigger(self.state(since=62), 100, config, False).since, 63)
        self.assertEqual(trigger(self.state(since=63), 100, config, False).since, 63)
        state = self.state(threshold=0, since=61)
        fires = [step_pixel(state, 100 * (n + 1), config).fire for n in range(4)]
        self.assertEqual((fires, state.since), ([False, False, True, False], 1))

    def test_baseline_frozen_while_not_quiet(self):
        config = LaneConfig(shift=1, holdoff_length=4)
        state = self.state(since=2)
        step_pixel(state, 1000, config)
        self.assertEqual((state.since, state.baseline), (3, 0))
        step_pixel(state, 1000, config)
        self.assertEqual((state.since, state.baseline), (4, 0))
        step_pixel(state, 1000, config)
        self.assertEqual((state.since, state.baseline), (5, 128000))

    def test_dropped_follows_the_last_fire(self):
        config = LaneConfig(slope_threshold=0)
        state = self.state(threshold=500)
        step_pixel(state, 1000, config, dropped=True)
        self.assertEqual((state.since, state.dropped), (0, True))
        step_pixel(state, 0, config)
        self.assertEqual((state.since, state.dropped), (1, True))
        step_pixel(state, 1000, config, dropped=False)
        self.assertEqual((state.since, state.dropped), (0, False))

    def test_config_ranges(self):
        with self.assertRaises(ValueError):
            LaneConfig(shift=16)
        with self.assertRaises(ValueError):
            LaneConfig(holdoff_length=64)
        with self.assertRaises(ValueError):
            LaneConfig(slope_threshold=32768)
        with self.assertRaises(ValueError):
            trigger(self.state(), 32768, LaneConfig(), False)


class Fitter(unittest.TestCase):
    def test_isolated(self):
        result = fit([2] * 24, [16384] * 24)
        self.assertEqual((result.energy, result.scale, result.saturated), (24, 0, False))

    def test_negative_results_floor(self):
        result = fit([1] + [0] * 23, [-1] + [0] * 23)
        self.assertEqual((result.energy, result.scale), (-1, -1))

    def test_extremes_need_no_saturation(self):
        high = fit([-32768] * 24, [-32768] * 24)
        self.assertEqual((high.energy, high.scale, high.saturated), (786432, 3072, False))
        low = fit([-32768] * 24, [32767] * 24)
        self.assertEqual((low.energy, low.scale, low.saturated), (-786408, -3072, False))

    def test_template_scaling(self):
        coefficients = [0] * 24
        coefficients[5] = 1024
        result = fit([1000] * 24, coefficients, retrigger=True, offset=3, scale=128,
                     templates=list(range(64)))
        self.assertEqual(result.terms[0], 997)
        self.assertEqual(result.terms[5], 992)
        self.assertEqual(result.terms[23], 974)
        self.assertEqual(result.energy, 31)
        self.assertFalse(result.saturated)

    def test_negative_correction_floors(self):
        result = fit([10] * 24, [0] * 24, retrigger=True, offset=1, scale=-1, templates=[1] * 64)
        self.assertEqual(result.terms, (11,) * 24)

    def test_y_saturates_low(self):
        result = fit([-32768] + [0] * 23, [0] * 24, retrigger=True, offset=1, scale=128,
                     templates=[0, 1] + [0] * 62)
        self.assertEqual(result.terms[0], -32768)
        self.assertTrue(result.saturated)

    def test_y_saturates_high(self):
        result = fit([32767] + [0] * 23, [0] * 24, retrigger=True, offset=1, scale=-128,
                     templates=[0, 1] + [0] * 62)
        self.assertEqual(result.terms[0], 32767)
        self.assertTrue(result.saturated)

    def test_y_at_limit_is_not_saturated(self):
        result = fit([-32767] + [0] * 23, [0] * 24, retrigger=True, offset=1, scale=128,
                     templates=[0, 1] + [0] * 62)
        self.assertEqual(result.terms[0], -32768)
        self.assertFalse(result.saturated)

    def test_offset_one_uses_tau_1_first(self):
        templates = [0] * 64
        templates[1] = 256
        result = fit([0] * 24, [0] * 24, retrigger=True, offset=1, scale=128, templates=templates)
        self.assertEqual(result.terms, (-256,) + (0,) * 23)

    def test_offset_22_reaches_tau_45(self):
        templates = [0] * 64
        templates[45] = 256
        templates[46:] = [32767] * 18
        result = fit([0] * 24, [0] * 24, retrigger=True, offset=22, scale=128, templates=templates)
        self.assertEqual(result.terms, (0,) * 23 + (-256,))

    def test_offset_range(self):
        for offset in (0, 23):
            with self.assertRaises(ValueError):
                fit([0] * 24, [0] * 24, retrigger=True, offset=offset, scale=0, templates=[0] * 64)

    def test_partner_dropped(self):
        samples = [32767] * 24
        result = fit(samples, [1] * 24, retrigger=True, offset=4, scale=None)
        self.assertTrue(result.partner_dropped)
        self.assertFalse(result.saturated)
        self.assertEqual(result.terms, tuple(samples))


class Words(unittest.TestCase):
    def test_event_all_ones(self):
        self.assertEqual(pack_event(3, 127, 0xFFFFF, -1, True, True, True), 0xFFFFFFFFFFFFFF00)
        self.assertEqual(pack_event(0, 0, 0, 0), 0)

    def test_event_fields(self):
        self.assertEqual(pack_event(1, 5, 2, 8388607), 0x42800013FFFFF800)
        self.assertEqual(pack_event(0, 0, 0, -8388608), 0x0000000400000000)
        self.assertEqual(pack_event(0, 0, 0, 0, retrigger=True), 0x400)
        self.assertEqual(pack_event(0, 0, 0, 0, partner_dropped=True), 0x200)
        self.assertEqual(pack_event(0, 0, 0, 0, saturated=True), 0x100)

    def test_event_drop_before(self):
        self.assertEqual(pack_event(0, 0, 0, 0, drop_before=True), 0x80)
        self.assertEqual(pack_event(3, 127, 0xFFFFF, -1, True, True, True, True),
                         0xFFFFFFFFFFFFFF80)
        self.assertTrue(unpack_event(0x180).drop_before)
        self.assertFalse(unpack_event(0x100).drop_before)
        for word in (0x01, 0x40, 0xC0):
            with self.assertRaises(ValueError):
                unpack_event(word)

    def test_event_round_trip(self):
        word = pack_event(2, 77, 123456, -4321, True, False, True)
        event = unpack_event(word)
        self.assertEqual((event.lane, event.tone, event.frame, event.energy), (2, 77, 123456, -4321))
        self.assertEqual((event.retrigger, event.partner_dropped, event.saturated), (True, False, True))
        self.assertEqual(event.word(), word)

    def test_event_rejects_bad_fields(self):
        for arguments in ((4, 0, 0, 0), (0, 128, 0, 0), (0, 0, 1 << 20, 0), (0, 0, 0, 1 << 23)):
            with self.assertRaises(ValueError):
                pack_event(*arguments)
        with self.assertRaises(ValueError):
            unpack_event(0x101)

    def test_window_words(self):
        self.assertEqual(window_start_word(-1, 2), 0x0002FFFF)
        words = window_words(list(range(24)))
        self.assertEqual(len(words), 12)
        self.assertEqual(words[0], 0x00010000)
        self.assertEqual(words[11], 0x00170016)

    def test_memory_words(self):
        self.assertEqual(coefficient_words(list(range(24)))[0], 0x0003000200010000)
        self.assertEqual(coefficient_words(list(range(24)))[5], 0x0017001600150014)
        self.assertEqual(template_words([-1] + [0] * 63)[0], 0xFFFF)
        self.assertEqual(coefficient_address(3, 127, 5), 0xFFD)
        self.assertEqual(template_address(3, 15), 0x8000003F)

    def test_pixel_data(self):
        self.assertEqual(pixel_data(-1, 0x7FFF), 0xFFFF7FFF)
        state = PixelState.from_pixel_data(0xFFFF7FFF)
        self.assertEqual((state.baseline, state.threshold), (-256, 32767))
        self.assertEqual((state.last, state.last_valid), (0, False))
        self.assertEqual((state.since, state.dropped), (63, False))


class Lane(unittest.TestCase):
    config = LaneConfig(shift=4, slope_threshold=50, holdoff_length=0)

    def test_isolated_pulse(self):
        coefficients = {5: [0, 32767] + [0] * 22}
        lane = quiet_lane(self.config, {5: 100}, coefficients,
                          runs=[frame_words(0, pulse_frames(26, [(1, 5, 1000)]))])
        result = run_lane0(lane)
        self.assertEqual(len(result.events), 1)
        event = result.events[0]
        self.assertEqual((event.lane, event.tone, event.frame, event.energy), (0, 5, 1, 999))
        self.assertFalse(event.retrigger)
        self.assertEqual(result.lane_counters[0]["TRIGGERS"], 1)
        self.assertEqual(result.lane_counters[0]["FRAMES"], 26)
        self.assertEqual(result.lane_counters[0]["WORDS"], 26 * 128)

    def test_window_ends_at_sample_23(self):
        lane = quiet_lane(self.config, {5: 100},
                          runs=[frame_words(0, pulse_frames(23, [(1, 5, 1000)]))])
        self.assertEqual(len(run_lane0(lane).open_windows), 1)
        lane.runs = [frame_words(0, pulse_frames(24, [(1, 5, 1000)]))]
        self.assertEqual(run_lane0(lane).open_windows, [])

    def test_first_word_never_triggers(self):
        phases = pulse_frames(30, [(0, 5, 1000), (1, 5, 1000)])
        lane = quiet_lane(self.config, {5: 100}, runs=[frame_words(0, phases)])
        result = run_lane0(lane)
        self.assertEqual(result.events, [])
        self.assertEqual(result.lane_counters[0]["TRIGGERS"], 0)

    def test_window_samples(self):
        phases = pulse_frames(26, [(0, 5, 300), (1, 5, 2000)])
        lane = quiet_lane(self.config, {5: 100}, runs=[frame_words(0, phases)])
        window = run_lane0(lane).windows[0]
        self.assertEqual(window.samples[:3], [282, 1982, -18])
        self.assertEqual(window.samples[3:], [-18] * 21)

    def test_retrigger_offset_1(self):
        templates = [128] * 64
        phases = pulse_frames(30, [(1, 5, 1000), (2, 5, 2000)])
        lane = quiet_lane(self.config, {5: 100}, templates=templates, runs=[frame_words(0, phases)])
        result = run_lane0(lane)
        first, second = result.windows
        self.assertEqual((second.retrigger, second.offset, first.partner), (True, 1, second))
        self.assertEqual(second.samples[:3], [1000, 2000, 0])
        self.assertEqual((first.result.energy, first.result.scale), (1500, 5))
        self.assertEqual(second.result.terms[:3], (995, 1995, -5))
        self.assertEqual([event.energy for event in result.events], [1500, 1440])
        self.assertEqual([event.retrigger for event in result.events], [False, True])
        self.assertEqual(result.lane_counters[0]["RETRIGGERS"], 1)
        self.assertEqual(result.top_counters["JOBS_RETRIG"], 1)

    def test_retrigger_offset_22(self):
        templates = [0] * 64
        templates[45] = 1280
        phases = pulse_frames(50, [(1, 5, 1000), (23, 5, 1000)])
        lane = quiet_lane(self.config, {5: 100}, templates=templates, runs=[frame_words(0, phases)])
        result = run_lane0(lane)
        first, second = result.windows
        self.assertEqual((second.offset, second.frame, first.partner), (22, 23, second))
        self.assertEqual(first.samples[23], 1000)
        self.assertEqual((first.result.energy, first.result.scale), (1000, 3))
        self.assertEqual(second.result.terms[23], -30)
        self.assertEqual(second.result.energy, 485)

    def test_chain_of_retriggers(self):
        phases = pulse_frames(60, [(1, 5, 1000), (13, 5, 1000), (31, 5, 1000)])
        lane = quiet_lane(self.config, {5: 100}, templates=[128] * 64,
                          runs=[frame_words(0, phases)])
        result = run_lane0(lane)
        first, second, third = result.windows
        self.assertEqual((second.offset, third.offset), (12, 18))
        self.assertEqual((first.partner, second.partner, third.source), (second, third, second))
        self.assertEqual([event.retrigger for event in result.events], [False, True, True])
        self.assertEqual(result.lane_counters[0]["RETRIGGERS"], 2)

    def test_third_window_dropped(self):
        phases = pulse_frames(40, [(1, 5, 1000), (3, 5, 2000), (5, 5, 3000)])
        lane = quiet_lane(self.config, {5: 100}, runs=[frame_words(0, phases)])
        result = run_lane0(lane)
        counters = result.lane_counters[0]
        self.assertEqual((counters["TRIGGERS"], counters["RETRIGGERS"], counters["PULSES_DROPPED"]),
                         (3, 2, 1))
        self.assertEqual(len(result.events), 2)
        self.assertEqual(result.windows[1].offset, 2)

    def test_retrigger_after_third_window_drop_offset_22(self):
        phases = pulse_frames(50, [(1, 5, 1000), (2, 5, 2000), (3, 5, 3000), (25, 5, 1000)])
        lane = quiet_lane(self.config, {5: 100}, runs=[frame_words(0, phases)])
        result = run_lane0(lane)
        first, second, third = result.windows
        self.assertEqual((second.offset, first.partner), (1, second))
        self.assertEqual((third.frame, third.retrigger, third.offset), (25, True, 22))
        self.assertEqual((third.source, third.samples[:3]), (None, [0, 1000, 0]))
        self.assertEqual([event.energy for event in result.events], [3000, 3000, 500])
        self.assertEqual([event.partner_dropped for event in result.events], [False, False, True])
        self.assertTrue(result.events[2].retrigger)
        counters = result.lane_counters[0]
        self.assertEqual((counters["TRIGGERS"], counters["RETRIGGERS"], counters["PULSES_DROPPED"]),
                         (4, 3, 1))
        top = result.top_counters
        self.assertEqual((top["JOBS_RETRIG"], top["PARTNER_DROPPED"]), (2, 1))

    def test_no_retrigger_when_since_is_22(self):
        phases = pulse_frames(50, [(1, 5, 1000), (2, 5, 2000), (3, 5, 3000), (26, 5, 1000)])
        lane = quiet_lane(self.config, {5: 100}, runs=[frame_words(0, phases)])
        result = run_lane0(lane)
        third = result.windows[2]
        self.assertEqual((third.frame, third.retrigger, third.offset), (26, False, 0))
        self.assertEqual([event.retrigger for event in result.events], [False, True, False])
        self.assertEqual(result.events[2].energy, 500)
        self.assertEqual(result.lane_counters[0]["RETRIGGERS"], 2)
        self.assertEqual(result.top_counters["PARTNER_DROPPED"], 0)

    def test_retrigger_after_slot_drop_offset_1(self):
        pulses = [(1, tone, 1000) for tone in range(1, 17)] + [(23, 0, 1000), (24, 0, 2000)]
        lane = quiet_lane(self.config, {tone: 100 for tone in range(17)},
                          runs=[frame_words(0, pulse_frames(50, pulses))])
        result = run_lane0(lane)
        window = result.windows[-1]
        self.assertEqual((window.tone, window.frame, window.slot), (0, 24, 0))
        self.assertEqual((window.retrigger, window.offset, window.source), (True, 1, None))
        self.assertEqual(window.samples[:3], [1000, 2000, 0])
        event = [event for event in result.events if event.tone == 0][0]
        self.assertEqual((event.frame, event.energy), (24, 1500))
        self.assertEqual((event.retrigger, event.partner_dropped, event.saturated),
                         (True, True, False))
        counters = result.lane_counters[0]
        self.assertEqual((counters["TRIGGERS"], counters["RETRIGGERS"], counters["PULSES_DROPPED"]),
                         (18, 1, 1))

        # with the slots still held the retrigger is dropped too, and still counts
        late = run_lane0(lane, release_delay=200)
        counters = late.lane_counters[0]
        self.assertEqual((counters["TRIGGERS"], counters["RETRIGGERS"], counters["PULSES_DROPPED"]),
                         (18, 1, 2))
        self.assertEqual(len(late.events), 16)

    def test_no_free_slot(self):
        pulses = [(1, tone, 1000) for tone in range(17)]
        lane = quiet_lane(self.config, {tone: 100 for tone in range(17)},
                          runs=[frame_words(0, pulse_frames(30, pulses))])
        result = run_lane0(lane)
        self.assertEqual(len(result.events), 16)
        self.assertEqual(result.lane_counters[0]["PULSES_DROPPED"], 1)
        self.assertEqual(sorted(window.slot for window in result.windows), list(range(16)))

    def test_drop_depends_on_release_delay(self):
        pulses = [(1, tone, 1000) for tone in range(16)] + [(23, 16, 1000)]
        lane = quiet_lane(self.config, {tone: 100 for tone in range(17)},
                          runs=[frame_words(0, pulse_frames(50, pulses))])
        for delay, events in ((0, 17), (15, 17), (16, 16), (200, 16)):
            result = run_lane0(lane, release_delay=delay)
            self.assertEqual(len(result.events), events, f"release delay {delay}")

    def test_lowest_free_slot(self):
        pulses = [(1, 5, 1000), (2, 6, 1000), (3, 7, 1000), (24, 8, 1000), (24, 9, 1000)]
        lane = quiet_lane(self.config, {tone: 100 for tone in range(5, 10)},
                          runs=[frame_words(0, pulse_frames(50, pulses))])
        slots = {window.tone: window.slot for window in run_lane0(lane).windows}
        self.assertEqual(slots, {5: 0, 6: 1, 7: 2, 8: 0, 9: 1})

    def test_leaving_run_aborts_capturing_windows(self):
        first = frame_words(0, pulse_frames(10, [(1, 5, 1000), (1, 6, 1000)]))
        second = frame_words(20, pulse_frames(30, [(0, 5, 5000)]))
        lane = quiet_lane(self.config, {5: 100, 6: 100}, runs=[first, second])
        result = run_lane0(lane)
        self.assertEqual(result.events, [])
        self.assertEqual(result.lane_counters[0]["PULSES_DROPPED"], 2)
        self.assertEqual(result.top_counters["WINDOWS_ABORTED"], 2)
        self.assertEqual(result.lane_counters[0]["TRIGGERS"], 2)

    def test_words_must_follow_the_frame(self):
        words = frame_words(0, pulse_frames(2, []))
        lane = quiet_lane(self.config, {}, runs=[words[1:]])
        with self.assertRaises(ValueError):
            run_lane0(lane)
        lane.runs = [words[:5] + words[6:]]
        with self.assertRaises(ValueError):
            run_lane0(lane)

    def test_trigger_needs_coefficients(self):
        lane = quiet_lane(self.config, {5: 100}, coefficients={6: [0] * 24},
                          runs=[frame_words(0, pulse_frames(30, [(1, 5, 1000)]))])
        with self.assertRaises(ValueError):
            run_lane0(lane)


def result_word(serial):
    return pack_event(0, 0, serial, 0)


def serial_of(word):
    return unpack_event(word).frame


def marked(word):
    return unpack_event(word).drop_before


class Stream:
    def __init__(self, fitters=1):
        self.queue = EventQueue(fitters)
        self.serial = 0
        self.words = []

    def tick(self, ready, results=()):
        word = self.queue.step(results, ready)
        if word is not None:
            self.words.append(word)

    def deliver(self, count=1, ready=False):
        results = [result_word(self.serial + number) for number in range(count)]
        self.serial += count
        self.tick(ready, results)
        return [serial_of(word) for word in results]

    def idle(self, cycles, ready):
        for _ in range(cycles):
            self.tick(ready)

    def fill(self, results):
        # one result in 12 cycles, the fitter's fastest, with the host link stalled
        for _ in range(results):
            self.deliver()
            self.idle(11, ready=False)

    def drain(self):
        self.idle(4 * QUEUE_DEPTH, ready=True)

    def entries(self, kind):
        return [(cycle, word) for cycle, name, word in self.queue.log if name == kind]

    def serials(self):
        return [serial_of(word) for word in self.words]

    def marks(self):
        return [serial_of(word) for word in self.words if marked(word)]


def gap_marks(serials):
    # a word must be marked exactly where results are missing before it
    expected = []
    previous = -1
    for serial in serials:
        if serial != previous + 1:
            expected.append(serial)
        previous = serial
    return expected


class EventQueueDropMark(unittest.TestCase):
    held = QUEUE_DEPTH + SKID_DEPTH

    def test_no_drop_no_mark(self):
        stream = Stream(fitters=2)
        for _ in range(300):
            stream.deliver(2, ready=True)
            stream.idle(11, ready=True)
        stream.drain()
        self.assertEqual(stream.serials(), list(range(600)))
        self.assertEqual(stream.marks(), [])
        self.assertEqual((stream.queue.sent, stream.queue.dropped), (600, 0))

    def test_stalled_stream_holds_258_results(self):
        stream = Stream()
        stream.fill(self.held + 1)
        self.assertEqual([serial_of(word) for _, word in stream.entries("drop")], [self.held])
        self.assertEqual(stream.queue.dropped, 1)
        stream.drain()
        self.assertEqual(stream.serials(), list(range(self.held)))
        stream.deliver(ready=True)
        stream.drain()
        self.assertEqual(stream.serials()[-1], self.held + 1)
        self.assertEqual(stream.marks(), [self.held + 1])

    def test_drop_then_write_in_the_next_cycle(self):
        stream = Stream(fitters=2)
        stream.fill(self.held)

        # the host link takes a word, so the read in the drop cycle frees an entry
        first, second = stream.deliver(2, ready=True)
        stream.idle(2, ready=False)
        (drop_cycle, dropped), = stream.entries("drop")
        write_cycle, written = stream.entries("write")[-1]
        self.assertEqual((serial_of(dropped), serial_of(written)), (first, second))
        self.assertEqual(write_cycle, drop_cycle + 1)
        self.assertTrue(marked(written))

        stream.drain()
        stream.deliver(ready=True)
        stream.drain()
        self.assertEqual(stream.serials(), list(range(self.held)) + [second, second + 1])
        self.assertEqual(stream.marks(), [second])

    def test_several_drops_give_one_mark(self):
        stream = Stream()
        stream.fill(self.held + 3)
        self.assertEqual(stream.queue.dropped, 3)
        stream.drain()
        for _ in range(3):
            stream.deliver(ready=True)
            stream.idle(11, ready=True)
        stream.drain()
        self.assertEqual(stream.serials(), list(range(self.held)) + [261, 262, 263])
        self.assertEqual(stream.marks(), [261])
        self.assertEqual((stream.queue.sent, stream.queue.dropped), (self.held + 3, 3))

    def test_core_reset_clears_a_pending_mark(self):
        stream = Stream()
        stream.fill(self.held + 1)
        self.assertTrue(stream.queue.drop_mark)
        stream.queue.reset()
        stream.words = []
        for _ in range(3):
            stream.deliver(ready=True)
            stream.idle(11, ready=True)
        stream.drain()
        self.assertEqual(stream.serials(), [259, 260, 261])
        self.assertEqual(stream.marks(), [])
        self.assertEqual((stream.queue.sent, stream.queue.dropped), (3, 0))

    def test_drop_after_core_reset_marks_the_first_word(self):
        stream = Stream()
        stream.fill(5)
        stream.queue.reset()
        stream.words = []
        stream.fill(self.held + 1)
        stream.drain()
        stream.deliver(ready=True)
        stream.drain()
        self.assertEqual(stream.serials()[0], 5)
        self.assertEqual(stream.marks(), [5 + self.held + 1])

    def test_throttled_stream_at_the_full_boundary(self):
        stream = Stream(fitters=2)
        for cycle in range(20000):
            ready = cycle % 10 == 0
            if cycle % 12 == 0:
                stream.deliver(1, ready)
            elif cycle % 12 == 5:
                stream.deliver(1, ready)
            else:
                stream.tick(ready)
        stream.drain()
        serials = stream.serials()
        marks = stream.marks()
        self.assertEqual(marks, gap_marks(serials))
        self.assertEqual(stream.queue.dropped, stream.serial - len(serials))
        self.assertEqual(stream.queue.sent, len(serials))

        # each gap has its own mark, so marks fall on neighbouring words
        positions = [number for number, word in enumerate(stream.words) if marked(word)]
        self.assertGreater(len(marks), 300)
        self.assertTrue(any(later == earlier + 1 for earlier, later in zip(positions, positions[1:])))
        self.assertTrue(any(later > earlier + 1 for earlier, later in zip(positions, positions[1:])))

    def test_two_results_one_entry_from_full(self):
        stream = Stream(fitters=2)
        stream.fill(self.held - 1)
        first, second = stream.deliver(2)
        stream.idle(3, ready=False)
        write_cycle, written = stream.entries("write")[-1]
        (drop_cycle, dropped), = stream.entries("drop")
        self.assertEqual((serial_of(written), serial_of(dropped)), (first, second))
        self.assertEqual(drop_cycle, write_cycle + 1)
        self.assertFalse(marked(written))
        stream.drain()
        stream.deliver(ready=True)
        stream.drain()
        self.assertEqual(stream.serials(), list(range(self.held)) + [second + 1])
        self.assertEqual(stream.marks(), [second + 1])

    def test_two_results_one_entry_from_full_with_a_drop_pending(self):
        stream = Stream(fitters=2)
        stream.fill(self.held + 1)

        # one word to the port, so the queue is one entry from full with the mark pending
        stream.tick(ready=True)
        stream.idle(4, ready=False)
        self.assertEqual(len(stream.queue.queue), QUEUE_DEPTH - 1)
        self.assertTrue(stream.queue.drop_mark)

        first, second = stream.deliver(2)
        stream.idle(3, ready=False)
        write_cycle, written = stream.entries("write")[-1]
        drop_cycle, dropped = stream.entries("drop")[-1]
        self.assertEqual((serial_of(written), serial_of(dropped)), (first, second))
        self.assertEqual(drop_cycle, write_cycle + 1)
        self.assertTrue(marked(written))
        stream.drain()
        stream.deliver(ready=True)
        stream.drain()
        self.assertEqual(stream.marks(), [first, second + 1])
        self.assertEqual(stream.queue.dropped, 2)

    def test_random_traffic_marks_every_gap(self):
        rng = random.Random(21)
        for fitters in (1, 2, 3):
            stream = Stream(fitters)
            next_free = [0] * fitters
            while stream.queue.cycle < 30000:
                # phases of stalled, throttled and open host link
                rate = rng.choice((0.0, 0.0, 0.02, 0.1, 0.5, 1.0))
                for _ in range(rng.randint(1, 6000)):
                    cycle = stream.queue.cycle
                    count = 0
                    for fitter in range(fitters):
                        if cycle >= next_free[fitter] and rng.random() < 0.5:
                            next_free[fitter] = cycle + 12
                            count += 1
                    stream.deliver(count, rng.random() < rate)
            stream.drain()
            serials = stream.serials()
            self.assertEqual(stream.marks(), gap_marks(serials), f"{fitters} fitters")
            self.assertEqual(stream.queue.dropped, stream.serial - len(serials))
            self.assertGreater(stream.queue.dropped, 0)


class CaseFile(unittest.TestCase):
    def test_case_file_is_current(self):
        import gen_cases
        self.assertEqual(gen_cases.check(gen_cases.CASE_PATH), [])


if __name__ == "__main__":
    unittest.main()

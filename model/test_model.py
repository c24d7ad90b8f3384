# ----------------------------------------------------------------------------
# test_model.py : hand-worked checks of the reference model
# ----------------------------------------------------------------------------
import random
import unittest

import regmap
from crosspoint import partial_sums, product
from engine import (IMMEDIATE, LATE, VARIANTS, Beat, Engine, RegOp, Scenario,
                    busy_bound, run, within_rates)
from resampler import resample, saturate
from servo import FIRST_SEEN, P_MAX, P_MIN, TRACKING, ServoWord
from spine import PeakMeter, bus_output, meter_code
from timebase import (NUM_BUSES, SLICE_INPUTS, TIME_MASK, cutoff, epoch,
                      frame_at, frame_start, output_cycle)

UNIT = 0x400000


def unit_filter():
    table = [[0] * 32 for _ in range(64)]
    for p in range(64):
        table[p][0] = UNIT
    return table


def random_history(rng):
    return [rng.randrange(-(1 << 23), 1 << 23) for _ in range(64)]


class TimeBase(unittest.TestCase):
    def test_frame_starts(self):
        self.assertEqual([frame_start(k) for k in range(5)],
                         [1024, 6232, 11440, 16649, 21857])
        self.assertEqual(frame_start(3000) - frame_start(0), 3000 * 5208 + 1000)

    def test_cutoff_and_output(self):
        self.assertEqual(cutoff(0), 0)
        self.assertEqual(cutoff(1), 5208)
        self.assertEqual(output_cycle(0, 0), 11440 + 3 + 1 + 7)
        self.assertEqual(output_cycle(1, 31), 16649 + 11 + 31)

    def test_frame_at(self):
        self.assertEqual(frame_at(1023), -1)
        self.assertEqual(frame_at(1024), 0)
        self.assertEqual(frame_at(6231), 0)
        self.assertEqual(frame_at(6232), 1)
        self.assertEqual(frame_at(16649), 3)

    def test_epoch_after_release(self):
        self.assertTrue(epoch(0))
        self.assertFalse(epoch(1))
        self.assertTrue(epoch(TIME_MASK + 1))
        self.assertFalse(epoch(0, scan_release=True))
        self.assertTrue(epoch(TIME_MASK + 1, scan_release=True))
        self.assertFalse(epoch(TIME_MASK, scan_release=True))


class PassBound(unittest.TestCase):
    def test_bound(self):
        # 40 + 63 * 32 + 56 = 2,112, and 8 * (36 + 2 * 64) = 1,312
        self.assertEqual(busy_bound(), 3424)
        self.assertLess(busy_bound(), 4688)

    def stream(self, stamps, lag=300, flags=0):
        return [Beat(0, s + lag, s + 994, s, 9, 0, flags) for s in stamps]

    def test_rates(self):
        rng = random.Random(3)
        steady = [2000 + round(n * 1e9 / 192000) + rng.randint(-172, 172) for n in range(40)]
        self.assertTrue(within_rates(self.stream(steady)))
        self.assertTrue(within_rates(self.stream([2000, 6864], lag=924)))
        self.assertFalse(within_rates(self.stream([2000, 6863])))
        self.assertFalse(within_rates(self.stream([2000, 6864], lag=925)))
        self.assertFalse(within_rates(self.stream([2000, 7208], flags=LATE)))
        other = [Beat(0, 2100, 2994, 2000, 10, 0)]
        self.assertTrue(within_rates(self.stream([2000, 7208]) + other))


class Resampler(unittest.TestCase):
    def test_unit_impulse_reproduces_sample(self):
        rng = random.Random(1)
        table = unit_filter()
        for _ in range(500):
            history = random_history(rng)
            base = rng.randrange(64)
            phase = rng.randrange(63)
            fraction = rng.randrange(1024)
            self.assertEqual(resample(table, history, base, phase, fraction), history[base])

    def test_phase_63_interpolates_to_next_sample(self):
        table = unit_filter()
        history = [0] * 64
        history[10] = 100
        history[11] = 200
        self.assertEqual(resample(table, history, 10, 63, 0), 100)
        self.assertEqual(resample(table, history, 10, 63, 512), 150)
        # 1600 + (1600 * 1023 >> 10) = 3198, (3198 + 8) >> 4 = 200
        self.assertEqual(resample(table, history, 10, 63, 1023), 200)
        self.assertEqual(resample(table, history, 10, 62, 1023), 100)

    def test_phase_63_uses_phase_0_one_sample_later(self):
        table = [[0] * 32 for _ in range(64)]
        table[63][2] = UNIT
        table[0][4] = UNIT
        history = [0] * 64
        history[40] = -3000
        history[39] = 5000
        # A_p reads x[b - 2] = x[40], A_q reads x[b + 1 - 4] = x[39]
        self.assertEqual(resample(table, history, 42, 63, 0), -3000)
        self.assertEqual(resample(table, history, 42, 63, 256), -3000 + 2000)

    def test_window_wraps_in_history(self):
        table = [[0] * 32 for _ in range(64)]
        table[5][31] = UNIT
        table[6][31] = UNIT
        history = [0] * 64
        history[34] = 777
        self.assertEqual(resample(table, history, 1, 5, 100), 777)

    def test_rounding(self):
        table = [[0] * 32 for _ in range(64)]
        table[0][0] = 0x200000
        table[1][0] = 0x200000
        history = [0] * 64
        history[0] = 1
        # A = 2^21, Y = 8, r = (8 + 8) >> 4 = 1
        self.assertEqual(resample(table, history, 0, 0, 0), 1)
        history[0] = -1
        # Y = -8, r = 0 >> 4 = 0
        self.assertEqual(resample(table, history, 0, 0, 0), 0)
        history[0] = -3
        # Y = -24, r = -16 >> 4 = -1
        self.assertEqual(resample(table, history, 0, 0, 0), -1)

    def test_saturation(self):
        table = [[0] * 32 for _ in range(64)]
        for p in (0, 1):
            for j in range(16):
                table[p][j] = 0x7FFFFF
        history = [(1 << 23) - 1] * 64
        self.assertEqual(resample(table, history, 20, 0, 0), (1 << 27) - 1)
        history = [-(1 << 23)] * 64
        self.assertEqual(resample(table, history, 20, 0, 0), -(1 << 27))
        self.assertEqual(saturate(1 << 30, 28), (1 << 27) - 1)


class CrosspointAndSpine(unittest.TestCase):
    def test_unity_gain_shift_0_gives_sample(self):
        rng = random.Random(2)
        for _ in range(200):
            sample = rng.randrange(-(1 << 23), 1 << 23)
            total = product(sample, 0x4000)
            self.assertEqual(bus_output(total, 0), (sample, False))

    def test_shift_rounds_half_up(self):
        self.assertEqual(bus_output(3 << 12, 1), (2, False))
        self.assertEqual(bus_output(-3 << 12, 1), (-1, False))
        self.assertEqual(bus_output(1000 << 19, 7), (1000, False))

    def test_product_rounding(self):
        self.assertEqual(product(1, 1), 0)
        self.assertEqual(product(1, 2), 1)
        self.assertEqual(product(-1, 2), 0)
        self.assertEqual(product(-1, 3), -1)
        self.assertEqual(product(-3, 1), -1)
        self.assertEqual(product(-3, 2), -1)

    def test_partial_sums(self):
        samples = [0] * SLICE_INPUTS
        gains = [[0] * NUM_BUSES for _ in range(SLICE_INPUTS)]
        samples[3] = 1000
        samples[60] = -7
        gains[3][5] = 0x4000
        gains[60][5] = -0x8000
        sums = partial_sums(samples, gains)
        self.assertEqual(sums[5], 1000 * 4096 + 7 * 8192)
        self.assertEqual(sum(abs(v) for v in sums), abs(sums[5]))

    def test_output_saturation(self):
        self.assertEqual(bus_output(((1 << 23) - 1) << 12, 0), ((1 << 23) - 1, False))
        self.assertEqual(bus_output((1 << 23) << 12, 0), ((1 << 23) - 1, True))
        self.assertEqual(bus_output(-(1 << 23) << 12, 0), (-(1 << 23), False))
        self.assertEqual(bus_output((-(1 << 23) << 12) - 4096, 0), (-(1 << 23), True))

    def test_meter_codes(self):
        self.assertEqual(meter_code((1 << 23) - 1), 0)
        self.assertEqual(meter_code(-(1 << 23)), 0)
        self.assertEqual(meter_code(1 << 22), 0)
        self.assertEqual(meter_code((1 << 22) - 1), 1)
        self.assertEqual(meter_code(256), 14)
        self.assertEqual(meter_code(255), 15)
        self.assertEqual(meter_code(0), 15)
        self.assertEqual(meter_code(-1), 15)
        self.assertEqual(meter_code(-257), 14)
        self.assertEqual(meter_code(-256), 15)

    def test_meter_register(self):
        meter = PeakMeter()
        self.assertEqual(meter.register(), 0x0FF)
        meter.update(1 << 20, False)
        meter.update(300, False)
        self.assertEqual(meter.register(), 0x02E)
        meter.update((1 << 23) - 1, True)
        meter.update(5, False)
        self.assertEqual(meter.register(), 0x10F)
        meter.clear()
        self.assertEqual(meter.register(), 0x0FF)


class Servo(unittest.TestCase):
    def test_acquire_and_track(self):
        word = ServoWord()
        word.commit(1000, 0)
        self.assertEqual((word.mode, word.t_ref), (FIRST_SEEN, 1000 << 8))
        word.commit(1000 + 5200, 1)
        self.assertEqual((word.mode, word.period, word.n_ref), (TRACKING, 5200 << 8, 1))
        word2 = ServoWord(mode=TRACKING, t_ref=6200 << 8, period=5200 << 8)
        word2.commit(11403, 2)
        error = (11403 << 8) - (11400 << 8)
        self.assertEqual(word2.t_ref, (11400 << 8) + (error >> 3))
        self.assertEqual(word2.period, (5200 << 8) + (error >> 7))

    def test_negative_error_rounds_down(self):
        word = ServoWord(mode=TRACKING, t_ref=0, period=5200 << 8)
        word.commit(5199, 0)
        self.assertEqual(word.t_ref, (5200 << 8) - 32)
        self.assertEqual(word.period, (5200 << 8) - 2)

    def test_period_outside_limits_stays_first_seen(self):
        for distance, mode in ((P_MIN - 1, FIRST_SEEN), (P_MIN, TRACKING),
                               (P_MAX, TRACKING), (P_MAX + 1, FIRST_SEEN)):
            word = ServoWord()
            word.commit(50, 0)
            word.commit(50 + distance, 1)
            self.assertEqual(word.mode, mode)
            self.assertEqual(word.t_ref, (50 + distance) << 8)

    def test_lost_lock(self):
        word = ServoWord(mode=TRACKING, t_ref=0, period=5000 << 8)
        word.commit(5000 + 2048, 0)
        self.assertEqual(word.mode, TRACKING)
        word = ServoWord(mode=TRACKING, t_ref=0, period=5000 << 8)
        word.commit(5000 + 2049, 0)
        self.assertEqual((word.mode, word.t_ref, word.period), (FIRST_SEEN, 7049 << 8, 5000 << 8))

    def test_period_limit(self):
        word = ServoWord(mode=TRACKING, t_ref=0, period=P_MIN << 8)
        word.commit(P_MIN - 2000, 0)
        self.assertEqual(word.period, P_MIN << 8)
        word = ServoWord(mode=TRACKING, t_ref=0, period=P_MAX << 8)
        word.commit(P_MAX + 2000, 0)
        self.assertEqual(word.period, P_MAX << 8)

    def test_pending_overflow_commits_oldest(self):
        word = ServoWord()
        self.assertFalse(word.arrive(10, 0))
        self.assertFalse(word.arrive(11, 1))
        self.assertFalse(word.arrive(12, 2))
        self.assertTrue(word.arrive(13, 3))
        self.assertEqual(word.mode, FIRST_SEEN)
        self.assertEqual(word.n_ref, 0)
        self.assertEqual([s for s, _ in word.pending], [11, 12, 13])

    def test_pass_commits_before_cutoff(self):
        word = ServoWord()
        word.arrive(100, 0)
        word.arrive(5300, 1)
        word.arrive(10416, 2)
        result = word.frame_pass(10416)
        self.assertEqual(word.pending, [(10416, 2)])
        self.assertEqual((word.mode, word.n_ref), (TRACKING, 1))
        # N = (10416 - 5300) * 256, Q = N * 65536 / (5200 * 256)
        q = (10416 - 5300) * 65536 // 5200
        self.assertEqual(result.quotient, q)
        self.assertEqual((result.phase, result.fraction), ((q >> 10) & 63, q & 1023))
        self.assertEqual(result.base, (1 - 2 + (q >> 16)) % 64)
        self.assertTrue(result.lock)

    def test_quotient_hand_worked(self):
        word = ServoWord(mode=TRACKING, n_ref=5, t_ref=1000 << 8, period=5200 << 8)
        result = word.frame_pass(3600)
        self.assertEqual((result.quotient, result.phase, result.fraction, result.base),
                         (32768, 32, 0, 3))
        word = ServoWord(mode=TRACKING, n_ref=0, t_ref=1000 << 8, period=5200 << 8)
        result = word.frame_pass(6200)
        self.assertEqual((result.quotient, result.phase, result.base), (65536, 0, 63))

    def test_negative_distance_clamps_to_zero(self):
        word = ServoWord(mode=TRACKING, n_ref=9, t_ref=7000 << 8, period=5200 << 8)
        result = word.frame_pass(6000)
        self.assertEqual((result.quotient, result.base), (0, 7))

    def test_stall(self):
        word = ServoWord(mode=TRACKING, n_ref=9, t_ref=0, period=5000 << 8)
        self.assertTrue(word.frame_pass(9999).lock)
        result = word.frame_pass(10000)
        self.assertTrue(result.silent and result.stalled and not result.lock)
        self.assertEqual(word.mode, TRACKING)

    def test_idle_and_first_seen_are_silent(self):
        word = ServoWord()
        self.assertTrue(word.frame_pass(100).silent)
        word.arrive(50, 0)
        result = word.frame_pass(100)
        self.assertTrue(result.silent)
        self.assertEqual(word.mode, FIRST_SEEN)

    def test_wrap(self):
        # The same stream shifted across the 2^31 wrap gives the same decisions
        rng = random.Random(3)
        stamps = []
        t = 0
        for _ in range(40):
            t += 5208 + rng.randrange(-40, 41)
            stamps.append(t)
        cuts = [cutoff(k) for k in range(1, 40)]
        for offset in (0, TIME_MASK + 1 - 60000, TIME_MASK - 20000):
            word = ServoWord()
            results = []
            queue = list(enumerate(stamps))
            for cut in cuts:
                while queue and queue[0][1] < cut + 1000:
                    n, stamp = queue.pop(0)
                    word.arrive((stamp + offset) & TIME_MASK, n % 64)
                r = word.frame_pass((cut + offset) & TIME_MASK)
                results.append((r.silent, r.base, r.quotient))
            if offset == 0:
                reference = results
                self.assertTrue(any(not silent for silent, _, _ in results))
            else:
                self.assertEqual(results, reference)

    def test_restart_after_stop_reacquires(self):
        word = ServoWord()
        t = 0
        for n in range(5):
            word.commit(t, n)
            t += 5208
        self.assertEqual(word.mode, TRACKING)
        word.commit(t + 40000, 5)
        self.assertEqual(word.mode, FIRST_SEEN)
        word.commit(t + 45208, 6)
        self.assertEqual(word.mode, TRACKING)


class WholeEngine(unittest.TestCase):
    def test_unity_path(self):
        scenario = Scenario("unity")
        broadcast = regmap.broadcast
        scenario.write(0, 0, 1500, broadcast(regmap.SLICE_CONTROL), 1)
        for p in range(64):
            scenario.write(0, 0, 1500, broadcast(regmap.coef_offset(p, 0)), UNIT)
        scenario.write(0, 0, 1500, regmap.address(3, regmap.gain_offset(7, 6)), 0x4000)
        scenario.write(0, 0, 1500, regmap.address(3, regmap.SLICE_ENABLE), 1 << 7)
        sample = 0x123456
        for n in range(8):
            stamp = 2000 + n * 5200
            scenario.beats.append(Beat(0, stamp + 100, stamp + 900, stamp,
                                       2 * 64 + 7, sample))
        scenario.ops.append(RegOp("end", 0, frame_start(10)))
        result = run(scenario)
        heard = [(cycle, value) for _, cycle, bus, value in result.outputs
                 if bus == 6 and value]
        self.assertTrue(heard)
        self.assertTrue(all(value == sample for _, value in heard))
        quiet = [value for _, _, bus, value in result.outputs if bus != 6]
        self.assertFalse(any(quiet))
        # One burst in every frame, the first two carrying frames -2 and -1
        self.assertEqual(len(result.outputs), 10 * NUM_BUSES)
        self.assertEqual(result.outputs[0][1], frame_start(0) + 11)
        self.assertEqual(result.outputs[NUM_BUSES + 31][1], frame_start(1) + 11 + 31)


    # LOAD reads zero until the first frame after each rst_n, and is range
    # checked after it
    def test_load_before_first_frame(self):
        load = regmap.address(4, regmap.SLICE_LOAD)
        scenario = Scenario("load after reset")
        scenario.read(0, 300, 900, load)
        scenario.read(0, 300, 900, regmap.broadcast(regmap.SLICE_LOAD))
        scenario.read(0, frame_start(0) + 4800, frame_start(1) - 100, load)
        scenario.ops.append(RegOp("reset", 0, frame_start(1), duration=20))
        scenario.read(1, 300, 1000, load, flags=IMMEDIATE)
        scenario.ops.append(RegOp("end", 1, 2000))
        result = run(scenario)
        self.assertEqual([result.reads[n] for n in (0, 1, 2, 4)], [0, 0, None, 0])


# One input of slice 2 on buses 6 and 7, with the gain word of its bus pair
def tone_scenario(name, sample, gain_word):
    scenario = Scenario(name)
    broadcast = regmap.broadcast
    scenario.write(0, 0, 1500, broadcast(regmap.SLICE_CONTROL), 1)
    for p in range(64):
        scenario.write(0, 0, 1500, broadcast(regmap.coef_offset(p, 0)), UNIT)
    scenario.write(0, 0, 1500, regmap.address(3, regmap.gain_offset(7, 6)), gain_word)
    scenario.write(0, 0, 1500, regmap.address(3, regmap.SLICE_ENABLE), 1 << 7)
    for n in range(8):
        stamp = 2000 + n * 5200
        scenario.beats.append(Beat(0, stamp + 100, stamp + 900, stamp, 2 * 64 + 7, sample))
    return scenario


def transfer_start(k):
    return output_cycle(k - 2, 0)


class BusMute(unittest.TestCase):
    mute = regmap.spine(regmap.SPINE_MUTE)

    def test_reset_value_and_engine_reset(self):
        engine = Engine(VARIANTS[0])
        self.assertEqual(engine.read(self.mute), 0)
        engine.write(self.mute, 0x8000_0041)
        self.assertEqual(engine.read(self.mute), 0x8000_0041)
        engine.reset()
        self.assertEqual(engine.read(self.mute), 0)

    def test_other_addresses_leave_mute(self):
        engine = Engine(VARIANTS[0])
        engine.write(self.mute, 0x0F0F_0F0F)
        aliases = [regmap.spine(offset) for offset in (0x004, 0x043, 0x083, 0x103, 0x803)]
        for addr in [regmap.broadcast(regmap.SPINE_MUTE), regmap.address(4, regmap.SPINE_MUTE)] + aliases:
            engine.write(addr, 0xFFFF_FFFF)
            self.assertEqual(engine.read(self.mute), 0x0F0F_0F0F)
        for addr in aliases[3:]:
            self.assertEqual(engine.read(addr), 0)

    def test_upper_address_bits_unmapped(self):
        engine = Engine(VARIANTS[0])
        engine.write(self.mute, 0x0F0F_0F0F)
        for upper in (0x0001_0000, 0x8000_0000):
            engine.write(upper | self.mute, 0xFFFF_FFFF)
            self.assertEqual(engine.read(self.mute), 0x0F0F_0F0F)
            self.assertEqual(engine.read(upper | self.mute), 0)

    def test_port_reset_leaves_mute(self):
        scenario = Scenario("port reset")
        scenario.write(0, 2000, 3000, self.mute, 0x1234_5678)
        scenario.ops.append(RegOp("write_regreset", 0, 3000, 0, regmap.spine(0x004), 0xFFFF_FFFF,
                                  duration=4))
        scenario.read(0, 3000, 4000, self.mute, flags=IMMEDIATE)
        scenario.ops.append(RegOp("write_regreset", 0, 4000, 0, self.mute, 0x0000_00FF, duration=4))
        scenario.read(0, 4000, 5000, self.mute, flags=IMMEDIATE)
        scenario.ops.append(RegOp("end", 0, 6000))
        result = run(scenario)
        self.assertEqual([result.reads[2], result.reads[4]], [0x1234_5678, 0x0000_00FF])

    def test_engine_reset_clears_mute(self):
        scenario = Scenario("engine reset")
        scenario.write(0, 2000, 3000, self.mute, 0xFFFF_FFFF)
        scenario.read(0, 3000, 3900, self.mute)
        scenario.ops.append(RegOp("reset", 0, 4000, duration=20))
        scenario.read(1, 0, 2900, self.mute, flags=IMMEDIATE)
        scenario.ops.append(RegOp("reset", 1, 3000, duration=20))
        scenario.ops.append(RegOp("write_reset", 2, 0, 3000, self.mute, 0x0000_0300, duration=20))
        scenario.read(3, 3000, 4000, self.mute)
        scenario.ops.append(RegOp("end", 3, 5000))
        result = run(scenario)
        self.assertEqual([result.reads[1], result.reads[3], result.reads[6]],
                         [0xFFFF_FFFF, 0, 0x0000_0300])

    def test_reset_after_performed_write(self):
        coef = regmap.broadcast(regmap.coef_offset(5, 9))
        scenario = Scenario("performed before rst_n")
        scenario.write(0, 0, 1500, regmap.broadcast(regmap.SLICE_CONTROL), 1)
        scenario.write(0, 2000, 3000, self.mute, 0x0000_FFFF)
        scenario.ops.append(RegOp("write_reset_done", 0, 4000, addr=self.mute, data=0xFFFF_0000,
                                  duration=80))
        scenario.read(1, 0, 2900, self.mute, flags=IMMEDIATE)
        scenario.ops.append(RegOp("write_reset_done", 1, 3000, addr=coef, data=0x0012_3456,
                                  duration=80))
        scenario.read(2, 0, 2900, coef, flags=IMMEDIATE)
        scenario.ops.append(RegOp("end", 2, 3000))
        result = run(scenario)
        self.assertEqual([result.reads[3], result.reads[5]], [0, 0x0012_3456])

    def test_held_write_after_reset(self):
        scenario = Scenario("held over rst_n")
        scenario.write(0, 2000, 3000, self.mute, 0x0000_FFFF)
        scenario.ops.append(RegOp("write_reset_held", 0, 4000, transfer_start(0) - 1, self.mute,
                                  0x00F0_0F00, duration=20))
        scenario.read(1, 0, 1500, self.mute, flags=IMMEDIATE)
        scenario.ops.append(RegOp("end", 1, 3000))
        result = run(scenario)
        self.assertEqual(result.reads[2], 0x00F0_0F00)

    def test_edge_write_reaches_next_transfer(self):
        sample = 0x123456
        heard = []
        for kind in ("write", "write_edge"):
            scenario = tone_scenario("edge", sample, 0x2000 << 16 | 0x4000)
            scenario.ops.append(RegOp(kind, 0, transfer_start(5) + 1, transfer_start(6) - 1,
                                      self.mute, 1 << 6))
            scenario.ops.append(RegOp("end", 0, frame_start(8)))
            result = run(scenario)
            heard.append([value for _, cycle, bus, value in result.outputs
                          if bus == 6 and cycle >= transfer_start(5)])
        self.assertEqual(heard[0], heard[1])
        self.assertEqual(heard[1][:2], [sample, 0])

    def test_whole_transfers(self):
        sample = 0x123456
        scenario = tone_scenario("mute", sample, 0x2000 << 16 | 0x4000)
        k = 6
        scenario.write(0, transfer_start(k - 1) + 1, transfer_start(k) - 1, self.mute, 1 << 6)
        scenario.write(0, transfer_start(k) + 1, transfer_start(k + 1) - 1, self.mute, 1 << 7)
        scenario.write(0, transfer_start(k + 1) + 1, transfer_start(k + 2) - 1, self.mute, 0)
        scenario.ops.append(RegOp("end", 0, frame_start(10)))
        result = run(scenario)
        heard = {}
        for _, cycle, bus, value in result.outputs:
            if bus in (6, 7) and cycle >= transfer_start(k - 1):
                heard.setdefault((cycle - bus - transfer_start(0)) // 5208, []).append(value)
        half = (sample + 1) >> 1
        self.assertEqual(heard[k - 1], [sample, half])
        self.assertEqual(heard[k], [0, half])
        self.assertEqual(heard[k + 1], [sample, 0])
        self.assertEqual(heard[k + 2], [sample, half])

    def test_meter_ahead_of_mute(self):
        registers = []
        for muted in (0, 3 << 6):
            scenario = tone_scenario("meter", 0x7FFFFF, 0x7FFF << 16 | 0x4000)
            scenario.write(0, 2000, 3000, regmap.spine(regmap.SPINE_METER + 6), 0)
            scenario.write(0, 2000, 3000, regmap.spine(regmap.SPINE_METER + 7), 0)
            scenario.write(0, 3000, 4000, self.mute, muted)
            first = len(scenario.ops)
            scenario.read(0, frame_start(9), frame_start(9) + 1000, regmap.spine(regmap.SPINE_METER + 6))
            scenario.read(0, frame_start(9), frame_start(9) + 1000, regmap.spine(regmap.SPINE_METER + 7))
            scenario.ops.append(RegOp("end", 0, frame_start(10)))
            result = run(scenario)
            heard = [value for _, _, bus, value in result.outputs if bus in (6, 7) and value]
            self.assertEqual(bool(heard), not muted)
            registers.append((result.reads[first], result.reads[first + 1]))
        self.assertEqual(registers[0], registers[1])
        self.assertEqual(registers[1], (0x000, 0x100))

    # Release 1.4: bus 6 at full scale, bus 7 saturated, muted from the
    # start, from transfer 6, or from transfer 6 with a clear after it
    def test_meter_after_mute(self):
        registers = []
        for start, clear in ((3000, False), (transfer_start(5) + 1, False), (transfer_start(5) + 1, True)):
            scenario = tone_scenario("meter", 0x7FFFFF, 0x7FFF << 16 | 0x4000)
            scenario.write(0, start, start + 1000, self.mute, 3 << 6)
            if clear:
                for bus in (6, 7):
                    scenario.write(0, frame_start(6) + 100, frame_start(6) + 1000,
                                   regmap.spine(regmap.SPINE_METER + bus), 0)
            first = len(scenario.ops)
            for bus in (6, 7):
                scenario.read(0, frame_start(7) + 100, frame_start(7) + 1000,
                              regmap.spine(regmap.SPINE_METER + bus))
            scenario.ops.append(RegOp("end", 0, frame_start(8)))
            result = run(scenario, meter_after_mute=True)
            registers.append((result.reads[first], result.reads[first + 1]))
            heard = [value for _, cycle, bus, value in result.outputs
                     if bus in (6, 7) and cycle >= transfer_start(6) and value]
            self.assertFalse(heard)
        self.assertEqual(registers, [(0x0FF, 0x0FF), (0x00F, 0x10F), (0x0FF, 0x0FF)])

    # A clear in the cycle of a muted sample leaves the meter cleared
    def test_meter_clear_with_muted_sample(self):
        scenario = tone_scenario("meter", 0x7FFFFF, 0x7FFF << 16 | 0x4000)
        scenario.write(0, transfer_start(5) + 1, transfer_start(6) - 1, self.mute, 1 << 7)
        cycle = output_cycle(4, 7)
        scenario.write(0, cycle, cycle, regmap.spine(regmap.SPINE_METER + 7), 0)
        scenario.read(0, frame_start(6) + 100, frame_start(6) + 1000, regmap.spine(regmap.SPINE_METER + 7))
        scenario.ops.append(RegOp("end", 0, frame_start(8)))
        result = run(scenario, meter_after_mute=True)
        self.assertEqual(result.reads[len(scenario.ops) - 2], 0x0FF)


if __name__ == "__main__":
    unittest.main()

import os
import random
import sys
import time

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import como_rbf_model as model  # noqa: E402


class Bench:
    def __init__(self, fir_taps=48, depth=2048):
        self.dut = model.ComoRbfModel(fir_taps, depth)
        self.cycle = 0
        self.trace = []

    def step(self, **inputs):
        inputs.setdefault("rst_n", 1)
        outputs = self.dut.step(inputs)
        self.trace.append(outputs)
        self.cycle += 1
        return outputs

    def reset(self):
        self.step(rst_n=0)
        for _ in range(3):
            self.step()
        assert self.step()["cmd_ready"] == 1

    def send(self, words):
        accepted = []
        for word in words:
            while True:
                cycle = self.cycle
                if self.step(cmd_valid=1, cmd_data=word)["cmd_ready"]:
                    accepted.append(cycle)
                    break
        return accepted

    def idle(self, cycles, **inputs):
        return [self.step(**inputs) for _ in range(cycles)]


def literal_chain(words, line_samples, mask, channels, coefs, depth=2048):
    """Halfband outputs H[0 .. N] and FIR outputs F[0 .. N - 1] before saturation."""
    count = 8 * line_samples
    y = [0] * (count + 8)
    for c in range(32):
        if not (mask >> c) & 1:
            continue
        table = channels[c]
        delay = table["start_delay"]
        phase = 32768
        rate = table["rate"]
        below_max = 0
        faulted = False
        for n in range(count):
            if delay < 44 or delay > depth - 1 or below_max > 24:
                faulted = True
            read = n - delay
            if not faulted and n >= table["start_depth"] and read >= 0:
                bit = (words[read] >> c) & 1
                y[n] += table["weight"] if bit else -table["weight"]
            if faulted or n < table["start_depth"]:
                continue
            total = phase + rate
            carry = 1 if total >= 65536 else (-1 if total < 0 else 0)
            delay += carry
            phase = total % 65536
            rate = max(-32768, min(32767, rate + table["rate_step"]))
            if carry < 0:
                below_max += 1
            elif carry > 0 and below_max:
                below_max -= 1

    def wrap(value):
        return ((value + 32768) & 0xFFFF) - 32768

    def round_half_up(total):
        return (total + 1024) >> 11

    def saturate(value):
        return max(-32768, min(32767, value))

    # the drain runs the chain on with a zero sum
    integrators = [0, 0, 0]
    combs = [0, 0, 0]
    cic_out = []
    for n in range(count + 8):
        integrators[0] = wrap(integrators[0] + y[n])
        integrators[1] = wrap(integrators[1] + integrators[0])
        integrators[2] = wrap(integrators[2] + integrators[1])
        if n % 4 == 3:
            value = integrators[2]
            for stage in range(3):
                value, combs[stage] = wrap(value - combs[stage]), value
            cic_out.append(value)
    taps = model.HALFBAND_TAPS.tolist()
    half = [round_half_up(sum(taps[k] * cic_out[2 * j + 1 - k]
                              for k in range(23) if 2 * j + 1 - k >= 0))
            for j in range(line_samples + 1)]
    fir = [round_half_up(sum(coefs[i] * saturate(half[j - i])
                             for i in range(len(coefs)) if j - i >= 0))
           for j in range(line_samples)]
    return half, fir


def literal_line(words, line_samples, mask, channels, coefs, depth=2048):
    _, fir = literal_chain(words, line_samples, mask, channels, coefs, depth)
    return [max(-32768, min(32767, value)) for value in fir]


def literal_error_cycle(words, line_samples, mask, channels, coefs, t0):
    """First cycle of rf_error set by a clipped halfband or FIR result, or None."""
    half, fir = literal_chain(words, line_samples, mask, channels, coefs)
    cycles = [t0 + 23 + 8 * j for j, value in enumerate(half)
              if not -32768 <= value <= 32767]
    cycles += [t0 + 36 + 8 * j for j, value in enumerate(fir)
               if not -32768 <= value <= 32767]
    return min(cycles) if cycles else None


def program(bench, channels, coefs, line_samples, mask):
    words = []
    for c, table in enumerate(channels):
        words += model.channel_packet(c, **table)
    words += model.coef_packet(0, coefs)
    words += model.line_packet(line_samples, mask)
    return bench.send(words)


# packet builders

def test_header_fields():
    word = model.header(model.COEF, 0x123, 17)
    assert word >> 31 == 1
    assert (word >> 24) & 0x7F == 0x5A
    assert (word >> 20) & 0xF == 5
    assert (word >> 8) & 0xFFF == 0x123
    assert word & 0xFF == 17


def test_packet_builders():
    assert model.line_packet(8191, 0x89ABCDEF)[1:] == [8191, 0xCDEF, 0x89AB]
    words = model.channel_packet(31, 0xBEEF, 2047, 15, -2, -32768)
    assert words[0] == model.header(model.CHANNEL, 31, 3)
    assert words[1] == 0xBEEF | (2047 << 16) | (15 << 27)
    assert words[1] >> 31 == 0
    assert words[2:] == [0xFFFE, 0x8000]
    words = model.coef_packet(40, [-2048, 2047, -1])
    assert words == [model.header(model.COEF, 40, 3), 0x800, 0x7FF, 0xFFF]
    assert model.disarm() == [model.header(model.DISARM, 0, 0)]
    assert model.clear() == [model.header(model.CLEAR, 0, 0)]


# decimation arithmetic

def test_cic_against_convolution():
    rng = np.random.default_rng(1)
    y = rng.integers(-480, 481, 4000)
    full = np.convolve(y, model.CIC_TAPS)[3::4][:1000]
    assert np.array_equal(model.cic(y), full)
    assert model.CIC_TAPS.sum() == 64


def test_cic_wraps_to_16_bits():
    y = np.full(400, 30000)
    expected = ((np.convolve(y, model.CIC_TAPS)[3::4][:100] + 32768) & 0xFFFF) - 32768
    assert np.array_equal(model.cic(y), expected)


def test_halfband_against_convolution():
    rng = np.random.default_rng(2)
    c = rng.integers(-30720, 30721, 2000)
    totals = np.convolve(c, model.HALFBAND_TAPS)[1::2][:1000]
    expected = np.clip(np.floor_divide(totals + 1024, 2048), -32768, 32767)
    assert np.array_equal(model.halfband(c), expected)
    assert model.HALFBAND_TAPS.sum() == 2048
    assert np.abs(model.HALFBAND_TAPS).sum() == 2868


def test_halfband_saturates():
    c = np.tile(np.sign(model.HALFBAND_TAPS[::-1]) * 30720, 4)
    h = model.halfband(c)
    assert h.max() == 32767


@pytest.mark.parametrize("taps", model.FIR_TAP_CHOICES)
def test_fir_against_convolution(taps):
    rng = np.random.default_rng(taps)
    h = rng.integers(-32768, 32768, 500)
    coefs = rng.integers(-2048, 2048, taps)
    totals = np.convolve(h, coefs)[:500]
    expected = np.clip(np.floor_divide(totals + 1024, 2048), -32768, 32767)
    assert np.array_equal(model.fir(h, coefs), expected)


def test_round_half_up_and_saturate():
    cases = {1023: 0, 1024: 1, 3071: 1, 3072: 2, -1024: 0, -1025: -1,
             -3072: -1, -3073: -2, 32767 * 2048 + 1023: 32767,
             32767 * 2048 + 1024: 32767, 1 << 40: 32767,
             -32768 * 2048 - 1024: -32768, -32768 * 2048 - 1025: -32768,
             -(1 << 40): -32768}
    for total, expected in cases.items():
        assert model.round_saturate(total) == expected, total


def test_ranges_join_up():
    rng = np.random.default_rng(3)
    y = rng.integers(-480, 481, 800)
    c = model.cic(y)
    parts = np.concatenate([model.cic_range(y, 0, 37), model.cic_range(y, 37, 200)])
    assert np.array_equal(parts, c)
    h = model.halfband(c)
    coefs = rng.integers(-2048, 2048, 48)
    parts = np.concatenate([model.fir_range(h, coefs, 0, 9),
                            model.fir_range(h, coefs, 9, 100)])
    assert np.array_equal(parts, model.fir(h, coefs))


# focus recursion

def test_carry_hold_every_four_counts():
    d = model.delay_trajectory(100, 10, 16384, 0, 24)
    expected = [100] * 12 + [101] * 4 + [102] * 4 + [103] * 4
    assert d.tolist() == expected


def test_carry_skip_every_four_counts():
    d = model.delay_trajectory(100, 10, -16384, 0, 22)
    expected = [100] * 13 + [99] * 4 + [98] * 4 + [97]
    assert d.tolist() == expected


def test_carries_never_adjacent():
    d = model.delay_trajectory(500, 0, 32767, 0, 12)
    assert d.tolist() == [500, 500, 501, 501, 502, 502, 503, 503, 504, 504, 505, 505]
    d = model.delay_trajectory(500, 0, -32768, 0, 7)
    assert d.tolist() == [500, 500, 499, 499, 498, 498, 497]


def test_rate_saturates():
    rising = model.delay_trajectory(1000, 0, 32000, 1000, 300)
    falling = model.delay_trajectory(1000, 0, -32000, -1000, 300)
    assert (np.diff(rising) >= 0).all() and rising[-1] - rising[0] == 149
    assert (np.diff(falling) <= 0).all() and falling[0] - falling[-1] == 149


def literal_delays(start_delay, start_depth, rate, rate_step, count):
    delays = []
    delay = start_delay
    phase = 32768
    for n in range(count):
        delays.append(delay)
        if n < start_depth:
            continue
        total = phase + rate
        delay += 1 if total >= 65536 else (-1 if total < 0 else 0)
        phase = total % 65536
        rate = max(-32768, min(32767, rate + rate_step))
    return delays


def test_trajectory_against_literal_recursion():
    rng = random.Random(4)
    for _ in range(40):
        args = (rng.randrange(2048), rng.randrange(300),
                rng.randrange(-32768, 32768), rng.randrange(-400, 400), 1500)
        assert model.delay_trajectory(*args).tolist() == literal_delays(*args)


def test_fault_counts():
    assert model.fault_count([43, 44]) == 0
    assert model.fault_count([44] * 10) is None
    assert model.fault_count([2046, 2047, 2047, 2048]) == 3
    skips = [200 - i for i in range(30)]
    assert model.fault_count(skips) == 25
    up_down = [100, 101, 102] + [102 - i for i in range(1, 30)]
    assert model.fault_count(up_down) == 2 + 25


# reset and command stream

def test_reset_release_timing():
    bench = Bench()
    bench.step(rst_n=0)
    outputs = [bench.step(cmd_valid=1, cmd_data=model.clear()[0]) for _ in range(4)]
    assert [o["cmd_ready"] for o in outputs] == [0, 0, 0, 1]
    assert all(o == dict.fromkeys(model.OUTPUT_NAMES, 0) for o in outputs[:3])


def test_parser_faults_set_error_two_cycles_later():
    bad_words = [
        0x00000000,
        model.header(model.LINE, 0, 3) ^ (1 << 24),
        model.header(9, 0, 0),
        model.header(model.LINE, 0, 2),
        model.header(model.DISARM, 0, 1),
        model.header(model.CHANNEL, 32, 3),
        model.header(model.COEF, 40, 9),
        model.header(model.COEF, 0, 0),
    ]
    for word in bad_words:
        bench = Bench()
        bench.reset()
        (cycle,) = bench.send([word])
        bench.idle(3)
        errors = [o["rf_error"] for o in bench.trace[cycle:cycle + 4]]
        assert errors == [0, 0, 1, 1], hex(word)


def test_good_headers_do_not_fault():
    bench = Bench(fir_taps=32)
    bench.reset()
    bench.send(model.coef_packet(31, [5]) + model.coef_packet(0, range(32))
               + model.channel_packet(31, 1, 2, 3, 4, 5) + model.disarm()
               + model.clear())
    bench.idle(4)
    assert not any(o["rf_error"] for o in bench.trace)
    assert bench.dut.coefs == list(range(32))
    assert bench.dut.channels[31] == {"start_depth": 1, "start_delay": 2,
                                      "weight": 3, "rate": 4, "rate_step": 5}


def test_truncated_packet_and_recovery():
    bench = Bench()
    bench.reset()
    words = model.coef_packet(0, [1, 2, 3, 4])
    cycles = bench.send(words[:3] + model.channel_packet(7, 10, 300, 9, -5, 2))
    bench.idle(3)
    assert bench.trace[cycles[3] + 1]["rf_error"] == 0
    assert bench.trace[cycles[3] + 2]["rf_error"] == 1
    assert bench.dut.coefs[:4] == [1, 2, 0, 0]
    assert bench.dut.channels[7]["start_delay"] == 300
    assert bench.dut.channels[7]["rate"] == -5


def test_discard_until_good_header():
    bench = Bench()
    bench.reset()
    bench.send([0x1234, 0x5678, model.header(3, 0, 4)]
               + model.channel_packet(2, 0, 77, 1, 0, 0)
               + model.clear())
    bench.idle(3)
    assert bench.dut.channels[2]["start_delay"] == 77
    assert bench.trace[-1]["rf_error"] == 0


def test_clear_timing_and_priority():
    bench = Bench()
    bench.reset()
    bench.send([0x1])
    bench.idle(2)
    (cycle,) = bench.send(model.clear())
    bench.idle(3)
    assert [o["rf_error"] for o in bench.trace[cycle:cycle + 3]] == [1, 1, 0]
    bench.send(model.coef_packet(0, [1, 2])[:2])
    (cycle,) = bench.send(model.clear())
    bench.idle(3)
    assert bench.trace[cycle + 2]["rf_error"] == 1


def test_line_samples_zero_is_a_fault():
    bench = Bench()
    bench.reset()
    cycles = bench.send(model.line_packet(0, 1))
    bench.idle(3)
    assert bench.trace[cycles[1] + 1]["rf_error"] == 0
    assert bench.trace[cycles[1] + 2]["rf_error"] == 1
    assert bench.dut.state == model.IDLE


def test_refused_while_armed():
    bench = Bench()
    bench.reset()
    bench.send(model.line_packet(4, 1))
    bench.idle(2)
    cycles = bench.send(model.channel_packet(0, 0, 100, 1, 0, 0))
    bench.idle(3)
    assert bench.trace[cycles[0] + 2]["rf_error"] == 1
    assert bench.dut.channels[0]["start_delay"] == 0
    assert bench.dut.state == model.ARMED
    cycles = bench.send(model.line_packet(9, 3) + model.disarm())
    bench.idle(2)
    assert bench.dut.armed_samples == 9
    assert bench.dut.state == model.IDLE


# line control

def start_line(bench, line_samples, mask, word=None):
    bench.send(model.line_packet(line_samples, mask))
    bench.idle(3)
    t0 = bench.cycle
    inputs = {"bs_valid": 1, "bs_data": 0}
    if word is not None:
        inputs.update(cmd_valid=1, cmd_data=word)
    bench.step(**inputs)
    return t0


def random_line(bench, rng, line_samples, channel):
    """A line of random words on one channel at delay 100, run to its end. Returns the words."""
    bench.send(model.channel_packet(channel, 0, 100, 1, 0, 0))
    t0 = start_line(bench, line_samples, 1 << channel)
    words = [0]
    for _ in range(8 * line_samples - 1):
        words.append(rng.getrandbits(32))
        bench.step(bs_valid=1, bs_data=words[-1])
    bench.idle(40)
    assert bench.dut.state == model.IDLE and t0 > 0
    return words


def test_cmd_ready_around_line_start_and_held_word():
    bench = Bench()
    bench.reset()
    bench.send([0x1])
    bench.idle(2)
    t0 = start_line(bench, 4, 1, word=model.clear()[0])
    assert bench.trace[t0]["cmd_ready"] == 1
    bench.idle(8 * 4 + 40, bs_valid=1)
    ready = [o["cmd_ready"] for o in bench.trace]
    errors = [o["rf_error"] for o in bench.trace]
    assert ready[t0 + 1:t0 + 32 + 29] == [0] * 60
    assert ready[t0 + 32 + 29] == 1
    assert errors[t0 + 32 + 29] == 1 and errors[t0 + 32 + 30] == 0
    rf = [c - t0 for c, o in enumerate(bench.trace) if o["rf_valid"]]
    assert rf == [36, 44, 52, 60]
    assert bench.trace[t0 + 36]["rf_first"] == 1
    assert sum(o["rf_first"] for o in bench.trace) == 1


def test_line_packet_in_cycle_before_start_applies():
    bench = Bench()
    bench.reset()
    words = model.line_packet(2, 1)
    bench.send(words[:3])
    bench.step(cmd_valid=1, cmd_data=words[3])
    t0 = bench.cycle
    bench.idle(8 * 2 + 40, bs_valid=1)
    rf = [c - t0 for c, o in enumerate(bench.trace) if o["rf_valid"]]
    assert rf == [36, 44]


def test_disarm_before_start_and_at_start():
    bench = Bench()
    bench.reset()
    bench.send(model.line_packet(2, 1))
    bench.step(cmd_valid=1, cmd_data=model.disarm()[0])
    bench.idle(60, bs_valid=1)
    assert not any(o["rf_valid"] for o in bench.trace)
    bench.idle(2)
    t0 = start_line(bench, 2, 1, word=model.disarm()[0])
    bench.idle(60, bs_valid=1)
    rf = [c - t0 for c, o in enumerate(bench.trace) if o["rf_valid"]]
    assert rf == [36, 44]


def test_missed_edge_and_gap_errors():
    bench = Bench()
    bench.reset()
    bench.idle(2, bs_valid=1)
    for word in model.line_packet(2, 1):
        assert bench.step(bs_valid=1, cmd_valid=1, cmd_data=word)["cmd_ready"]
    armed = bench.cycle + 1
    bench.idle(6, bs_valid=1)
    errors = [o["rf_error"] for o in bench.trace]
    assert bench.trace[armed]["cmd_ready"] == 0
    assert errors[armed] == 0 and errors[armed + 1] == 1
    assert not bench.dut.line

    bench = Bench()
    bench.reset()
    t0 = start_line(bench, 2, 0)
    bench.idle(5, bs_valid=1)
    bench.step(bs_valid=0)
    bench.idle(60, bs_valid=1)
    errors = [o["rf_error"] for o in bench.trace]
    assert errors[t0 + 7] == 0 and errors[t0 + 8] == 1
    assert sum(o["rf_valid"] for o in bench.trace) == 2


def test_channel_fault_error_timing():
    for start_delay, fault in ((60, 34), (70, 50)):
        bench = Bench()
        bench.reset()
        bench.send(model.channel_packet(9, 0, start_delay, 3, -32768, 0))
        t0 = start_line(bench, 8, 1 << 9)
        bench.idle(100, bs_valid=1)
        errors = [o["rf_error"] for o in bench.trace]
        delays = model.delay_trajectory(start_delay, 0, -32768, 0, 64)
        assert model.fault_count(delays) == fault
        assert errors[t0 + fault + 4] == 0 and errors[t0 + fault + 5] == 1


def test_full_line_against_literal_reference():
    rng = random.Random(8)
    line_samples = 300
    channels = [{"start_depth": rng.randrange(0, 1500),
                 "start_delay": rng.randrange(50, 900),
                 "weight": rng.randrange(16),
                 "rate": rng.randrange(-20000, 20000),
                 "rate_step": rng.randrange(-40, 40)} for _ in range(32)]
    channels[4]["start_delay"] = 30
    coefs = [rng.randrange(-2048, 2048) for _ in range(48)]
    mask = rng.getrandbits(32) | 0x10
    bench = Bench()
    bench.reset()
    program(bench, channels, coefs, line_samples, mask)
    bench.idle(3)
    t0 = bench.cycle
    words = []
    for n in range(8 * line_samples):
        valid = int(n == 0 or rng.random() > 0.01)
        word = rng.getrandbits(32)
        words.append(word if valid else words[-1])
        bench.step(bs_valid=valid, bs_data=word)
    bench.idle(40)
    rf = [(c, o["rf_data"]) for c, o in enumerate(bench.trace) if o["rf_valid"]]
    assert [c - t0 for c, _ in rf] == [36 + 8 * j for j in range(line_samples)]
    expected = literal_line(words, line_samples, mask, channels, coefs)
    assert [value for _, value in rf] == [v & 0xFFFF for v in expected]
    whole = model.line_rf_samples(words, line_samples, mask, channels, coefs)
    assert whole.tolist() == expected


def test_full_aperture_run_is_fast():
    rng = np.random.default_rng(9)
    line_samples = 2450
    bench = Bench()
    bench.reset()
    channels = [{"start_depth": 0, "start_delay": 100 + 50 * c, "weight": 15,
                 "rate": 3000, "rate_step": 0} for c in range(32)]
    program(bench, channels, rng.integers(-2048, 2048, 48).tolist(),
            line_samples, 0xFFFFFFFF)
    words = rng.integers(0, 1 << 32, 20000).tolist()
    start = time.process_time()
    for word in words:
        bench.step(bs_valid=1, bs_data=word)
    assert time.process_time() - start < 10
    assert sum(o["rf_valid"] for o in bench.trace) == line_samples


# saturation flag

def test_round_limits():
    totals = [32767 * 2048 + 1023, 32767 * 2048 + 1024,
              -32768 * 2048 - 1024, -32768 * 2048 - 1025]
    rounded = model.round_half_up(totals)
    assert rounded.tolist() == [32767, 32768, -32768, -32769]
    assert model.out_of_range(rounded).tolist() == [False, True, False, True]


def shaped_line(words, line_samples, coefs, weights, first_word=None):
    """All channels at delay 48, so that the sum follows the words."""
    channels = [{"start_depth": 0, "start_delay": 48, "weight": weight,
                 "rate": 0, "rate_step": 0} for weight in weights]
    bench = Bench()
    bench.reset()
    program(bench, channels, coefs, line_samples, 0xFFFFFFFF)
    bench.idle(3)
    t0 = bench.cycle
    for n, word in enumerate(words):
        inputs = {"bs_valid": 1, "bs_data": word}
        if n == 0 and first_word is not None:
            inputs.update(cmd_valid=1, cmd_data=first_word)
        bench.step(**inputs)
    bench.idle(40)
    errors = [o["rf_error"] for o in bench.trace]
    first = errors.index(1) if 1 in errors else None
    expected = literal_error_cycle(words, line_samples, 0xFFFFFFFF, channels,
                                   coefs, t0)
    return bench, t0, first, expected


def steps(line_samples, period, offset=0):
    return [0xFFFFFFFF if ((n + offset) // period) % 2 else 0
            for n in range(8 * line_samples)]


def test_halfband_saturation_sets_error_after_the_output_register():
    bench, t0, first, expected = shaped_line(steps(40, 96), 40, [1024], [15] * 32)
    assert expected is not None and first == expected
    assert (first - t0 - 23) % 8 == 0
    assert all(o["rf_error"] for o in bench.trace[first:])
    rf = [o["rf_data"] for o in bench.trace if o["rf_valid"]]
    assert 16384 in rf and -16384 & 0xFFFF in rf


def test_fir_saturation_sets_error_with_the_sample():
    coefs = [2047, 2047, 2047]
    bench, t0, first, expected = shaped_line(steps(40, 96), 40, coefs, [7] * 32)
    channels = [{"start_depth": 0, "start_delay": 48, "weight": 7,
                 "rate": 0, "rate_step": 0}] * 32
    half, _ = literal_chain(steps(40, 96), 40, 0xFFFFFFFF, channels, coefs)
    assert max(abs(value) for value in half) < 32767
    assert expected is not None and first == expected
    assert (first - t0 - 36) % 8 == 0
    assert bench.trace[first]["rf_valid"] == 1
    assert bench.trace[first]["rf_data"] in (0x7FFF, 0x8000)


def test_near_full_scale_without_saturation_leaves_error_low():
    _, _, first, expected = shaped_line(steps(40, 96), 40, [1024], [14] * 32)
    channels = [{"start_depth": 0, "start_delay": 48, "weight": 14,
                 "rate": 0, "rate_step": 0}] * 32
    half, _ = literal_chain(steps(40, 96), 40, 0xFFFFFFFF, channels, [1024])
    assert max(abs(value) for value in half) > 31000
    assert first is None and expected is None


def test_drain_halfband_output_sets_error():
    line_samples = 24
    for offset in range(96):
        words = steps(line_samples, 96, offset)
        channels = [{"start_depth": 0, "start_delay": 48, "weight": 15,
                     "rate": 0, "rate_step": 0}] * 32
        half, _ = literal_chain(words, line_samples, 0xFFFFFFFF, channels, [1024])
        clipped = [j for j, value in enumerate(half) if not -32768 <= value <= 32767]
        if clipped == [line_samples]:
            break
    else:
        pytest.fail("no step phase saturates H[N] alone")
    bench, t0, first, expected = shaped_line(words, line_samples, [1024], [15] * 32)
    assert first == expected == t0 + 23 + 8 * line_samples


def test_random_saturation_against_literal_reference():
    causes = set()
    for seed in range(10):
        rng = random.Random(100 + seed)
        weights = [15 if rng.random() < 0.9 else rng.randrange(8, 15) for _ in range(32)]
        coefs = [rng.randrange(1024, 2048) * rng.choice((-1, 1))
                 for _ in range(rng.randrange(1, 4))]
        words = steps(40, rng.choice((64, 96, 128)), rng.randrange(96))
        _, t0, first, expected = shaped_line(words, 40, coefs, weights)
        assert first == expected, seed
        causes.add(None if first is None else (first - t0) % 8)
    assert causes == {None, 23 % 8, 36 % 8}


def test_clear_taken_in_t0_clears_saturation_after_the_drain():
    line_samples = 40
    bench, t0, first, expected = shaped_line(steps(line_samples, 96), line_samples,
                                             [1024], [15] * 32,
                                             first_word=model.clear()[0])
    errors = [o["rf_error"] for o in bench.trace]
    assert first == expected
    assert all(errors[first:t0 + 8 * line_samples + 30])
    assert not any(errors[t0 + 8 * line_samples + 30:])


# memory-test port

def test_memtest_read_latency_and_hold():
    bench = Bench()
    bench.reset()
    bench.step(memtest_enable=1, memtest_write=1, memtest_select=3,
               memtest_address=200, memtest_write_data=0xDEADBEEF)
    start = bench.cycle
    bench.step(memtest_enable=1, memtest_read=1, memtest_select=3,
               memtest_address=200)
    bench.step(memtest_enable=1, memtest_read=1, memtest_select=3,
               memtest_address=201)
    bench.idle(8, memtest_enable=1)
    data = [o["memtest_read_data"] for o in bench.trace[start:]]
    assert data[:5] == [0] * 5
    assert data[5] == 0xDEADBEEF
    assert data[6:] == [None] * 4
    ready = [o["cmd_ready"] for o in bench.trace[start - 1:]]
    assert ready[:2] == [1, 0]


def test_memtest_write_through_and_reset_window():
    bench = Bench()
    bench.step(rst_n=0)
    for cycle in range(3):
        bench.step(memtest_enable=1, memtest_write=1, memtest_read=1,
                   memtest_address=cycle, memtest_write_data=cycle + 10)
    bench.idle(6)
    assert bench.dut.memory_row(0, 0) == (0, 0)
    assert bench.dut.memory_row(0, 1) == (0, 0)
    assert bench.dut.memory_row(0, 2) == (12, 0xFFFFFFFF)
    assert bench.trace[3 + 5]["memtest_read_data"] == 12


def test_memtest_ignored_while_armed():
    bench = Bench()
    bench.reset()
    bench.send(model.line_packet(2, 1))
    bench.idle(2)
    bench.step(memtest_enable=1, memtest_write=1, memtest_write_data=5)
    bench.idle(8)
    assert bench.dut.memory_row(0, 0) == (0, 0)


def test_line_writes_delay_memory_rows():
    rng = random.Random(10)
    line_samples = 20
    bench = Bench()
    bench.reset()
    bench.step(memtest_enable=1, memtest_write=1, memtest_select=1,
               memtest_address=0, memtest_write_data=0x1)
    bench.step(memtest_enable=1, memtest_write=1, memtest_select=0,
               memtest_address=5, memtest_write_data=0x5)
    bench.step()
    words = random_line(bench, rng, line_samples, 6)
    k = 2
    for q in range(-1, 6):
        value, known = bench.dut.memory_row(1, 64 * k + q % 64)
        slot = 32 * (q + 1) + 8 * k
        if slot >= 8 * line_samples:
            assert known == 0
            continue
        expected = sum(((words[32 * q + 8 * k + i] >> 6) & 1) << i
                       for i in range(32) if 32 * q + 8 * k + i >= 0)
        assert value == expected
        assert known == (0xFFFFFFFF if q >= 0 else 0xFFFF0000)
    assert bench.dut.memory_row(1, 0) == (0x1, 0xFFFFFFFF)
    assert bench.dut.memory_row(0, 5) == (0x5, 0xFFFFFFFF)


def test_reset_in_mid_line_keeps_memory():
    rng = random.Random(11)
    bench = Bench()
    bench.reset()
    for row in (0, 2, 40):
        bench.step(memtest_enable=1, memtest_write=1, memtest_address=row,
                   memtest_write_data=row + 1)
    bench.step()
    bench.send(model.channel_packet(0, 0, 100, 1, 0, 0))
    t0 = start_line(bench, 100, 1)
    words = [0] + [rng.getrandbits(32) for _ in range(99)]
    for word in words[1:]:
        bench.step(bs_valid=1, bs_data=word)
    assert bench.cycle - t0 == 100
    assert bench.step(rst_n=0) == dict.fromkeys(model.OUTPUT_NAMES, 0)
    assert bench.dut.memory_row(0, 63) == (0, 0)
    assert bench.dut.memory_row(0, 0) == (
        sum((words[i] & 1) << i for i in range(32)), 0xFFFFFFFF)
    assert bench.dut.memory_row(0, 2) == (0, 0)
    assert bench.dut.memory_row(0, 40) == (41, 0xFFFFFFFF)
    for _ in range(3):
        bench.step()
    bench.step(memtest_enable=1, memtest_read=1, memtest_address=63)
    bench.step(memtest_enable=1, memtest_read=1, memtest_address=40)
    bench.idle(6)
    data = [o["memtest_read_data"] for o in bench.trace[-8:]]
    assert data[:5] == [0] * 5 and data[5] is None and data[6:] == [41, 41]


# delay depth of 4,096 samples beside release 2.0's 2,048

DEPTHS = (2048, 4096)


def test_depth_choices():
    assert model.ComoRbfModel().depth == 2048
    with pytest.raises(ValueError):
        model.ComoRbfModel(depth=3000)
    assert [model.delay_max(depth) for depth in DEPTHS] == [2047, 4095]


def test_start_delay_bit_11_in_channel_word_1():
    words = model.channel_packet(5, 7, 4095, 3, -1, 2)
    assert (words[1] >> 16) & 0x7FF == 0x7FF
    assert words[2] == 0x1FFFF
    assert model.channel_packet(5, 7, 2047, 3, -1, 2)[2] == 0xFFFF


@pytest.mark.parametrize("depth", DEPTHS)
def test_start_delay_bit_11_taken_at_4096_only(depth):
    bench = Bench(depth=depth)
    bench.reset()
    bench.send(model.channel_packet(3, 10, 3000, 9, -7, 5)
               + model.channel_packet(4, 10, 2047, 9, 100, 5))
    bench.idle(3)
    table = bench.dut.channels[3]
    assert table["start_delay"] == (3000 if depth == 4096 else 3000 & 0x7FF)
    assert table["rate"] == -7 and table["rate_step"] == 5
    assert bench.dut.channels[4]["start_delay"] == 2047
    assert not any(o["rf_error"] for o in bench.trace)


@pytest.mark.parametrize("depth", DEPTHS)
def test_fault_counts_by_depth(depth):
    assert model.fault_count([43, 44], depth) == 0
    assert model.fault_count([2046, 2047, 2047, 2048], depth) == (3 if depth == 2048 else None)
    assert model.fault_count([4094, 4095, 4095, 4096], depth) == (0 if depth == 2048 else 3)
    assert model.fault_count([4095 - i for i in range(30)], depth) == (0 if depth == 2048 else 25)


@pytest.mark.parametrize("depth", DEPTHS)
def test_hold_past_2047_faults_at_2048_only(depth):
    # the failing case of review row Q1: D0 = 2047, S = 0, rate 32767 holds at n = 1
    bench = Bench(depth=depth)
    bench.reset()
    bench.send(model.channel_packet(9, 0, 2047, 3, 32767, 0))
    t0 = start_line(bench, 8, 1 << 9)
    bench.idle(100, bs_valid=1)
    errors = [o["rf_error"] for o in bench.trace]
    delays = model.delay_trajectory(2047, 0, 32767, 0, 64)
    assert delays[:3].tolist() == [2047, 2047, 2048]
    if depth == 2048:
        assert errors[t0 + 2 + 4] == 0 and errors[t0 + 2 + 5] == 1
    else:
        assert not any(errors)


@pytest.mark.parametrize("depth", DEPTHS)
def test_hold_past_the_longest_delay(depth):
    # at 2048 bit 11 is not read, so the start delay is 2046
    bench = Bench(depth=depth)
    bench.reset()
    bench.send(model.channel_packet(30, 100, 4094, 3, 32767, 0))
    t0 = start_line(bench, 40, 1 << 30)
    bench.idle(8 * 40 + 40, bs_valid=1)
    errors = [o["rf_error"] for o in bench.trace]
    delays = model.delay_trajectory(depth - 2, 100, 32767, 0, 320)
    assert model.fault_count(delays, depth) == 104 and delays[104] == depth
    assert errors[t0 + 104 + 4] == 0 and errors[t0 + 104 + 5] == 1


def test_full_line_at_4096_against_literal_reference():
    rng = random.Random(12)
    line_samples = 560
    channels = [{"start_depth": rng.randrange(0, 3000),
                 "start_delay": rng.randrange(1500, 4096),
                 "weight": rng.randrange(1, 16),
                 "rate": rng.randrange(-3000, 3000),
                 "rate_step": rng.randrange(-4, 4)} for _ in range(32)]
    channels[0].update(start_delay=4095, start_depth=0, rate=0, rate_step=0)
    channels[1].update(start_delay=44, start_depth=0, rate=0, rate_step=0)
    channels[2].update(start_delay=4080, start_depth=4200, rate=32767, rate_step=0)
    coefs = [rng.randrange(-2048, 2048) for _ in range(48)]
    bench = Bench(depth=4096)
    bench.reset()
    program(bench, channels, coefs, line_samples, 0xFFFFFFFF)
    bench.idle(3)
    t0 = bench.cycle
    words = [rng.getrandbits(32) for _ in range(8 * line_samples)]
    for word in words:
        bench.step(bs_valid=1, bs_data=word)
    bench.idle(40)
    rf = [o["rf_data"] for o in bench.trace if o["rf_valid"]]
    expected = literal_line(words, line_samples, 0xFFFFFFFF, channels, coefs, 4096)
    assert rf == [v & 0xFFFF for v in expected]
    assert rf != [v & 0xFFFF for v in literal_line(words, line_samples, 0xFFFFFFFF, channels, coefs, 2048)]
    errors = [o["rf_error"] for o in bench.trace]
    faults = [model.fault_count(model.delay_trajectory(
        table["start_delay"], table["start_depth"], table["rate"], table["rate_step"], 8 * line_samples), 4096)
        for table in channels]
    assert faults[2] == 4200 + 2 * 16
    assert errors.index(1) == t0 + min(fault for fault in faults if fault is not None) + 5


@pytest.mark.parametrize("depth", DEPTHS)
def test_memtest_read_cycle_and_address_width(depth):
    bench = Bench(depth=depth)
    bench.reset()
    bench.step(memtest_enable=1, memtest_write=1, memtest_select=6,
               memtest_address=300, memtest_write_data=0x12345678)
    bench.step(memtest_enable=1)
    start = bench.cycle
    bench.step(memtest_enable=1, memtest_read=1, memtest_select=6, memtest_address=300)
    bench.idle(8, memtest_enable=1)
    data = [o["memtest_read_data"] for o in bench.trace[start:]]
    latency = 5 if depth == 2048 else 6
    assert data[:latency] == [0] * latency
    assert data[latency:] == [0x12345678] * (9 - latency)
    assert bench.dut.memory_row(6, 300 % (depth // 8)) == (0x12345678, 0xFFFFFFFF)
    assert not any(o["rf_error"] for o in bench.trace)


@pytest.mark.parametrize("depth", DEPTHS)
def test_memtest_back_to_back_on_one_macro(depth):
    bench = Bench(depth=depth)
    bench.reset()
    first = bench.cycle
    bench.step(memtest_enable=1, memtest_write=1, memtest_select=2,
               memtest_address=17, memtest_write_data=0xA)
    bench.step(memtest_enable=1, memtest_write=1, memtest_read=1, memtest_select=2,
               memtest_address=18, memtest_write_data=0xB)
    bench.step(memtest_enable=1, memtest_read=1, memtest_select=2, memtest_address=17)
    bench.idle(10, memtest_enable=1)
    data = [o["memtest_read_data"] for o in bench.trace[first:]]
    errors = [o["rf_error"] for o in bench.trace[first:]]
    if depth == 2048:
        assert not any(errors)
        assert bench.dut.memory_row(2, 18) == (0xB, 0xFFFFFFFF)
        assert data[6] == 0xB and data[7] == 0xA
    else:
        # the second request is ignored and flagged from its cycle + 2, the third is performed
        assert errors[:3] == [0, 0, 0] and all(errors[3:])
        assert bench.dut.memory_row(2, 18) == (0, 0)
        assert data[:8] == [0] * 8 and data[8:] == [0xA] * 5


def test_memtest_spacing_at_4096():
    bench = Bench(depth=4096)
    bench.reset()
    first = bench.cycle

    # different macros in every cycle, then one macro every second cycle
    for macro in range(8):
        bench.step(memtest_enable=1, memtest_write=1, memtest_select=macro,
                   memtest_address=500 + macro, memtest_write_data=macro + 1)
    reads = bench.cycle
    for macro in range(8):
        bench.step(memtest_enable=1, memtest_read=1, memtest_select=macro,
                   memtest_address=500 + macro)
    spaced = bench.cycle
    for access in ({"memtest_read": 1, "memtest_address": 505},
                   {"memtest_write": 1, "memtest_address": 1, "memtest_write_data": 0x1234},
                   {"memtest_read": 1, "memtest_address": 1},
                   {"memtest_read": 1, "memtest_address": 505}):
        bench.step(memtest_enable=1, memtest_select=5, **access)
        bench.step(memtest_enable=1)
    bench.idle(8, memtest_enable=1)
    assert not any(o["rf_error"] for o in bench.trace)
    data = [o["memtest_read_data"] for o in bench.trace]
    assert data[reads + 6:reads + 14] == list(range(1, 9))
    assert [data[spaced + 6 + 2 * row] for row in range(4)] == [6, 6, 0x1234, 6]

    # a request beside the performed access to the same macro, with the line idle in the next cycle: ignored,
    # and rf_error set in t + 2; the enable low in t - 1 takes the rule away
    bench.step(memtest_enable=0, memtest_write=1, memtest_select=1, memtest_address=5,
               memtest_write_data=0x55)
    bench.step(memtest_enable=1, memtest_write=1, memtest_select=1, memtest_address=6,
               memtest_write_data=0x66)
    bench.idle(4)
    assert not any(o["rf_error"] for o in bench.trace)
    assert bench.dut.memory_row(1, 5) == (0, 0)
    assert bench.dut.memory_row(1, 6) == (0x66, 0xFFFFFFFF)
    assert first < reads


@pytest.mark.parametrize("depth", DEPTHS)
def test_line_writes_rings_of_the_depth(depth):
    rng = random.Random(13)
    line_samples = 560
    ring = depth // 32
    bench = Bench(depth=depth)
    bench.reset()
    words = random_line(bench, rng, line_samples, 7)
    k = 3
    frames = (8 * line_samples - 8 * k + 31) // 32
    for q in range(frames - 1 - ring, frames - 1):
        value, known = bench.dut.memory_row(1, ring * k + q % ring)
        expected = sum(((words[32 * q + 8 * k + i] >> 7) & 1) << i for i in range(32))
        assert (value, known) == (expected, 0xFFFFFFFF), q
    assert bench.dut.memory_row(1, ring * k - 1) == (0, 0)

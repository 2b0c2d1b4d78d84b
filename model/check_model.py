#!/usr/bin/env python3
"""Self-check of the dcmb model against properties taken from the specification."""

import argparse
import math
import os
import sys
from fractions import Fraction

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import dcmb_model as dm  # noqa: E402

# Register values at the first carrier of each segment, as the specification lists them
SEGMENT_START_REGISTER = (0x7FF, 0x6E5, 0x4A0, 0x389, 0x119, 0x736, 0x10B,
                          0x73D, 0x353, 0x5D2, 0x312, 0x7A5, 0x09C)

results = []


def check(name, passed, detail=''):
    results.append(passed)
    print('%s  %s%s' % ('PASS' if passed else 'FAIL', name, ('  (' + detail + ')') if detail and not passed else ''))


# Independent arithmetic

def round_even(value, shift):
    return int(round(Fraction(value, 1 << shift)))


def clamp16(value):
    return max(-32768, min(32767, value))


def floor_log2(value):
    return math.frexp(value)[1] - 1


def signed8(value):
    return value - 256 if value & 0x80 else value


def nearest(value, levels):
    return min(levels, key=lambda level: abs(level - value))


# Port-level helpers

def beat_commands(channel, carrier, symbol, samples):
    commands = []
    for antenna in range(8):
        word = 0
        for segment in range(4):
            real, imag = samples[4 * antenna + segment]
            word |= dm.pack(int(real), int(imag)) << (32 * segment)
        commands.append(['beat', channel, carrier, symbol, word])
    return commands


def setup_commands(channel, config_word, weights=None, init=0):
    commands = [['write', dm.ADDR_INIT_WEIGHT, init, 0xF, None],
                ['write', dm.ADDR_WADDR, channel << 12, 0xF, None],
                ['write', dm.ADDR_WCMD, 3, 0xF, None]]
    for group, branch, value in weights or ():
        commands += [['write', dm.ADDR_WADDR, channel << 12 | group << 5 | branch, 0xF, None],
                     ['write', dm.ADDR_WDATA, value, 0xF, None],
                     ['write', dm.ADDR_WCMD, 2, 0xF, None]]
    commands.append(['write', dm.ADDR_CHAN_CFG + 4 * channel, config_word, 0xF, None])
    return commands


def run_model(commands):
    model = dm.Model()
    lines = model.run_commands(commands)
    outputs = []
    for line in lines:
        if line == 'phase':
            continue
        fields = line.split()
        outputs.append((int(fields[0], 16), int(fields[1], 16), int(fields[2], 16), int(fields[3]),
                        int(fields[4], 16), dm.unpack(int(fields[5], 16))))
    return outputs, model


def config_word(code, step):
    return 1 | step << 4 | 13 << 8 | code << 16


def quantize(values):
    real = np.clip(np.round(values.real * 32768), -32768, 32767).astype(np.int64)
    imag = np.clip(np.round(values.imag * 32768), -32768, 32767).astype(np.int64)
    return np.stack([real, imag], axis=1)


def q14(value):
    return dm.pack(int(round(value.real * 16384)), int(round(value.imag * 16384)))


def random_gains(rng):
    gains = rng.normal(size=32) + 1j * rng.normal(size=32)
    gains[rng.choice(32, 4, replace=False)] *= 0.05
    return gains * math.sqrt(2.0 / np.sum(np.abs(gains) ** 2))


def sent_value(rng, carrier, symbol, code, point):
    kind = dm.carrier_class(carrier, symbol)
    if kind == dm.CLASS_PILOT:
        return complex(dm.pilot_value(carrier), 0)
    if kind != dm.CLASS_DATA:
        return complex(rng.choice((-1, 1)) * dm.PILOT_LEVEL, 0)
    levels = dm.LEVELS[code]
    return complex(levels[point % len(levels)], levels[(point // len(levels)) % len(levels)])


# Checks

def check_constants():
    scale = 32768
    for code, unit in ((0, 1 / (2 * math.sqrt(2))), (1, 1 / (2 * math.sqrt(10))), (2, 1 / (2 * math.sqrt(42)))):
        half = len(dm.LEVELS[code]) // 2
        levels = [round(scale * unit * (2 * i + 1)) for i in range(half)]
        expected = tuple(sorted([-level for level in levels] + levels))
        check('levels of modulation %d from the exact values' % code, dm.LEVELS[code] == expected,
              '%s against %s' % (dm.LEVELS[code], expected))
        thresholds = [round(scale * unit * 2 * i) for i in range(half)]
        expected = tuple(sorted(set([-value for value in thresholds] + thresholds)))
        check('thresholds of modulation %d from the exact values' % code, dm.THRESHOLDS[code] == expected,
              '%s against %s' % (dm.THRESHOLDS[code], expected))
    check('pilot level is 2/3', dm.PILOT_LEVEL == round(scale * 2 / 3), str(dm.PILOT_LEVEL))


def check_decisions():
    # The threshold rule must pick the nearest level except where a threshold,
    # rounded on its own, sits one LSB off the midpoint of the rounded levels.
    for code in (0, 1, 2):
        levels = dm.LEVELS[code]
        wrong = []
        for value in range(-32768, 32768):
            decided = dm.decide(value, code)
            best = nearest(value, levels)
            if decided != best and abs(decided - value) != abs(best - value):
                wrong.append(value)
        allowed = all(min(abs(value - threshold) for threshold in dm.THRESHOLDS[code]) == 0 for value in wrong)
        check('modulation %d decides the nearest level (%d exact threshold values differ)' % (code, len(wrong)),
              allowed and len(wrong) <= 2, str(wrong[:8]))


def check_rounding(rng):
    cases = {(1, 1): 0, (3, 1): 2, (-1, 1): 0, (-3, 1): -2, (5, 2): 1, (6, 2): 2,
             (10, 2): 2, (-6, 2): -2, (-10, 2): -2, (-5, 2): -1, (-7, 2): -2, (7, 0): 7}
    bad = [(value, shift) for (value, shift), result in cases.items() if dm.rne(value, shift) != result]
    check('rne ties go to even', not bad, str(bad))
    values = rng.integers(-(1 << 40), 1 << 40, 20000)
    shifts = rng.integers(0, 30, 20000)
    bad = [(int(v), int(s)) for v, s in zip(values, shifts) if dm.rne(int(v), int(s)) != round_even(int(v), int(s))]
    check('rne against exact rational rounding', not bad, str(bad[:4]))


def check_positions():
    tmcc, ac = dm.TMCC_CARRIERS, dm.AC_CARRIERS
    check('52 TMCC and 104 AC positions', len(tmcc) == 52 and len(ac) == 104, '%d %d' % (len(tmcc), len(ac)))
    check('TMCC and AC positions never meet', not (tmcc & ac))
    check('TMCC and AC never on a scattered pilot', all(k % 3 for k in tmcc | ac))
    check('TMCC and AC inside the band below the continual pilot', max(tmcc | ac) < dm.LAST_CARRIER)
    classes_ok = all(
        dm.carrier_class(k, n) == (dm.CLASS_TMCC if k in tmcc else dm.CLASS_AC)
        for n in range(4) for k in tmcc | ac)
    check('TMCC and AC carriers keep their class in every symbol', classes_ok)
    pilots = [sum(1 for k in range(dm.LAST_CARRIER) if dm.carrier_class(k, n) == dm.CLASS_PILOT) for n in range(4)]
    check('one scattered pilot in 12 carriers', pilots == [468] * 4, str(pilots))
    check('groups: 47 holds 5,499 to 5,616',
          dm.group_of(5498) == 46 and dm.group_of(5499) == 47 and dm.group_of(5616) == 47
          and dm.last_of_group(5616) and not dm.last_of_group(5615) and dm.last_of_group(116)
          and not dm.last_of_group(117))


def check_prbs():
    # Output sequence of x^11 + x^9 + 1 from an all-ones start: s(n+11) = s(n+2) xor s(n)
    sequence = [1] * 11
    while len(sequence) < dm.LAST_CARRIER + 12:
        sequence.append(sequence[-9] ^ sequence[-11])
    starts = tuple(sum(sequence[432 * f + i] << i for i in range(11)) for f in range(13))
    check('PRBS register at each segment start matches the table', starts == SEGMENT_START_REGISTER,
          ' '.join('%03X' % value for value in starts))
    check('model pilot bits follow the recurrence', dm.PILOT_BITS == sequence[:dm.LAST_CARRIER + 1])


def check_exponent(rng):
    powers = [1, 2, 3, (1 << 30) - 1, 1 << 30, (1 << 36) - 1, 1 << 36] + [int(v) for v in rng.integers(1, 1 << 36, 2000)]
    bad = [p for p in powers if dm.power_exponent(p) != floor_log2(p) - 30]
    check('exponent is floor(log2 P) - 30', not bad and dm.power_exponent(0) == -128, str(bad[:4]))
    check('exponent range -30 .. 6', dm.power_exponent(1) == -30 and dm.power_exponent(64 << 30) == 6)


def check_zero_power():
    rng = np.random.default_rng(5)
    init = dm.pack(3000, -1200)
    commands = setup_commands(2, config_word(2, 2), init=init)
    zero = np.zeros((32, 2), dtype=np.int64)
    for carrier in range(0, 4):
        commands += beat_commands(2, carrier, 1, zero)
    commands += [['sync'], ['write', dm.ADDR_CTRL, 1, 0xF, None], ['drain']]
    commands += [['write', dm.ADDR_CHAN_CFG + 8, config_word(2, 2) & ~1, 0xF, None]]
    reads = []
    for branch in rng.choice(32, 6, replace=False):
        commands += [['write', dm.ADDR_WADDR, 2 << 12 | int(branch), 0xF, None],
                     ['write', dm.ADDR_WCMD, 1, 0xF, None]]
        reads.append(['read', dm.ADDR_WDATA, None, None])
        commands.append(reads[-1])
    outputs, _ = run_model(commands)
    check('zero-power carriers have exponent -128 and output 0',
          all(output[4] == 0x80 and output[5] == (0, 0) for output in outputs) and len(outputs) == 4)
    check('zero-power carriers leave weights unchanged', all(read[2] == init for read in reads),
          ' '.join('%08x' % read[2] for read in reads))


def noise_free_run(rng, code, step, symbols, start_error):
    """Run noise-free carriers of channel 1, group 20, through the model; return sent and received."""
    gains = random_gains(rng)
    ideal = np.conj(gains) / np.sum(np.abs(gains) ** 2)
    start = ideal * (1 + start_error * (rng.normal(size=32) + 1j * rng.normal(size=32)))
    weights = [(20, branch, q14(start[branch])) for branch in range(32)]
    commands = setup_commands(1, config_word(code, step), weights=weights)
    sent = []
    point = 0
    for symbol in range(symbols):
        for carrier in range(2340, 2457):
            value = sent_value(rng, carrier, symbol, code, point)
            point += 1
            sent.append(value)
            commands += beat_commands(1, carrier, symbol, quantize(gains * value / 32768))
    outputs, _ = run_model(commands)
    return sent, outputs


def check_noise_free(rng):
    for code in (0, 1, 2):
        sent, outputs = noise_free_run(rng, code, 4, 1, 0.0)
        saturated = sum(1 for output in outputs for part in output[5] if part in (-32768, 32767))
        wrong = 0
        for value, output in zip(sent, outputs):
            if output[3] == dm.CLASS_DATA:
                decided = complex(nearest(output[5][0], dm.LEVELS[code]), nearest(output[5][1], dm.LEVELS[code]))
                wrong += decided != value
            elif abs(complex(*output[5]) - value) > 200:
                wrong += 1
        check('modulation %d, converged weights, no noise: no saturation, every decision right' % code,
              saturated == 0 and wrong == 0 and len(outputs) == len(sent),
              'saturated %d, wrong %d' % (saturated, wrong))


def check_convergence(rng):
    # Start 30% off the ideal weights; the loop must pull the error down.
    for code in (0, 1, 2):
        sent, outputs = noise_free_run(rng, code, 3, 4, 0.3)
        errors = [abs(complex(*output[5]) - value) ** 2 for value, output in zip(sent, outputs)]
        first = np.mean(errors[:117])
        last = np.mean(errors[-117:])
        check('modulation %d loop converges without noise (error power %.0f, then %.0f)' % (code, first, last),
              last < first / 30)


def independent_outputs(runs, step, code):
    """Combine carriers with the next-but-one rule, written from the specification alone.

    runs is a list of (start weights key, carriers); weights persist per key across runs."""
    stored = {}
    outputs = []
    for key, weights, carriers in runs:
        start = stored.get(key, weights)
        current = np.array(start, dtype=np.int64)
        increments = []
        for index, (carrier, symbol, samples) in enumerate(carriers):
            if index >= 2 and increments[index - 2] is not None:
                current = np.clip(current + increments[index - 2], -32768, 32767)
            wr, wi = current[:, 0], current[:, 1]
            xr, xi = samples[:, 0], samples[:, 1]
            output = (clamp16(round_even(int(np.sum(wr * xr - wi * xi)), 14)),
                      clamp16(round_even(int(np.sum(wr * xi + wi * xr)), 14)))
            power = int(np.sum(xr * xr + xi * xi))
            exponent = floor_log2(power) - 30 if power else -128
            outputs.append((output, exponent))
            kind = dm.carrier_class(carrier, symbol)
            if power == 0 or kind in (dm.CLASS_TMCC, dm.CLASS_AC):
                increments.append(None)
                continue
            if kind == dm.CLASS_PILOT:
                target = (dm.PILOT_LEVEL * (1 - 2 * dm.PILOT_BITS[carrier]), 0)
            else:
                target = tuple(dm.LEVELS[code][sum(1 for t in dm.THRESHOLDS[code] if t <= part)] for part in output)
            shift = step + exponent
            scaled = []
            for part in range(2):
                error = target[part] - output[part]
                value = round_even(error, shift) if shift >= 0 else error * 2 ** -shift
                scaled.append(clamp16(value))
            gradient_real = scaled[0] * xr + scaled[1] * xi
            gradient_imag = scaled[1] * xr - scaled[0] * xi
            increments.append(np.stack([[round_even(int(v), 16) for v in gradient_real],
                                        [round_even(int(v), 16) for v in gradient_imag]], axis=1))
        for increment in increments[-2:] if len(increments) >= 2 else increments:
            if increment is not None:
                current = np.clip(current + increment, -32768, 32767)
        stored[key] = current
    return outputs


def noisy_samples(rng, gains, carrier, symbol, code):
    value = sent_value(rng, carrier, symbol, code, int(rng.integers(0, 64)))
    noise = 0.004 * (rng.normal(size=32) + 1j * rng.normal(size=32))
    return quantize(gains * value / 32768 + noise)


def check_update_order(rng):
    code, step = 1, 2
    gains = random_gains(rng)
    start = np.conj(gains) / np.sum(np.abs(gains) ** 2) * 0.8 * np.exp(0.3j)
    weights = [dm.unpack(q14(value)) for value in start]

    # One run of a whole group
    carriers = [(carrier, 6, noisy_samples(rng, gains, carrier, 6, code)) for carrier in range(1170, 1287)]
    commands = setup_commands(0, config_word(code, step), weights=[(10, b, dm.pack(*w)) for b, w in enumerate(weights)])
    for carrier, symbol, samples in carriers:
        commands += beat_commands(0, carrier, symbol, samples)
    outputs, _ = run_model(commands)
    expected = independent_outputs([('run', weights, carriers)], step, code)
    model = [(output[5], signed8(output[4])) for output in outputs]
    check('one run: carrier k sees the updates of carriers 0 .. k-2', model == expected,
          'first difference at carrier %s' % next((i for i, (a, b) in enumerate(zip(model, expected)) if a != b), None))

    # Two channels interleaved: every carrier is a run and sees every earlier update
    commands = setup_commands(0, config_word(code, step), weights=[(10, b, dm.pack(*w)) for b, w in enumerate(weights)])
    commands += setup_commands(3, config_word(code, step), weights=[(10, b, dm.pack(*w)) for b, w in enumerate(weights)])
    runs = []
    for carrier in range(1170, 1210):
        for channel in (0, 3):
            samples = noisy_samples(rng, gains, carrier, 6, code)
            commands += beat_commands(channel, carrier, 6, samples)
            runs.append((channel, weights, [(carrier, 6, samples)]))
    commands += [['sync'], ['write', dm.ADDR_CTRL, 1, 0xF, None], ['drain']]
    outputs, _ = run_model(commands)
    expected = independent_outputs(runs, step, code)
    model = [(output[5], signed8(output[4])) for output in outputs]
    check('interleaved channels: each carrier sees every earlier update', model == expected)


def check_registers():
    commands = [['read', address, None, None] for address in
                (dm.ADDR_ID, dm.ADDR_IDLE, dm.ADDR_CHAN_CFG, dm.ADDR_CHAN_CFG + 60, 0x018)]
    commands += [['write', dm.ADDR_CHAN_CFG + 20, 0xFFFFFFFF, 0xF, None], ['read', dm.ADDR_CHAN_CFG + 20, None, None],
                 ['write', dm.ADDR_WADDR, 0xFFFFFFFF, 0xF, None], ['read', dm.ADDR_WADDR, None, None],
                 ['write', dm.ADDR_WDATA, 0x11111111, 0x7, None], ['read', dm.ADDR_WDATA, None, None]]
    run_model(commands)
    got = [(c[2], c[3]) if c[0] == 'read' else c[4] for c in commands]
    expected = [(0x44434D42, 0), (0xFFFF, 0), (0x20, 0), (0x20, 0), (0, 2),
                0, (0x003FDDA1, 0), 0, (0xF7FF, 0), 2, (0, 0)]
    check('register reset values, clamping, masks and strobes', got == expected, str(got))


def check_refusals():
    # Outcomes that depend on timing must be refused, not guessed.
    gains = random_gains(np.random.default_rng(9))
    samples = quantize(gains * 0.3)
    cases = {
        'host command on a channel that may still drain':
            setup_commands(4, config_word(0, 3)) + beat_commands(4, 116, 0, samples)
            + [['sync'], ['write', dm.ADDR_CHAN_CFG + 16, config_word(0, 3) & ~1, 0xF, None],
               ['read', dm.ADDR_IDLE, None, None]],
        'drain with an open run':
            setup_commands(4, config_word(0, 3)) + beat_commands(4, 5, 0, samples) + [['sync'], ['drain']],
        'FLUSH with beats queued':
            setup_commands(4, config_word(0, 3)) + beat_commands(4, 5, 0, samples)
            + [['write', dm.ADDR_CTRL, 1, 0xF, None]],
        'unknown weights after a core reset':
            setup_commands(4, config_word(0, 3)) + beat_commands(4, 5, 0, samples)
            + [['core_reset', 16], ['write', dm.ADDR_CHAN_CFG + 16, config_word(0, 3), 0xF, None]]
            + beat_commands(4, 6, 0, samples),
    }
    for name, commands in cases.items():
        try:
            run_model(commands)
            refused = False
        except dm.ModelError:
            refused = True
        check('refused: ' + name, refused)


FAULTS = {
    'pilot-level': lambda: setattr(dm, 'PILOT_LEVEL', 21846),
    'prbs-start': lambda: dm.PILOT_BITS.__setitem__(432 * 3, dm.PILOT_BITS[432 * 3] ^ 1),
    'round-half-up': lambda: setattr(dm, 'rne', lambda value, shift: (value + (1 << shift >> 1)) >> shift),
    'update-order': lambda: setattr(dm.Run, 'process', next_carrier_process),
}


def next_carrier_process(self, samples, carrier, config):
    # Deliberately wrong: carrier k sees the update of carrier k-1.
    while self.pending:
        dm.apply_update(self.weights, self.pending.pop(0)[1])
    output, exponent = dm.combine(self.weights, samples)
    target = dm.reference(carrier, self.symbol, output, config) if exponent != -128 else None
    if target is not None:
        self.pending.append((self.count, dm.increments(samples, output, target, config.step, exponent)))
    self.count += 1
    return output, exponent


def main():
    parser = argparse.ArgumentParser(description='Check the dcmb model against properties of the specification.')
    parser.add_argument('--fault', choices=sorted(FAULTS),
                        help='break the model on purpose, to see that the checks catch it')
    args = parser.parse_args()
    if args.fault:
        FAULTS[args.fault]()

    rng = np.random.default_rng(20261221)
    check_constants()
    check_decisions()
    check_rounding(rng)
    check_positions()
    check_prbs()
    check_exponent(rng)
    check_registers()
    check_zero_power()
    check_noise_free(rng)
    check_convergence(rng)
    check_update_order(rng)
    check_refusals()

    failed = results.count(False)
    print('%d checks, %d failed' % (len(results), failed))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())

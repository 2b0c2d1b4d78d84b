#!/usr/bin/env python3
"""Bit-exact model of the dcmb combiner at its ports.

The model takes the bench's stimulus commands in order and gives the demapper
transfers and the register responses. Weights are updated run by run in commit
order, so the model needs no cycle timing. Where the outcome would depend on
timing that the commands do not fix, it raises ModelError instead of guessing.
"""

import argparse
import sys

CHANNELS = 16
GROUPS = 48
BRANCHES = 32
CARRIERS_PER_GROUP = 117
LAST_CARRIER = 5616
SEGMENT_CARRIERS = 432

# Constellation levels and slicer thresholds, Q1.15 on each axis
LEVELS = {
    0: (-11585, 11585),
    1: (-15543, -5181, 5181, 15543),
    2: (-17697, -12641, -7584, -2528, 2528, 7584, 12641, 17697),
}
THRESHOLDS = {
    0: (0,),
    1: (-10362, 0, 10362),
    2: (-15169, -10112, -5056, 0, 5056, 10112, 15169),
}
PILOT_LEVEL = 21845

# Segment number of the f-th segment from the low band edge
SEGMENT_NUMBER = (11, 9, 7, 5, 3, 1, 0, 2, 4, 6, 8, 10, 12)

TMCC_CARRIERS = frozenset((
    70, 133, 233, 410, 476, 587, 697, 787, 947, 1033, 1165, 1289, 1319, 1474,
    1537, 1637, 1814, 1880, 1991, 2101, 2191, 2351, 2437, 2569, 2693, 2723,
    2878, 2941, 3041, 3218, 3284, 3395, 3505, 3595, 3755, 3841, 3973, 4097,
    4127, 4282, 4345, 4445, 4622, 4688, 4799, 4909, 4999, 5159, 5245, 5377,
    5501, 5531))

AC_CARRIERS = frozenset((
    10, 28, 161, 191, 277, 316, 335, 425, 452, 472, 614, 640, 683, 727, 832,
    853, 868, 953, 1012, 1061, 1088, 1144, 1195, 1277, 1394, 1397, 1414, 1432,
    1565, 1595, 1681, 1720, 1739, 1829, 1856, 1876, 2018, 2044, 2087, 2131,
    2236, 2257, 2272, 2357, 2416, 2465, 2492, 2548, 2599, 2681, 2798, 2801,
    2818, 2836, 2969, 2999, 3085, 3124, 3143, 3233, 3260, 3280, 3422, 3448,
    3491, 3535, 3640, 3661, 3676, 3761, 3820, 3869, 3896, 3952, 4003, 4085,
    4202, 4205, 4222, 4240, 4373, 4403, 4489, 4528, 4547, 4637, 4664, 4684,
    4826, 4852, 4895, 4939, 5044, 5065, 5080, 5165, 5224, 5273, 5300, 5356,
    5407, 5489, 5606, 5609))

CLASS_DATA = 0
CLASS_PILOT = 1
CLASS_TMCC = 2
CLASS_AC = 3

# Register map
ADDR_ID = 0x000
ADDR_CTRL = 0x004
ADDR_IDLE = 0x008
ADDR_DROPPED = 0x00C
ADDR_DISCARDED = 0x010
ADDR_DELIVERED = 0x014
ADDR_INIT_WEIGHT = 0x020
ADDR_WADDR = 0x024
ADDR_WDATA = 0x028
ADDR_WCMD = 0x02C
ADDR_CHAN_CFG = 0x100
ID_VALUE = 0x44434D42
CHAN_CFG_RESET = 0x00000020
WADDR_MASK = 0x0000F7FF
OKAY = 0
SLVERR = 2

# Posted commands caught by a core reset within this many cycles are answered
# with SLVERR; after the longer one they have finished. Between the two the
# outcome depends on the crossing, so the model refuses it.
INIT_CAUGHT_CYCLES = 24
POSTED_DONE_CYCLES = 256

# A race command writes only plain storage, so that the two outcomes differ in
# that register alone.
RACE_WRITABLE = (ADDR_INIT_WEIGHT, ADDR_WADDR, ADDR_WDATA)

# Whole carriers of a race_stream command, offered with zero data
RACE_STREAM_CARRIERS = 3


class ModelError(Exception):
    pass


# Arithmetic

def rne(value, shift):
    if shift == 0:
        return value
    quotient, remainder = divmod(value, 1 << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def saturate(value, bits=16):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def pack(real, imag):
    return ((real & 0xFFFF) << 16) | (imag & 0xFFFF)


def unpack(word):
    return signed16(word >> 16), signed16(word)


def power_exponent(power):
    if power == 0:
        return -128
    return power.bit_length() - 1 - 30


def decide(value, code):
    index = sum(1 for threshold in THRESHOLDS[code] if threshold <= value)
    return LEVELS[code][index]


# Carrier positions

def group_of(carrier):
    return min(carrier // CARRIERS_PER_GROUP, GROUPS - 1)


def last_of_group(carrier):
    group = group_of(carrier)
    if group == GROUPS - 1:
        return carrier == LAST_CARRIER
    return carrier == CARRIERS_PER_GROUP * group + CARRIERS_PER_GROUP - 1


def prbs_bits(count=LAST_CARRIER + 1):
    register = 0x7FF
    bits = []
    for _ in range(count):
        bits.append(register & 1)
        feedback = ((register >> 2) ^ register) & 1
        register = (register >> 1) | (feedback << 10)
    return bits


PILOT_BITS = prbs_bits()


def carrier_class(carrier, symbol):
    if carrier == LAST_CARRIER or carrier % 12 == 3 * (symbol % 4):
        return CLASS_PILOT
    if carrier in TMCC_CARRIERS:
        return CLASS_TMCC
    if carrier in AC_CARRIERS:
        return CLASS_AC
    return CLASS_DATA


def pilot_value(carrier):
    return -PILOT_LEVEL if PILOT_BITS[carrier] else PILOT_LEVEL


def segment_number(carrier):
    return SEGMENT_NUMBER[carrier // SEGMENT_CARRIERS]


def layer_code(carrier, config):
    number = segment_number(carrier)
    if number < config.seg_a:
        return config.mod_a
    if number < config.seg_a + config.seg_b:
        return config.mod_b
    return config.mod_c


# Channel configuration

class ChannelConfig:
    def __init__(self, word=CHAN_CFG_RESET):
        self.enable = word & 1
        self.step = min(max((word >> 4) & 0xF, 2), 10)
        self.seg_a = min((word >> 8) & 0xF, 13)
        self.seg_b = min((word >> 12) & 0xF, 13)
        self.mod_a = (word >> 16) & 3
        self.mod_b = (word >> 18) & 3
        self.mod_c = (word >> 20) & 3

    def word(self):
        return (self.enable | self.step << 4 | self.seg_a << 8 | self.seg_b << 12
                | self.mod_a << 16 | self.mod_b << 18 | self.mod_c << 20)


# Datapath of one carrier

def combine(weights, samples):
    sum_real = 0
    sum_imag = 0
    power = 0
    for (weight_real, weight_imag), (real, imag) in zip(weights, samples):
        sum_real += weight_real * real - weight_imag * imag
        sum_imag += weight_real * imag + weight_imag * real
        power += real * real + imag * imag
    output = (saturate(rne(sum_real, 14)), saturate(rne(sum_imag, 14)))
    return output, power_exponent(power)


def reference(carrier, symbol, output, config):
    """Return the slicer's reference d, or None when the carrier updates nothing."""
    kind = carrier_class(carrier, symbol)
    if kind == CLASS_PILOT:
        return (pilot_value(carrier), 0)
    if kind != CLASS_DATA:
        return None
    code = layer_code(carrier, config)
    if code == 3:
        return None
    return (decide(output[0], code), decide(output[1], code))


def scaled_error(error, shift):
    if shift >= 0:
        value = rne(error, shift)
    else:
        value = error << -shift
    return saturate(value)


def increments(samples, output, target, step, exponent):
    shift = step + exponent
    error_real = target[0] - output[0]
    error_imag = target[1] - output[1]
    scaled_real = scaled_error(error_real, shift)
    scaled_imag = scaled_error(error_imag, shift)
    result = []
    for real, imag in samples:
        gradient_real = scaled_real * real + scaled_imag * imag
        gradient_imag = scaled_imag * real - scaled_real * imag
        result.append((rne(gradient_real, 16), rne(gradient_imag, 16)))
    return result


def apply_update(weights, delta):
    for branch, (step_real, step_imag) in enumerate(delta):
        real, imag = weights[branch]
        weights[branch] = (saturate(real + step_real), saturate(imag + step_imag))


def samples_from_beats(beats):
    samples = []
    for data in beats:
        for segment in range(4):
            samples.append(unpack(data >> (32 * segment)))
    return samples


# Runs

class Run:
    def __init__(self, channel, symbol, group, weights):
        self.channel = channel
        self.symbol = symbol
        self.group = group
        self.weights = list(weights)
        self.pending = []
        self.count = 0

    def process(self, samples, carrier, config):
        # Carrier k sees the updates of carriers 0 .. k-2 of its run.
        while self.pending and self.pending[0][0] <= self.count - 2:
            apply_update(self.weights, self.pending.pop(0)[1])
        output, exponent = combine(self.weights, samples)
        target = reference(carrier, self.symbol, output, config) if exponent != -128 else None
        if target is not None:
            delta = increments(samples, output, target, config.step, exponent)
            self.pending.append((self.count, delta))
        self.count += 1
        return output, exponent

    def close(self):
        for _, delta in self.pending:
            apply_update(self.weights, delta)
        self.pending = []
        return self.weights


# The block

class Model:
    def __init__(self):
        # None marks a weight whose value the model cannot know.
        self.weights = [[[None] * BRANCHES for _ in range(GROUPS)] for _ in range(CHANNELS)]
        self.lines = []
        self.posted = None
        self.reset_core()

    # Reset and phase bookkeeping

    def reset_core(self):
        self.config = [ChannelConfig() for _ in range(CHANNELS)]
        self.init_weight = 0
        self.waddr = 0
        self.wdata = 0
        self.dropped = 0
        self.discarded = 0
        self.delivered = 0
        self.unsettled = set()
        self.beat_tags = None
        self.beats = []
        self.run = None
        self.beats_since_sync = set()
        self.committed_since_drain = set()
        self.touched_since_drain = set()

    def core_reset(self):
        self.resolve_posted_at_reset()
        for channel, group in self.touched_since_drain:
            self.weights[channel][group] = [None] * BRANCHES
        self.reset_core()
        self.lines.append('phase')

    def resolve_posted_at_reset(self):
        posted = self.posted
        self.posted = None
        if posted is None:
            return
        command, effect, elapsed, response = posted
        if elapsed >= POSTED_DONE_CYCLES or (effect is None and response == SLVERR):
            fill(command, 4, response)
            return
        if effect is not None and effect[0] == 'init' and elapsed < INIT_CAUGHT_CYCLES:
            fill(command, 4, SLVERR)
            self.weights[effect[1]] = [[None] * BRANCHES for _ in range(GROUPS)]
            return
        raise ModelError('core reset %d cycles after %s: the outcome depends on timing'
                         % (elapsed, format_command(command)))

    def pass_cycles(self, cycles):
        if self.posted is not None:
            command, effect, elapsed, response = self.posted
            self.posted = (command, effect, elapsed + cycles, response)

    def settle_posted(self):
        if self.posted is not None:
            command, _, _, response = self.posted
            fill(command, 4, response)
            self.posted = None

    # FFT port

    def beat(self, channel, carrier, symbol, data):
        self.beats_since_sync.add(channel)
        tags = (channel, carrier, symbol)
        if self.beats and tags != self.beat_tags:
            self.dropped = min(self.dropped + 1, 0xFFFF)
            self.beats = []
        self.beat_tags = tags
        self.beats.append(data)
        if len(self.beats) == 8:
            beats = self.beats
            self.beats = []
            self.commit(channel, carrier, symbol, beats)

    def burst(self, carriers, beats, channel, carrier, symbol):
        if carriers < 1 or not 1 <= beats <= 8:
            raise ModelError('burst of %d carriers of %d beats' % (carriers, beats))
        for index in range(carriers):
            for _ in range(beats):
                self.beat(channel, (carrier + index) % (1 << 13), symbol, 0)

    def commit(self, channel, carrier, symbol, beats):
        config = self.config[channel]
        if not config.enable or carrier > LAST_CARRIER:
            self.discarded = min(self.discarded + 1, 0xFFFF)
            return
        group = group_of(carrier)
        run = self.run
        if run is None or (run.channel, run.symbol, run.group) != (channel, symbol, group):
            self.end_run()
            stored = self.weights[channel][group]
            if any(weight is None for weight in stored):
                raise ModelError('channel %d group %d combined with unknown weights' % (channel, group))
            run = self.run = Run(channel, symbol, group, stored)
        self.committed_since_drain.add(channel)
        self.touched_since_drain.add((channel, group))
        output, exponent = run.process(samples_from_beats(beats), carrier, config)
        self.delivered = (self.delivered + 1) & 0xFFFFFFFF
        self.lines.append('%x %04x %02x %d %02x %08x' % (
            channel, carrier, symbol, carrier_class(carrier, symbol),
            exponent & 0xFF, pack(*output)))
        if last_of_group(carrier):
            self.end_run()

    def end_run(self):
        if self.run is not None:
            run = self.run
            self.weights[run.channel][run.group] = run.close()
            self.run = None

    def sync(self):
        self.settle_posted()
        self.beats_since_sync = set()

    def drain(self):
        if self.run is not None:
            raise ModelError('drain with the run of channel %d group %d still open: its last carriers never come out'
                             % (self.run.channel, self.run.group))
        self.pass_cycles(64)
        self.committed_since_drain = set()
        self.touched_since_drain = set()

    # Idle status

    def channel_idle(self, channel):
        if self.config[channel].enable:
            return False
        if self.run is not None and self.run.channel == channel:
            return False
        if channel in self.committed_since_drain:
            raise ModelError('channel %d may still be draining: drain before asking whether it is idle' % channel)
        return True

    # Register port

    def write(self, address, data, strobe):
        """Return (response, effect) for a register write."""
        if strobe != 0xF:
            return SLVERR, None
        self.unsettled.discard(address)
        if address == ADDR_CTRL:
            if data & 1:
                if self.beats_since_sync:
                    raise ModelError('FLUSH with beats still queued: sync first')
                self.end_run()
            return OKAY, None
        if address == ADDR_INIT_WEIGHT:
            self.init_weight = data
            return OKAY, None
        if address == ADDR_WADDR:
            self.waddr = data & WADDR_MASK
            return OKAY, None
        if address == ADDR_WDATA:
            self.wdata = data
            return OKAY, None
        if address == ADDR_WCMD:
            return self.weight_command(data & 3)
        if ADDR_CHAN_CFG <= address < ADDR_CHAN_CFG + 4 * CHANNELS and address % 4 == 0:
            channel = (address - ADDR_CHAN_CFG) // 4
            old = self.config[channel]
            new = ChannelConfig(data)
            if new.enable != old.enable and channel in self.beats_since_sync:
                raise ModelError('CHAN_CFG[%d] enable changed with its beats queued: sync first' % channel)
            if (new.word() | 1) != (old.word() | 1) and (
                    channel in self.committed_since_drain or channel in self.beats_since_sync):
                raise ModelError('CHAN_CFG[%d] changed with its carriers in flight: drain first' % channel)
            self.config[channel] = new
            return OKAY, None
        return SLVERR, None

    def weight_command(self, operation):
        if operation == 0:
            return OKAY, None
        if self.unsettled:
            raise ModelError('weight command while %s depend on which side of a core reset a race write was taken'
                             % ', '.join('%03x' % address for address in sorted(self.unsettled)))
        channel = (self.waddr >> 12) & 0xF
        group = (self.waddr >> 5) & 0x3F
        branch = self.waddr & 0x1F
        if group >= GROUPS or not self.channel_idle(channel):
            return SLVERR, None
        if operation == 1:
            weight = self.weights[channel][group][branch]
            if weight is None:
                raise ModelError('host read of an unknown weight (channel %d group %d branch %d)'
                                 % (channel, group, branch))
            self.wdata = pack(*weight)
            return OKAY, ('read', channel)
        if operation == 2:
            self.weights[channel][group][branch] = unpack(self.wdata)
            return OKAY, ('write', channel)
        value = unpack(self.init_weight)
        self.weights[channel] = [[value] * BRANCHES for _ in range(GROUPS)]
        return OKAY, ('init', channel)

    def read(self, address):
        if address in self.unsettled:
            raise ModelError('read of %03x, whose value depends on which side of a core reset a race write was taken'
                             % address)
        if address == ADDR_ID:
            return ID_VALUE, OKAY
        if address in (ADDR_CTRL, ADDR_WCMD):
            return 0, OKAY
        if address == ADDR_IDLE:
            return sum(1 << channel for channel in range(CHANNELS) if self.channel_idle(channel)), OKAY
        if address in (ADDR_DROPPED, ADDR_DISCARDED):
            if self.beats_since_sync:
                raise ModelError('counter read with beats still queued: sync first')
            return (self.dropped if address == ADDR_DROPPED else self.discarded), OKAY
        if address == ADDR_DELIVERED:
            if self.beats_since_sync or self.committed_since_drain:
                raise ModelError('DELIVERED read with carriers in flight: sync and drain first')
            return self.delivered, OKAY
        if address == ADDR_INIT_WEIGHT:
            return self.init_weight, OKAY
        if address == ADDR_WADDR:
            return self.waddr, OKAY
        if address == ADDR_WDATA:
            return self.wdata, OKAY
        if ADDR_CHAN_CFG <= address < ADDR_CHAN_CFG + 4 * CHANNELS and address % 4 == 0:
            return self.config[(address - ADDR_CHAN_CFG) // 4].word(), OKAY
        return 0, SLVERR

    # Requests against a reset

    def race_read(self, address):
        data, response = self.read(address)
        if response != OKAY:
            raise ModelError('race request to %03x, which is not answered OKAY' % address)
        return data

    def race(self, command):
        """A request offered around a reset, which the block may take before the reset or after it.

        The expected values are for a request taken before the reset takes
        effect and for one taken after the reset ends. A write taken before a
        core reset is lost with the reset, so its register is unsettled until
        written again or reset. A write taken around an AXI reset is carried
        out either way.
        """
        reset, _, _, cycles, request, address = command[1:7]
        if reset not in ('core', 'axi') or request not in ('read', 'write') or cycles < 8:
            raise ModelError('race %s %s of %d cycles is not one the bench can run' % (reset, request, cycles))
        self.settle_posted()
        if request == 'read':
            before = self.race_read(address)
            if reset == 'core':
                self.core_reset()
            fill(command, 7, before)
            fill(command, 8, self.race_read(address))
            return
        if address not in RACE_WRITABLE:
            raise ModelError('race write to %03x, which is not plain storage' % address)
        before = None
        if reset == 'core':
            self.core_reset()
            before = self.race_read(address)
        response, _ = self.write(address, command[7], command[8])
        after = self.race_read(address)
        if before is None:
            before = after
        elif before != after:
            self.unsettled.add(address)
        fill(command, 9, response)
        fill(command, 10, before)
        fill(command, 11, after)

    # Commands

    def execute(self, command):
        """Carry out one stimulus command and fill in its expected fields where they are None."""
        name = command[0]
        if name == 'beat':
            self.beat(*command[1:5])
        elif name == 'burst':
            self.burst(*command[1:6])
        elif name in ('gap', 'ready', 'measure'):
            pass
        elif name == 'wait':
            self.pass_cycles(command[1])
        elif name in ('write', 'post'):
            self.settle_posted()
            response, effect = self.write(command[1], command[2], command[3])
            if name == 'post':
                self.posted = (command, effect, 0, response)
            else:
                fill(command, 4, response)
        elif name == 'read':
            self.settle_posted()
            data, response = self.read(command[1])
            fill(command, 2, data)
            fill(command, 3, response)
        elif name == 'sync':
            self.sync()
            self.pass_cycles(32)
        elif name == 'drain':
            self.drain()
        elif name == 'core_reset':
            self.core_reset()
        elif name == 'axi_reset':
            pass
        elif name == 'race_stream':
            # The next race's core reset cuts these carriers, so they only add
            # to the phase that it ends.
            self.burst(RACE_STREAM_CARRIERS, 8, *command[1:4])
        elif name == 'race':
            self.race(command)
        else:
            raise ModelError('unknown command %r' % name)

    def run_commands(self, commands):
        for command in commands:
            self.execute(command)
        self.settle_posted()
        return self.lines


def fill(command, index, value):
    if command[index] is None:
        command[index] = value
    elif command[index] != value:
        raise ModelError('%s expects %x, the model gives %x' % (format_command(command), command[index], value))


# Stimulus text

def parse_command(line):
    fields = line.split()
    name = fields[0]
    if name == 'beat':
        return [name, int(fields[1], 16), int(fields[2], 16), int(fields[3], 16), int(fields[4], 16)]
    if name == 'burst':
        return [name, int(fields[1]), int(fields[2]), int(fields[3], 16), int(fields[4], 16), int(fields[5], 16)]
    if name == 'race_stream':
        return [name, int(fields[1], 16), int(fields[2], 16), int(fields[3], 16), int(fields[4])]
    if name in ('write', 'post'):
        return [name, int(fields[1], 16), int(fields[2], 16), int(fields[3], 16), int(fields[4])]
    if name == 'read':
        return [name, int(fields[1], 16), int(fields[2], 16), int(fields[3])]
    if name in ('gap', 'wait', 'ready', 'core_reset', 'axi_reset'):
        return [name, int(fields[1])]
    if name == 'race':
        head = [name, fields[1], int(fields[2]), int(fields[3]), int(fields[4]), fields[5], int(fields[6], 16)]
        if fields[5] == 'read':
            return head + [int(fields[7], 16), int(fields[8], 16)]
        return head + [int(fields[7], 16), int(fields[8], 16), int(fields[9]), int(fields[10], 16), int(fields[11], 16)]
    return [name]


def format_command(command):
    name = command[0]
    if name == 'beat':
        return 'beat %x %04x %02x %032x' % tuple(command[1:5])
    if name == 'burst':
        return 'burst %d %d %x %04x %02x' % tuple(command[1:6])
    if name in ('write', 'post'):
        return '%s %03x %08x %x %d' % tuple(command[:5])
    if name == 'read':
        return 'read %03x %08x %d' % tuple(command[1:4])
    if name == 'race_stream':
        return 'race_stream %x %04x %02x %d' % tuple(command[1:5])
    if name == 'race':
        head = 'race %s %d %d %d %s %03x' % tuple(command[1:7])
        if command[5] == 'read':
            return head + ' %08x %08x' % tuple(command[7:9])
        return head + ' %08x %x %d %08x %08x' % tuple(command[7:12])
    if len(command) > 1:
        return '%s %d' % (command[0], command[1])
    return name


def read_stimulus(path):
    commands = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith('#'):
                commands.append(parse_command(line))
    return commands


def main():
    parser = argparse.ArgumentParser(description='Run the dcmb model on a stimulus file.')
    parser.add_argument('stim')
    parser.add_argument('--exp', help='compare with this expected-output file')
    args = parser.parse_args()

    model = Model()
    try:
        lines = model.run_commands(read_stimulus(args.stim))
    except ModelError as error:
        print('model error: %s' % error, file=sys.stderr)
        return 1

    if args.exp is None:
        sys.stdout.write(''.join(line + '\n' for line in lines))
        return 0
    with open(args.exp) as handle:
        expected = [line.strip() for line in handle if line.strip() and not line.startswith('#')]
    if expected != lines:
        print('%s differs from the model' % args.exp, file=sys.stderr)
        return 1
    print('%s: %d lines match' % (args.exp, len(lines)))
    return 0


if __name__ == '__main__':
    sys.exit(main())

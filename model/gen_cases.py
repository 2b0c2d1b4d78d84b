#!/usr/bin/env python3
"""Write the bench's test cases (tests/cases/NAME.stim and NAME.exp)."""

import argparse
import copy
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import dcmb_model as dm  # noqa: E402

SEED = 20261221
SYMBOL_SECONDS = 1008e-6


def channel_word(enable, step, seg_a=13, seg_b=0, mod_a=2, mod_b=2, mod_c=2):
    return (enable | step << 4 | seg_a << 8 | seg_b << 12
            | mod_a << 16 | mod_b << 18 | mod_c << 20)


def weight_address(channel, group, branch):
    return channel << 12 | group << 5 | branch


def to_q14(value):
    real = int(np.clip(np.round(value.real * 16384), -32768, 32767))
    imag = int(np.clip(np.round(value.imag * 16384), -32768, 32767))
    return dm.pack(real, imag)


# Signals

class Scene:
    """Branch gains and noise of one channel as the FFT cluster delivers it."""

    def __init__(self, rng, snr_db):
        self.rng = rng
        amplitude = rng.lognormal(0.0, 0.25, 8)
        weak = rng.choice(8, 3, replace=False)
        amplitude[weak[0]] *= 0.3
        amplitude[weak[1]] *= 0.15
        amplitude[weak[2]] *= 0.01
        phase = rng.uniform(0.0, 2 * math.pi, 8)
        drift = rng.normal(0.0, 0.2, 8)
        self.delay = np.repeat(rng.uniform(0.0, 0.1e-6, 8), 4)

        # Each antenna's four partial FFTs add up to its full FFT, with the
        # Doppler rotation between time segments.
        antenna = np.arange(32) // 4
        segment = np.arange(32) % 4
        gains = amplitude[antenna] / 4 * np.exp(1j * (phase[antenna] + drift[antenna] * segment))
        self.gains = gains * math.sqrt(2.0 / np.sum(np.abs(gains) ** 2))
        self.noise = math.sqrt(np.mean(np.abs(self.gains) ** 2) * 0.25 / 10 ** (snr_db / 10))

    def gains_at(self, carrier):
        return self.gains * np.exp(-2j * math.pi * carrier * self.delay / SYMBOL_SECONDS)

    def common_weight(self, carrier):
        total = np.sum(self.gains_at(carrier))
        return np.conj(total) * 0.25 / (abs(total) ** 2 * 0.25 + 32 * self.noise ** 2)

    def sent(self, carrier, symbol, config):
        if carrier > dm.LAST_CARRIER:
            return complex(self.rng.choice(dm.LEVELS[2]), self.rng.choice(dm.LEVELS[2])) / 32768
        kind = dm.carrier_class(carrier, symbol)
        if kind == dm.CLASS_PILOT:
            return dm.pilot_value(carrier) / 32768
        if kind != dm.CLASS_DATA:
            return self.rng.choice((-1, 1)) * dm.PILOT_LEVEL / 32768
        code = dm.layer_code(carrier, config)
        levels = dm.LEVELS[2 if code == 3 else code]
        return complex(self.rng.choice(levels), self.rng.choice(levels)) / 32768

    def samples(self, carrier, symbol, config):
        noise = self.noise / math.sqrt(2) * (self.rng.standard_normal(32) + 1j * self.rng.standard_normal(32))
        received = self.gains_at(carrier) * self.sent(carrier, symbol, config) + noise
        return quantize(received)


def quantize(values):
    real = np.clip(np.round(np.real(values) * 32768), -32768, 32767).astype(int)
    imag = np.clip(np.round(np.imag(values) * 32768), -32768, 32767).astype(int)
    return [(int(r), int(i)) for r, i in zip(real, imag)]


def beat_words(samples):
    words = []
    for antenna in range(8):
        word = 0
        for segment in range(4):
            real, imag = samples[4 * antenna + segment]
            word |= dm.pack(real, imag) << (32 * segment)
        words.append(word)
    return words


# Directed carriers

class Update:
    """What the first carrier of a run does to its weights, from the model's arithmetic."""

    def __init__(self, weights, samples, carrier, symbol, config):
        self.output, self.exponent = dm.combine(weights, samples)
        self.target = None
        if self.exponent != -128:
            self.target = dm.reference(carrier, symbol, self.output, config)
        self.error = None
        self.delta = None
        self.gradients = None
        if self.target is None:
            return
        self.shift = config.step + self.exponent
        self.error = (self.target[0] - self.output[0], self.target[1] - self.output[1])
        scaled_real = dm.scaled_error(self.error[0], self.shift)
        scaled_imag = dm.scaled_error(self.error[1], self.shift)
        self.gradients = [(scaled_real * real + scaled_imag * imag, scaled_imag * real - scaled_real * imag)
                          for real, imag in samples]
        self.delta = dm.increments(samples, self.output, self.target, config.step, self.exponent)


def even_tie(gradient):
    """The gradient lies exactly halfway between two increments, and rounding keeps the lower one."""
    return gradient % (1 << 16) == 1 << 15 and (gradient >> 16) % 2 == 0


def first_data_carrier(group, symbol):
    carrier = dm.CARRIERS_PER_GROUP * group
    while dm.carrier_class(carrier, symbol) != dm.CLASS_DATA:
        carrier += 1
    return carrier


# Command list

class Case:
    def __init__(self, name, seed_offset, covers):
        self.name = name
        self.covers = covers
        self.rng = np.random.default_rng(SEED + seed_offset)
        self.commands = []
        self.scenes = {}
        self.config = [dm.ChannelConfig() for _ in range(dm.CHANNELS)]

        # Rough clock count: commands run in sequence, beats in the FFT queue beside them.
        self.time = 0
        self.queue_end = 0
        self.last_run = None
        self.run_length = 0

    def scene(self, channel):
        if channel not in self.scenes:
            self.scenes[channel] = Scene(self.rng, float(self.rng.uniform(25.0, 30.0)))
        return self.scenes[channel]

    def add(self, *command):
        self.commands.append(list(command))

    # Register port

    def write(self, address, data, strobe=0xF, response=None):
        self.add('write', address, data, strobe, response)
        self.time += 16
        if address == dm.ADDR_WCMD and data & 3 == 3:
            self.time += 48
        if address >= dm.ADDR_CHAN_CFG and strobe == 0xF:
            channel = (address - dm.ADDR_CHAN_CFG) // 4
            if channel < dm.CHANNELS and address % 4 == 0:
                self.config[channel] = dm.ChannelConfig(data)

    def post(self, address, data, strobe=0xF):
        self.add('post', address, data, strobe, None)
        self.time += 8
        if address >= dm.ADDR_CHAN_CFG:
            self.config[(address - dm.ADDR_CHAN_CFG) // 4] = dm.ChannelConfig(data)

    def read(self, address, data=None, response=None):
        self.add('read', address, data, response)
        self.time += 16

    def initialize(self, channel, weight):
        self.write(dm.ADDR_INIT_WEIGHT, weight)
        self.write(dm.ADDR_WADDR, weight_address(channel, 0, 0))
        self.write(dm.ADDR_WCMD, 3)

    def start_channel(self, channel, step, carrier, **layers):
        """Initialize a channel from its scene's common weight at one carrier and enable it."""
        scene = self.scene(channel)
        self.initialize(channel, to_q14(scene.common_weight(carrier)))
        self.write(dm.ADDR_CHAN_CFG + 4 * channel, channel_word(1, step, **layers))

    def set_enable(self, channel, enable):
        word = self.config[channel].word() & ~1 | enable
        self.write(dm.ADDR_CHAN_CFG + 4 * channel, word)

    def flush(self):
        self.write(dm.ADDR_CTRL, 1)

    def write_weight(self, channel, group, branch, value):
        self.write(dm.ADDR_WADDR, weight_address(channel, group, branch))
        self.write(dm.ADDR_WDATA, value)
        self.write(dm.ADDR_WCMD, 2)

    def read_weight(self, channel, group, branch):
        self.write(dm.ADDR_WADDR, weight_address(channel, group, branch))
        self.write(dm.ADDR_WCMD, 1)
        self.read(dm.ADDR_WDATA)

    def model_state(self):
        """The model after the commands so far, for values that a case must build on."""
        model = dm.Model()
        model.run_commands(copy.deepcopy(self.commands))
        return model

    # FFT port

    def beats(self, channel, carrier, symbol, samples, antennas=range(8), gap_chance=0.0, longest_gap=0):
        words = beat_words(samples)
        for antenna in antennas:
            self.add('beat', channel, carrier, symbol, words[antenna])
            self.queue_end = max(self.queue_end, self.time) + 2
            if gap_chance and self.rng.random() < gap_chance:
                self.gap(int(self.rng.integers(1, longest_gap + 1)))

    def carrier(self, channel, carrier, symbol, antennas=range(8), gap_chance=0.0, longest_gap=0):
        samples = self.scene(channel).samples(carrier, symbol, self.config[channel])
        self.beats(channel, carrier, symbol, samples, antennas, gap_chance, longest_gap)

        # A run start right after a short run waits for its bank.
        run = (channel, symbol, dm.group_of(carrier))
        if run != self.last_run:
            if self.run_length < 3:
                self.queue_end += 20
            self.last_run = run
            self.run_length = 0
        self.run_length += 1

    def stream(self, channel, symbol, carriers, gap_chance=0.0, longest_gap=0):
        for carrier in carriers:
            self.carrier(channel, carrier, symbol, gap_chance=gap_chance, longest_gap=longest_gap)

    def gap(self, cycles):
        self.add('gap', cycles)
        self.queue_end += cycles

    def burst(self, carriers, beats, channel, carrier, symbol):
        self.add('burst', carriers, beats, channel, carrier, symbol)
        self.queue_end = max(self.queue_end, self.time) + carriers * beats

    # Flow

    def sync(self):
        self.add('sync')
        self.time = max(self.time, self.queue_end) + 32

    def drain(self):
        self.add('drain')
        self.time = max(self.time, self.queue_end + 48) + 64

    def wait(self, cycles):
        self.add('wait', cycles)
        self.time += cycles

    def ready(self, percent):
        self.add('ready', percent)

    def core_reset(self, cycles=16):
        self.add('core_reset', cycles)
        self.time += cycles
        self.queue_end = self.time
        self.config = [dm.ChannelConfig() for _ in range(dm.CHANNELS)]

    def axi_reset(self, cycles=8):
        self.add('axi_reset', cycles)
        self.time += 2 * cycles

    def race(self, reset, phase, offset, cycles, address, data=None, strobe=0xF):
        """A read, or a write when data is given, offered offset cycles from the fall of a reset."""
        if data is None:
            self.add('race', reset, phase, offset, cycles, 'read', address, None, None)
        else:
            self.add('race', reset, phase, offset, cycles, 'write', address, data, strobe, None, None, None)
            self.time += 16
        if reset == 'core':
            self.time += cycles + 24
            self.queue_end = self.time
            self.config = [dm.ChannelConfig() for _ in range(dm.CHANNELS)]
        else:
            self.time += 2 * cycles + 24

    def race_stream(self, channel, carrier, symbol, offset):
        """Whole carriers for the next core race, rst_n falling offset cycles after the second one's first beat."""
        self.add('race_stream', channel, carrier, symbol, offset)
        self.time += 8 + offset

    # Output

    def write_files(self, directory):
        model = dm.Model()
        lines = model.run_commands(self.commands)
        carriers = sum(1 for line in lines if line != 'phase')

        with open(os.path.join(directory, self.name + '.stim'), 'w') as handle:
            handle.write('# %s: written by model/gen_cases.py, seed %d\n' % (self.name, SEED))
            for line in self.covers:
                handle.write('# %s\n' % line)
            for command in self.commands:
                handle.write(dm.format_command(command) + '\n')
        with open(os.path.join(directory, self.name + '.exp'), 'w') as handle:
            handle.write('# %s: %d transfers\n' % (self.name, carriers))
            for line in lines:
                handle.write(line + '\n')

        # The written text must give the same result when read back.
        check = dm.Model()
        again = check.run_commands(dm.read_stimulus(os.path.join(directory, self.name + '.stim')))
        if again != lines:
            raise dm.ModelError('%s.stim does not reproduce its expected outputs' % self.name)
        return carriers, max(self.time, self.queue_end)


# Cases

def workload():
    case = Case('workload', 1, [
        'Specification, the loop and its cycle budget: sustained traffic in the stated',
        'order, measured for throughput (dm_ready always high, no FFT gaps). Four',
        'channel-symbols of three channels, 1,990 carriers, 15 group boundaries.',
        'Carrier classes, layers and pilots: QPSK, 16QAM and 64QAM data, scattered',
        'pilots, the continual pilot at 5,616, TMCC and AC carriers.'])
    case.ready(100)
    case.start_channel(0, 4, 2457, seg_a=1, seg_b=12, mod_a=0, mod_b=2)
    case.start_channel(5, 3, 4914, seg_a=1, seg_b=3, mod_a=0, mod_b=1, mod_c=2)
    case.start_channel(9, 5, 1170, seg_a=1, seg_b=7, mod_a=0, mod_b=1, mod_c=2)
    case.add('measure')
    case.stream(0, 0x20, range(2457, 2925))
    case.stream(5, 0x11, range(4914, 5617))
    case.stream(9, 0x03, range(1170, 1638))
    case.stream(0, 0x21, range(2457, 2808))
    case.sync()
    case.drain()
    case.read(dm.ADDR_DELIVERED)
    case.read(dm.ADDR_DROPPED)
    case.read(dm.ADDR_DISCARDED)
    return case


def backpressure():
    case = Case('backpressure', 2, [
        'Interface, demapper port: dm_ready high in 30% of the cycles. FFT port: random',
        'gaps between beats and carriers. Two channel-symbols alternate in bursts, so runs',
        'end mid-group and their group is loaded again after its write-back',
        '(specification, group switching and the weight store). Then dm_ready in 4% and',
        '7% of the cycles, slower than one carrier per slot, so the output FIFO fills and',
        'the loop holds on it (specification, the loop), checked in full.'])
    case.ready(100)
    case.start_channel(2, 4, 0, seg_a=13, mod_a=1)
    case.start_channel(7, 3, 585, seg_a=0, seg_b=13, mod_b=2)
    case.ready(30)
    first = list(range(0, 234))
    second = list(range(585, 819))
    sources = [(2, 5, first), (7, 6, second)]
    turn = 0
    while first or second:
        channel, symbol, carriers = sources[turn]
        if carriers:
            count = int(case.rng.integers(10, 61))
            case.stream(channel, symbol, carriers[:count], gap_chance=0.03, longest_gap=40)
            del carriers[:count]
        turn ^= 1
    case.sync()
    case.drain()
    case.read(dm.ADDR_DELIVERED)

    # Slow demapper: the beats wait for the FIFO, so sync returns only once
    # most of the carriers have left.
    case.ready(4)
    case.stream(2, 5, range(234, 351))
    case.sync()
    case.ready(7)
    case.stream(7, 6, range(819, 936))
    case.sync()
    case.ready(100)
    case.drain()
    case.read(dm.ADDR_DELIVERED)
    return case


def reset_core():
    case = Case('reset_core', 3, [
        'Specification, clocks, resets and modes (rst_n alone), and interface, requests',
        'that meet: a core reset in mid-traffic with the output slowed (the phase is a',
        'prefix), a beat in the first cycle after the release and a register read right',
        'after it; input rules: a stream resuming at beat 4, dropped when the next tags',
        'arrive (DROPPED 1); a posted channel initialization caught by a core reset',
        '(SLVERR); a run held by a missing carrier at the reset, then re-initialized',
        'weights used exactly. The channel is configured again after every reset.'])

    # Phase 1: reset in mid-traffic
    case.ready(100)
    case.start_channel(4, 4, 0, seg_a=1, seg_b=12, mod_a=0, mod_b=2)
    case.ready(5)
    case.stream(4, 1, range(0, 60))
    case.wait(400)
    case.core_reset()

    # Phase 2: resume at beat 4
    case.carrier(4, 60, 1, antennas=range(4, 8))
    case.read(dm.ADDR_ID)
    case.read(dm.ADDR_CHAN_CFG + 16)
    case.read(dm.ADDR_IDLE)
    case.sync()
    case.ready(100)
    case.initialize(4, to_q14(case.scene(4).common_weight(100) * 0.9))
    case.write(dm.ADDR_CHAN_CFG + 16, channel_word(1, 4, seg_a=1, seg_b=12, mod_a=0, mod_b=2))
    case.stream(4, 1, range(61, 117))
    case.sync()
    case.read(dm.ADDR_DROPPED)
    case.drain()
    case.read(dm.ADDR_DELIVERED)

    # Long command caught by a reset
    case.write(dm.ADDR_INIT_WEIGHT, to_q14(case.scene(6).common_weight(200)))
    case.write(dm.ADDR_WADDR, weight_address(6, 0, 0))
    case.post(dm.ADDR_WCMD, 3)
    case.core_reset()

    # Phase 3: run held by a missing carrier
    case.read(dm.ADDR_WADDR)
    case.read(dm.ADDR_IDLE)
    case.start_channel(6, 3, 117, seg_a=0, seg_b=13, mod_b=1)
    case.stream(6, 2, range(117, 151))
    case.sync()
    case.wait(200)
    case.core_reset()

    # Phase 4: new weights only
    case.read(dm.ADDR_CHAN_CFG + 24)
    case.initialize(6, to_q14(case.scene(6).common_weight(170) * 1.1))
    case.write(dm.ADDR_CHAN_CFG + 24, channel_word(1, 3, seg_a=0, seg_b=13, mod_b=1))
    case.stream(6, 3, range(117, 234))
    case.sync()
    case.drain()
    case.read(dm.ADDR_DELIVERED)
    case.read(dm.ADDR_DROPPED)
    return case


def reset_axi():
    case = Case('reset_axi', 4, [
        'Specification, clocks, resets and modes (axi_rst_n alone), and interface,',
        'requests that meet: AXI resets during traffic (outputs carry on and match), a',
        'read in the first cycle after each release, and a posted configuration write,',
        'weight write and channel initialization cut off by an AXI reset before the',
        'response (each takes effect once, read back afterwards).'])
    case.ready(100)
    case.start_channel(1, 4, 0, seg_a=1, seg_b=12, mod_a=1, mod_b=2)
    case.initialize(8, to_q14(case.scene(8).common_weight(300)))
    case.initialize(10, 0x20000000)

    # Traffic through an AXI reset
    case.stream(1, 9, range(0, 351))
    case.wait(1500)
    case.axi_reset()
    case.read(dm.ADDR_ID)
    case.read(dm.ADDR_CHAN_CFG + 4)
    case.sync()
    case.drain()
    case.read(dm.ADDR_DELIVERED)

    # Posted configuration write
    case.post(dm.ADDR_CHAN_CFG + 32, channel_word(1, 6, seg_a=13, mod_a=2))
    case.axi_reset()
    case.read(dm.ADDR_CHAN_CFG + 32)

    # Posted weight write
    case.write(dm.ADDR_WADDR, weight_address(10, 5, 3))
    case.write(dm.ADDR_WDATA, 0x1234EDCB)
    case.post(dm.ADDR_WCMD, 2)
    case.axi_reset()
    case.read(dm.ADDR_IDLE)
    case.write(dm.ADDR_WDATA, 0)
    case.write(dm.ADDR_WCMD, 1)
    case.read(dm.ADDR_WDATA)

    # Posted initialization
    case.write(dm.ADDR_INIT_WEIGHT, 0x0C00F800)
    case.write(dm.ADDR_WADDR, weight_address(10, 7, 0))
    case.post(dm.ADDR_WCMD, 3)
    case.axi_reset()
    case.read(dm.ADDR_WADDR)
    case.write(dm.ADDR_WCMD, 1)
    case.read(dm.ADDR_WDATA)
    case.write(dm.ADDR_WADDR, weight_address(10, 5, 3))
    case.write(dm.ADDR_WCMD, 1)
    case.read(dm.ADDR_WDATA)

    # Channel 8 runs on the posted configuration
    case.stream(8, 0x40, range(234, 351))
    case.wait(300)
    case.axi_reset(12)
    case.read(dm.ADDR_INIT_WEIGHT)
    case.sync()
    case.drain()
    case.read(dm.ADDR_DELIVERED)
    return case


def host_access():
    case = Case('host_access', 5, [
        'Interface, registers: ID and reset values, strobes other than F, unmapped and',
        'unaligned addresses, writes to read-only registers, STEP and SEG clamping, WADDR',
        'bits that read 0, WCMD 0, FLUSH with no open run. Specification, host access:',
        'weight read, write and initialization against an enabled channel, a disabled',
        'channel whose run is open and a group above 47 (SLVERR, WDATA unchanged), and',
        'against an idle channel (carried out, the next symbol uses the new weights).',
        'Every weight of one group written, with all eight weights of each word read',
        'back after the writes of seven of them and again after the eighth. IDLE at',
        'each step. Input rules: DELIVERED, DROPPED and DISCARDED, with 300 single-beat',
        'carriers dropped one every other cycle, 20 carriers of a disabled channel',
        'discarded, and DROPPED driven to 0xFFFF and held there.'])
    case.ready(100)

    # Reset values
    for address in (dm.ADDR_ID, dm.ADDR_CTRL, dm.ADDR_IDLE, dm.ADDR_DROPPED, dm.ADDR_DISCARDED,
                    dm.ADDR_DELIVERED, dm.ADDR_INIT_WEIGHT, dm.ADDR_WADDR, dm.ADDR_WDATA, dm.ADDR_WCMD):
        case.read(address)
    for channel in range(dm.CHANNELS):
        case.read(dm.ADDR_CHAN_CFG + 4 * channel)

    # Unmapped, unaligned and read-only
    for address in (0x018, 0x01C, 0x030, 0x0FC, 0x140, 0x200, 0xFFC, 0x001, 0x102):
        case.read(address)
    for address in (dm.ADDR_ID, dm.ADDR_IDLE, dm.ADDR_DROPPED, dm.ADDR_DISCARDED, dm.ADDR_DELIVERED,
                    0x030, 0x141, 0x022):
        case.write(address, 0xFFFFFFFF)
    case.read(dm.ADDR_ID)

    # Strobes
    for strobe in (0x0, 0x1, 0x3, 0x7, 0x8, 0xE):
        case.write(dm.ADDR_INIT_WEIGHT, 0xA5A5A5A5, strobe)
    case.read(dm.ADDR_INIT_WEIGHT)
    case.write(dm.ADDR_CHAN_CFG + 36, 0x00000001, 0x1)
    case.write(dm.ADDR_CTRL, 1, 0x1)
    case.write(dm.ADDR_WCMD, 3, 0x1)
    case.read(dm.ADDR_CHAN_CFG + 36)
    case.write(dm.ADDR_INIT_WEIGHT, 0x12345678)
    case.read(dm.ADDR_INIT_WEIGHT)

    # Field masks and clamping
    case.write(dm.ADDR_WADDR, 0xFFFFFFFF)
    case.read(dm.ADDR_WADDR)
    case.write(dm.ADDR_WDATA, 0x89ABCDEF)
    case.read(dm.ADDR_WDATA)
    for word in (0x00000000, 0x00000010, 0x000000B0, 0x000000F0, 0x0000EE50, 0x0000D4A0,
                 0xFFFFFFFE, 0x00000020):
        case.write(dm.ADDR_CHAN_CFG + 36, word)
        case.read(dm.ADDR_CHAN_CFG + 36)
    case.write(dm.ADDR_WCMD, 0)
    case.write(dm.ADDR_CTRL, 0)
    case.write(dm.ADDR_CTRL, 1)

    # Enabled channel: every command refused
    case.start_channel(3, 4, 0, seg_a=1, seg_b=12, mod_a=1, mod_b=2)
    case.read(dm.ADDR_IDLE)
    case.write(dm.ADDR_WDATA, 0x0400FC00)
    case.write(dm.ADDR_WADDR, weight_address(3, 0, 5))
    for operation in (1, 2, 3):
        case.write(dm.ADDR_WCMD, operation)
    case.read(dm.ADDR_WDATA)

    # Group above 47
    for group in (48, 63):
        case.write(dm.ADDR_WADDR, weight_address(5, group, 0))
        for operation in (1, 2, 3):
            case.write(dm.ADDR_WCMD, operation)
    case.read(dm.ADDR_WDATA)

    # Disabled channel with its run still open
    case.stream(3, 0x0A, range(0, 71))
    case.sync()
    case.set_enable(3, 0)
    case.read(dm.ADDR_IDLE)
    case.write(dm.ADDR_WADDR, weight_address(3, 0, 5))
    for operation in (1, 2, 3):
        case.write(dm.ADDR_WCMD, operation)
    case.read(dm.ADDR_WDATA)
    case.flush()
    case.drain()
    case.read(dm.ADDR_IDLE)
    case.read(dm.ADDR_DELIVERED)

    # Idle channel: read, write, and the next symbol uses the new weights
    case.write(dm.ADDR_WCMD, 1)
    case.read(dm.ADDR_WDATA)
    case.write(dm.ADDR_WDATA, 0)
    case.write(dm.ADDR_WCMD, 2)
    case.write(dm.ADDR_WADDR, weight_address(3, 0, 12))
    case.write(dm.ADDR_WDATA, 0x0A00F600)
    case.write(dm.ADDR_WCMD, 2)
    case.write(dm.ADDR_WDATA, 0xFFFFFFFF)
    case.write(dm.ADDR_WCMD, 1)
    case.read(dm.ADDR_WDATA)
    case.write(dm.ADDR_WADDR, weight_address(3, 0, 5))
    case.write(dm.ADDR_WCMD, 1)
    case.read(dm.ADDR_WDATA)
    weight_words(case, 3, 0)
    case.read(dm.ADDR_IDLE)
    case.set_enable(3, 1)
    case.read(dm.ADDR_IDLE)
    case.stream(3, 0x0B, range(0, 117))
    case.sync()
    case.drain()

    # Idle channel: initialization
    case.set_enable(3, 0)
    case.read(dm.ADDR_IDLE)
    case.initialize(3, to_q14(case.scene(3).common_weight(300) * 0.8))
    case.write(dm.ADDR_WADDR, weight_address(3, 47, 31))
    case.write(dm.ADDR_WCMD, 1)
    case.read(dm.ADDR_WDATA)
    case.set_enable(3, 1)
    case.stream(3, 0x0C, range(234, 351))
    case.sync()
    case.drain()

    # Counters
    case.carrier(11, 500, 0x0C)
    case.carrier(3, 6000, 0x0C)
    case.carrier(3, 400, 0x0C, antennas=range(0, 3))
    for index in range(300):
        case.carrier(3, 1000 + index % 2, 0x0D, antennas=range(index % 8, index % 8 + 1))
        case.gap(1)
    case.stream(11, 0x0C, range(600, 620))
    case.stream(3, 0x0C, range(401, 468))
    case.carrier(12, 401, 0x0C)
    case.sync()
    case.read(dm.ADDR_DROPPED)
    case.read(dm.ADDR_DISCARDED)
    case.read(dm.ADDR_IDLE)
    case.drain()
    case.read(dm.ADDR_DELIVERED)
    case.read(dm.ADDR_IDLE)

    # DROPPED saturation. The single-beat carriers of a burst are dropped one
    # a cycle, and a whole carrier of a disabled channel drops the last one.
    case.burst(0xFFFF - case.model_state().dropped, 1, 3, 0, 0x0E)
    case.burst(1, 8, 12, 0, 0x0E)
    case.sync()
    case.read(dm.ADDR_DROPPED)
    case.burst(3, 1, 3, 0, 0x0F)
    case.burst(1, 8, 12, 0, 0x0F)
    case.sync()
    case.read(dm.ADDR_DROPPED)
    case.read(dm.ADDR_DISCARDED)
    return case


def weight_words(case, channel, group):
    """Write every weight of an idle group and read each 256-bit word back whole.

    A host write is a read-modify-write of one macro word, so the other seven
    weights of the word are checked after it. The first weight of each word is
    left at its old value while the other seven are written, then written
    itself. INIT_WEIGHT holds a value that no weight has, so a word part
    refilled from it shows.
    """
    common = case.scene(channel).common_weight(dm.CARRIERS_PER_GROUP * group)
    first = [branch for branch in range(dm.BRANCHES) if branch % 8 == 0]
    rest = [branch for branch in range(dm.BRANCHES) if branch % 8 != 0]
    values = {branch: to_q14(common * (1.1 + 0.01 * branch)) for branch in rest}
    values.update({branch: to_q14(common * (0.9 - 0.01 * branch)) for branch in first})
    old = case.model_state().weights[channel][group]
    marker = dm.pack(32767, -32768)
    if len(set(values.values())) != dm.BRANCHES or marker in values.values() or dm.unpack(marker) in old:
        raise dm.ModelError('weight values of channel %d group %d are not all distinct' % (channel, group))
    if any(dm.pack(*old[branch]) == values[branch] for branch in range(dm.BRANCHES)):
        raise dm.ModelError('a new weight of channel %d group %d equals its old value' % (channel, group))

    case.write(dm.ADDR_INIT_WEIGHT, marker)
    for branches in (rest, first):
        for branch in branches:
            case.write_weight(channel, group, branch, values[branch])
        for branch in range(dm.BRANCHES):
            case.read_weight(channel, group, branch)


def group_switch():
    case = Case('group_switch', 6, [
        'Specification, runs and groups, and group switching and the weight store:',
        'three groups within 32 carriers with a 200-cycle stall, a run that stops',
        'mid-group and resumes, then FLUSH; a new run of the same channel and group',
        'while the previous one drains (all its updates seen); input rules: incomplete',
        'carriers of two channels before whole carriers of a third (DROPPED 2).'])
    case.ready(100)
    case.start_channel(0, 4, 100, seg_a=13, mod_a=1)
    case.start_channel(1, 4, 10, seg_a=13, mod_a=2)
    case.start_channel(2, 3, 0, seg_a=1, seg_b=12, mod_a=0, mod_b=2)
    case.start_channel(3, 2, 0, seg_a=13, mod_a=2)

    case.stream(0, 4, range(100, 121))
    case.gap(200)
    case.stream(0, 4, range(351, 356))
    case.gap(300)
    case.stream(0, 4, range(356, 361))
    case.sync()
    case.flush()
    case.drain()

    case.stream(3, 7, range(0, 61))
    case.stream(3, 8, range(0, 117))
    case.sync()
    case.drain()

    case.carrier(0, 361, 4, antennas=range(0, 3))
    case.carrier(1, 10, 4, antennas=range(0, 3))
    case.stream(2, 1, range(0, 117))
    case.sync()
    case.read(dm.ADDR_DROPPED)
    case.drain()
    case.read(dm.ADDR_DELIVERED)
    return case


def edges():
    case = Case('edges', 7, [
        'Specification, runs and groups: carriers 5,615 and 5,616 of channel 15 (5,616',
        'ends group 47 and is the continual pilot). Input rules: carriers above 5,616,',
        'of a disabled channel and an incomplete one inside a run (the run goes on).',
        'Combining and the weight update: an all-zero carrier (exponent -128, weights',
        'unchanged), one LSB in one branch (exponent -30), full-scale carriers',
        '(exponent 6, saturated output), modulation code 3 in every layer and in one.',
        'Directed updates read back from the host: gradients exactly halfway between two',
        'increments in both lanes and parts (rounded to even), weights at both ends of',
        'Q2.14 pushed further out (saturated), and an unshifted pilot error beyond',
        'Q1.15 of either sign (clamped).'])
    case.ready(100)
    case.start_channel(15, 2, 5590, seg_a=1, seg_b=12, mod_a=0, mod_b=2)
    case.start_channel(12, 5, 0, seg_a=13, mod_a=1)
    case.start_channel(13, 3, 2592, seg_a=13, mod_a=3)
    case.start_channel(14, 4, 1600, seg_a=0, seg_b=5, mod_b=3, mod_c=1)

    # Top of the band, with discarded carriers in the run
    for carrier in range(5590, 5617):
        case.carrier(15, carrier, 0xFF)
        if carrier == 5600:
            case.carrier(15, 5617, 0xFF)
        if carrier == 5605:
            case.carrier(11, 5605, 0xFF)
        if carrier == 5610:
            case.carrier(15, 8191, 0xFF)
        if carrier == 5612:
            case.carrier(14, 5612, 0xFF, antennas=range(0, 5))
    case.sync()
    case.read(dm.ADDR_DISCARDED)
    case.read(dm.ADDR_DROPPED)

    # Zero, one LSB and full scale
    zero = [(0, 0)] * 32
    one = [(0, 0)] * 32
    one[7] = (1, 0)
    full = [(-32768, -32768)] * 32
    loud = [(32767, -32768 if branch % 2 else 32767) for branch in range(32)]
    case.stream(12, 0x02, range(0, 100))
    for carrier, samples in ((100, zero), (101, one), (102, zero), (103, one)):
        case.beats(12, carrier, 0x02, samples)
    case.stream(12, 0x02, range(104, 110))
    for carrier, samples in ((110, full), (111, loud), (112, full)):
        case.beats(12, carrier, 0x02, samples)
    case.stream(12, 0x02, range(113, 117))
    case.sync()
    case.drain()
    case.write(dm.ADDR_CHAN_CFG + 48, case.config[12].word() & ~1)
    case.write(dm.ADDR_WADDR, weight_address(12, 0, 7))
    case.write(dm.ADDR_WCMD, 1)
    case.read(dm.ADDR_WDATA)

    # Modulation code 3
    case.stream(13, 0x05, range(2592, 2691))
    case.stream(14, 0x06, range(1600, 1700))
    case.stream(14, 0x06, range(2160, 2250))
    case.sync()
    case.flush()
    case.drain()

    directed_updates(case, 10, 0x10)
    case.read(dm.ADDR_DELIVERED)
    case.read(dm.ADDR_DISCARDED)
    return case


def directed_updates(case, channel, symbol):
    """Three short runs that reach the corners of the weight update.

    Every carrier here is the first or second of its run, so it is combined
    with the weights as the host set them. They are read back once the
    channel is idle again.
    """
    word = channel_word(1, 2, seg_a=13, mod_a=0)
    config = dm.ChannelConfig(word)
    start = (2796, 0)

    # Power-of-two samples make the gradients exact multiples of a power of
    # two, so some fall exactly halfway between two increments.
    tie_group = 30
    tie_carrier = first_data_carrier(tie_group, symbol)
    weights = [start] * dm.BRANCHES
    for _ in range(10000):
        tie_samples = []
        for _ in range(dm.BRANCHES):
            magnitude = 1 << int(case.rng.integers(9, 16))
            value = -magnitude if magnitude == 1 << 15 or case.rng.random() < 0.5 else magnitude
            tie_samples.append((value, 0) if case.rng.random() < 0.5 else (0, value))
        update = Update(weights, tie_samples, tie_carrier, symbol, config)
        if update.gradients is None:
            continue
        picks = [next((branch for branch in range(16 * lane, 16 * lane + 16)
                       if even_tie(update.gradients[branch][part])), None)
                 for lane in range(2) for part in range(2)]
        if None not in picks:
            break
    else:
        raise dm.ModelError('no carrier with even ties in both lanes and both parts')
    tie_branches = sorted(set(picks))

    # Weights at the ends of Q2.14, pushed further out by their increments
    saturation_group = 31
    saturation_carrier = first_data_carrier(saturation_group, symbol)
    corners = {2: (32767, 32767), 5: (-32768, -32768), 18: (32767, -32768), 21: (-32768, 32767)}
    weights = [corners.get(branch, start) for branch in range(dm.BRANCHES)]
    for _ in range(10000):
        saturation_samples = quantize(case.rng.normal(0.0, 0.06, dm.BRANCHES)
                                      + 1j * case.rng.normal(0.0, 0.06, dm.BRANCHES))
        update = Update(weights, saturation_samples, saturation_carrier, symbol, config)
        if update.delta is not None and all(
                dm.saturate(weight + step) != weight + step
                for branch in corners
                for weight, step in zip(weights[branch], update.delta[branch])):
            break
    else:
        raise dm.ModelError('no carrier saturates every corner weight')

    # Two pilots of opposite sign with the output near the other pilot level.
    # Samples of 3,000 give the exponent -2, so with STEP 2 the error is not
    # shifted, and at 38,228 it must be clamped to Q1.15.
    clamp_group = 32
    pilots = [carrier for carrier in range(dm.CARRIERS_PER_GROUP * clamp_group,
                                           dm.CARRIERS_PER_GROUP * (clamp_group + 1))
              if dm.carrier_class(carrier, symbol) == dm.CLASS_PILOT]
    clamp_carriers = sorted((next(carrier for carrier in pilots if dm.pilot_value(carrier) > 0),
                             next(carrier for carrier in pilots if dm.pilot_value(carrier) < 0)))
    clamp_samples = []
    for carrier in clamp_carriers:
        level = 3000 if dm.pilot_value(carrier) < 0 else -3000
        samples = [(level, 0)] * dm.BRANCHES
        update = Update([start] * dm.BRANCHES, samples, carrier, symbol, config)
        if update.shift != 0 or abs(update.error[0]) <= 32768:
            raise dm.ModelError('pilot %d does not overflow the unshifted error' % carrier)
        clamp_samples.append(samples)

    case.initialize(channel, dm.pack(*start))
    for branch, value in corners.items():
        case.write(dm.ADDR_WADDR, weight_address(channel, saturation_group, branch))
        case.write(dm.ADDR_WDATA, dm.pack(*value))
        case.write(dm.ADDR_WCMD, 2)
    case.write(dm.ADDR_CHAN_CFG + 4 * channel, word)
    case.beats(channel, tie_carrier, symbol, tie_samples)
    case.beats(channel, saturation_carrier, symbol, saturation_samples)
    for carrier, samples in zip(clamp_carriers, clamp_samples):
        case.beats(channel, carrier, symbol, samples)
    case.sync()
    case.flush()
    case.drain()

    case.set_enable(channel, 0)
    for group, branches in ((tie_group, tie_branches), (saturation_group, sorted(corners)),
                            (clamp_group, (0, 16))):
        for branch in branches:
            case.write(dm.ADDR_WADDR, weight_address(channel, group, branch))
            case.write(dm.ADDR_WCMD, 1)
            case.read(dm.ADDR_WDATA)


def interleaved():
    case = Case('interleaved', 8, [
        'Interface, FFT port: carrier-interleaved order of four channels, so every',
        'carrier is a run of one and sees every earlier update of its group',
        '(specification, update order). Correctness at the lower rate. Then sixteen',
        'rounds of 32 runs of one carrier over all sixteen channels, so that every entry',
        'of the weight store\'s run queue has held every channel, with IDLE read after',
        'each round once every channel is disabled and drained.'])
    case.ready(100)
    case.start_channel(0, 3, 200, seg_a=13, mod_a=0)
    case.start_channel(1, 4, 200, seg_a=13, mod_a=1)
    case.start_channel(2, 5, 200, seg_a=13, mod_a=2)
    case.start_channel(3, 4, 200, seg_a=0, seg_b=13, mod_b=2)
    for carrier in range(200, 250):
        for channel in range(4):
            case.carrier(channel, carrier, 7)
    case.sync()
    case.flush()
    case.drain()
    case.read(dm.ADDR_DELIVERED)

    # Run queue wrap. Each round pushes exactly 32 runs, so entry e of the
    # queue gets channel (e + round) mod 16, offset by where the pointer stood.
    for channel in range(4, dm.CHANNELS):
        case.initialize(channel, to_q14(case.scene(channel).common_weight(300)))
        case.write(dm.ADDR_CHAN_CFG + 4 * channel, channel_word(0, 2 + channel % 8, seg_a=13, mod_a=channel % 3))
    for round_number in range(16):
        for channel in range(dm.CHANNELS):
            case.set_enable(channel, 1)
        for index in range(32):
            case.carrier((round_number + index) % 16, 300 + index // 16, 8 + round_number)
        case.sync()
        case.flush()
        case.drain()
        for channel in range(dm.CHANNELS):
            case.set_enable(channel, 0)
        case.read(dm.ADDR_IDLE)
    case.read(dm.ADDR_DELIVERED)
    return case


def reset_race():
    case = Case('reset_race', 11, [
        'Interface, requests that meet, and specification, clocks, resets and modes: a',
        'read of CHAN_CFG[5] and, on its own, a write of INIT_WEIGHT offered at every clk',
        'cycle from 2 before to 8 after rst_n falls, and at every axi_clk cycle from 2',
        'before to 6 after axi_rst_n falls, with the fall on either phase of axi_clk. No',
        'request may be taken while its reset is in effect. One taken before the core',
        'reset ends OKAY with the old value or SLVERR with data 0, and the reset clears',
        'the write. One taken before the AXI reset ends OKAY or loses its response, and',
        'the write is carried out. One not taken is held and answered normally after',
        'the release. Each read around a core reset also has channel 5 enabled and three',
        'whole carriers of a new group offered one beat a cycle, with rst_n falling from',
        '2 cycles before to 8 after the second carrier\'s first beat (the read\'s offset).',
        'No beat may be taken while the core reset is in effect. Then a short stream of',
        'channel 5.'])
    channel = 5
    address = dm.ADDR_CHAN_CFG + 4 * channel
    word = channel_word(0, 7, seg_a=3, seg_b=9, mod_a=1, mod_b=0, mod_c=2)
    case.ready(100)
    case.initialize(channel, to_q14(case.scene(channel).common_weight(0)))
    trial = 0
    group = 0
    for reset, offsets, cycles in (('core', range(-2, 9), 24), ('axi', range(-2, 7), 12)):
        for phase in (0, 1):
            for offset in offsets:
                # A core reset leaves the weights of the stream's group
                # unknown, so every stream takes a group of its own.
                if reset == 'core':
                    case.write(address, word | 1)
                    case.race_stream(channel, dm.CARRIERS_PER_GROUP * group, 0x31, offset)
                    group += 1
                elif case.config[channel].word() != word:
                    case.write(address, word)
                case.race(reset, phase, offset, cycles, address)
                case.race(reset, phase, offset, cycles, dm.ADDR_INIT_WEIGHT, 0x3C5A0000 + trial)
                trial += 1

    case.start_channel(channel, 4, 0, seg_a=13, mod_a=1)
    case.stream(channel, 0x30, range(0, 12))
    case.sync()
    case.flush()
    case.drain()
    case.read(dm.ADDR_DELIVERED)
    return case


CASES = (workload, backpressure, reset_core, reset_axi, host_access, group_switch, edges, interleaved, reset_race)


def main():
    parser = argparse.ArgumentParser(description='Write the bench test cases.')
    parser.add_argument('--out', default='tests/cases')
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for build in CASES:
        case = build()
        carriers, cycles = case.write_files(args.out)
        print('%-13s %5d carriers  about %6d clk cycles' % (case.name, carriers, cycles))
    return 0


if __name__ == '__main__':
    sys.exit(main())

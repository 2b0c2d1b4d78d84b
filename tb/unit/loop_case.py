#!/usr/bin/env python3
"""Write the stimulus and expected outputs of the loop bench for one or two lanes."""

import argparse
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, '..', '..', 'model'))
import dcmb_model as dm  # noqa: E402
import gen_cases as gc  # noqa: E402


class Stimulus:
    def __init__(self, seed):
        self.rng = np.random.default_rng(seed)
        self.lines = []
        self.scenes = {}
        self.config = {}

    def write(self, address, data, response=0):
        self.lines.append('write %03x %08x f %d' % (address, data, response))

    def configure(self, channel, word):
        scene = self.scenes[channel] = gc.Scene(self.rng, 28.0)
        self.config[channel] = dm.ChannelConfig(word)
        self.write(dm.ADDR_INIT_WEIGHT, gc.to_q14(scene.common_weight(2800)))
        self.write(dm.ADDR_WADDR, channel << 12)
        self.write(dm.ADDR_WCMD, 3)
        self.write(dm.ADDR_CHAN_CFG + 4 * channel, word)

    def carrier(self, channel, carrier, symbol, beats=8):
        scene = self.scenes[channel]
        words = gc.beat_words(scene.samples(carrier, symbol, self.config[channel]))
        for word in words[:beats]:
            self.lines.append('beat %x %04x %02x %032x' % (channel, carrier, symbol, word))

    def command(self, text):
        self.lines.append(text)


def build(lanes):
    stim = Stimulus(20261221 + lanes)
    first, second, third = (0, 3, 7) if lanes == 1 else (0, 9, 15)
    stim.command('ready 100')
    stim.configure(first, gc.channel_word(1, 6, seg_a=5, seg_b=4, mod_a=0, mod_b=1, mod_c=2))
    stim.configure(second, gc.channel_word(1, 4))
    stim.configure(third, gc.channel_word(1, 8, seg_a=2, seg_b=2, mod_a=1, mod_b=3, mod_c=0))

    # runs across three group ends, then the top band edge
    for carrier in range(100, 360):
        stim.carrier(first, carrier, 1)
    for carrier in range(5480, 5617):
        stim.carrier(second, carrier, 2)

    # runs of one carrier each, with the demapper slowed down
    stim.command('ready 60')
    for carrier in range(600, 630):
        stim.carrier(first, carrier, 3)
        stim.carrier(third, carrier, 3)
    stim.command('ready 100')

    # a dropped carrier, a discarded one, and gaps
    for carrier in range(0, 41):
        stim.carrier(third, carrier, 4)
    stim.carrier(third, 41, 4, beats=3)
    stim.carrier(third, 42, 4)
    stim.carrier(second, 5620, 4)
    stim.command('gap 40')
    for carrier in range(43, 60):
        stim.carrier(third, carrier, 4)

    # The run stops inside its group, so only a flush brings its last carriers out.
    stim.command('sync')
    stim.write(dm.ADDR_CTRL, 1)
    stim.command('drain')
    return stim.lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--lanes', type=int, choices=(1, 2), default=2)
    parser.add_argument('--out', required=True, help='path prefix of the .stim and .exp files')
    args = parser.parse_args()

    lines = build(args.lanes)
    model = dm.Model()
    expected = model.run_commands([dm.parse_command(line) for line in lines])
    with open(args.out + '.stim', 'w') as handle:
        handle.write(''.join(line + '\n' for line in lines))
    with open(args.out + '.exp', 'w') as handle:
        handle.write(''.join(line + '\n' for line in expected))
    print('%s: %d commands, %d outputs' % (args.out, len(lines), len(expected)))
    return 0


if __name__ == '__main__':
    sys.exit(main())

#!/usr/bin/env python3
# Reference model self-test

import argparse
import filecmp
import os
import sys
import tempfile
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from eom_model import (SampleSide, ChannelConfig, q_table, fit_record, ddj_packet, end_word,  # noqa: E402
                       sweep_codes, PRBS_TAPS, LOCKED, PATTERN_USER)
from lane import Lane  # noqa: E402
import make_cases  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(HERE, '..', 'tests', 'cases')
FAILURES = []


def check(name, condition, detail=''):
    print('%-44s %s %s' % (name, 'pass' if condition else 'FAIL', detail), flush=True)
    if not condition:
        FAILURES.append(name)


# file readers
def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split('//')[0].strip()
            if line:
                values.append([int(field, 16) for field in line.split()])
    return values


def read_sequence(path):
    with open(path) as handle:
        return [line.split() for line in handle if line.strip() and not line.startswith('#')]


# replay a case from its files alone
class Replay:
    def __init__(self, folder):
        self.folder = folder
        self.writes = [tuple(pair) for pair in read_hex(os.path.join(folder, 'config.hex'))]
        self.sequence = read_sequence(os.path.join(folder, 'sequence.txt'))
        self.words = []
        self.windows = []
        for index in range(4):
            words = read_hex(os.path.join(folder, 'ch%d_words.hex' % index))
            self.words.append([row[0] for row in words])
            self.windows.append([tuple(row) for row in read_hex(
                os.path.join(folder, 'ch%d_windows.hex' % index))])
        self.registers = {}
        self.next_window = [0] * 4
        self.sides = [None] * 4
        self.table = [0] * 256
        self.output = []

    def apply(self, address, value):
        self.registers[address] = value
        if 0x0400 <= address < 0x0800:
            self.table[(address - 0x400) >> 2] = value & 0xFFFF
        if 0x1000 <= address < 0x1400 and (address & 0xFF) == 0x14:
            channel = (address - 0x1000) >> 8
            pointer = self.registers.get(0x1010 + 0x100 * channel, 0)
            self.patterns[channel][pointer & 0xFF] = value
            self.registers[0x1010 + 0x100 * channel] = (pointer + 1) & 0xFF

    def configure(self):
        self.patterns = [[0] * 256 for _ in range(4)]
        for address, value in self.writes:
            self.apply(address, value)
        for channel in range(4):
            self.configure_channel(channel)

    def configure_channel(self, channel):
        base = 0x1000 + 0x100 * channel
        if base not in self.registers:
            self.sides[channel] = None
            return
        word = self.registers[base]
        pattern = min(word & 7, PATTERN_USER)
        length = (self.registers.get(base + 0xC, 31) | 31) + 1
        bits = [(self.patterns[channel][k >> 5] >> (k & 31)) & 1 for k in range(length)]
        config = ChannelConfig(pattern=pattern, gain_p=(word >> 4) & 7,
                               gain_i=(word >> 8) & 7, dwell=self.registers[base + 4],
                               settle=self.registers[base + 8], user_pattern=bits)
        if self.sides[channel] is None:
            self.sides[channel] = SampleSide(config)
        else:
            self.sides[channel].config = config

    # A channel register written between sweeps acts from the next valid word, and a pattern word
    # returns the checker to its search. A broadcast write goes to every running channel.
    def write(self, address, value):
        if 0x1400 <= address < 0x1500:
            for channel in range(4):
                if self.sides[channel] is not None:
                    self.write(0x1000 + 0x100 * channel + (address & 0xFF), value)
            return
        if not 0x1000 <= address < 0x1400:
            self.registers[address] = value
            return
        channel = (address - 0x1000) >> 8
        self.apply(address, value)
        if self.sides[channel] is None:
            return
        self.configure_channel(channel)
        if (address & 0xFF) == 0x14:
            self.sides[channel].restart_search()

    def window_words(self, channel):
        first, count, code, kind = self.windows[channel][self.next_window[channel]]
        self.next_window[channel] += 1
        return self.words[channel][first:first + count], code, kind

    def acquire(self):
        for channel in range(4):
            side = self.sides[channel]
            position = self.next_window[channel]
            if side is None or position >= len(self.windows[channel]):
                continue
            if self.windows[channel][position][3] == 0:
                words, _, _ = self.window_words(channel)
                for word in words:
                    side.step(word)

    def sweep(self, start, resets):
        enable = (start >> 4) & 0xF
        active = 0
        for channel in range(4):
            if self.sides[channel] is not None and (enable >> channel) & 1:
                active |= 1 << channel
        registers = self.registers
        codes = [(registers[0x18], True)] + [(code, False) for code in sweep_codes(
            registers[0x0C], registers[0x10], registers[0x14])]
        dropped = 0
        for code, reference in codes:
            group = []
            for channel in range(4):
                if not (active >> channel) & 1 or (dropped >> channel) & 1:
                    continue
                window = self.next_window[channel]
                reset = resets.get((channel, window))
                words, window_code, kind = self.window_words(channel)
                if window_code != code:
                    raise ValueError('window code %02x, sweep code %02x' % (window_code, code))
                if reset == 'core_reset':
                    for other in range(4):
                        if other > channel and (active >> other) & 1:
                            self.next_window[other] += 1
                    for side in self.sides:
                        if side is not None:
                            side.reset()
                    self.sides = [None] * 4
                    self.output.extend(word for packet in self.pending for word in packet)
                    return
                if reset == 'rx_reset':
                    dropped |= 1 << channel
                    self.sides[channel].reset()
                    continue
                side = self.sides[channel]
                banks = side.run_dwell(code, reference, words, timeout=(kind == 2))
                if reference:
                    group.append(ddj_packet(banks, channel, code, side.reference_flags))
                else:
                    group.append(fit_record(banks[0], channel, side.k, self.table))
            self.pending.extend(group)
        self.output.extend(word for packet in self.pending for word in packet)
        self.output.append(end_word(active, dropped))

    def run(self):
        actions = self.sequence
        for position, action in enumerate(actions):
            verb = action[0]
            if verb == 'reset':
                self.sides = [None] * 4
            elif verb == 'config':
                self.configure()
            elif verb == 'acquire':
                self.acquire()
            elif verb == 'write':
                self.write(int(action[1], 16), int(action[2], 16))
            elif verb == 'rx_pulse':
                for channel in range(4):
                    if self.sides[channel] is not None and (int(action[1], 16) >> channel) & 1:
                        self.sides[channel].reset()
            elif verb == 'start':
                resets = {}
                for later in actions[position + 1:]:
                    if later[0] in ('rx_reset', 'core_reset'):
                        resets[(int(later[1]), int(later[2]))] = later[0]
                    if later[0].startswith('expect'):
                        break
                self.pending = []
                self.sweep(int(action[1], 16), resets)
        return self.output


def compare_case(folder, corrupt=False):
    expected = [row[0] for row in read_hex(os.path.join(folder, 'expected.hex'))]
    optional = read_hex(os.path.join(folder, 'optional.hex'))
    if corrupt and expected:
        expected[len(expected) // 2] ^= 1 << 7
    replayed = Replay(folder).run()
    if replayed == expected:
        return True, '%d words' % len(expected)
    for index, (left, right) in enumerate(zip(replayed, expected)):
        if left != right:
            return False, 'word %d: replay %08x, file %08x' % (index, left, right)
    return False, 'length %d against %d (optional ranges %d)' % (len(replayed), len(expected),
                                                                 len(optional))


# unit checks
def prbs_period(pattern):
    n, _ = PRBS_TAPS[pattern]
    side = SampleSide(ChannelConfig(pattern=pattern))
    side.generator = 1
    start = side.generator
    for step in range(1, 1 << n):
        side.generate(1)
        if side.generator == start:
            return step
    return None


def ideal_record(sigma, left, right, uis, k=4):
    import math
    record = [(0x7C << 16) | (3 << 30) | k]
    errors = []
    for i in range(16):
        tail = 0.5 * math.erfc((i - left) / sigma / math.sqrt(2)) + \
            0.5 * math.erfc((right - i) / sigma / math.sqrt(2))
        errors.append(int(uis * 0.5 * min(1.0, tail)))
    for q in range(k):
        record.extend(errors if q == 0 else [0] * 16)
    record.extend([uis] + [0] * (k - 1))
    return record


def signed16(value):
    return value - 0x10000 if value & 0x8000 else value


def unit_checks():
    for pattern in (0, 1, 2, 3):
        n, _ = PRBS_TAPS[pattern]
        check('PRBS%d period' % n, prbs_period(pattern) == (1 << n) - 1)

    table = q_table()
    check('Q table monotonic', all(a <= b for a, b in zip(table, table[1:])))
    check('Q table entry 64', table[64] == 2476, str(table[64]))

    packet = fit_record(ideal_record(1.5, -0.5, 15.5, 1 << 26), 0, 4, table)
    rj = signed16(packet[3] >> 16) / 256
    dj = signed16(packet[3] & 0xFFFF) / 256
    check('fit of an ideal bathtub', packet[0] & 7 == 7 and abs(rj - 1.5) < 0.15 and abs(dj) < 0.6,
          'RJ %.3f DJ %.3f phases' % (rj, dj))
    packet = fit_record(ideal_record(0.1, -0.5, 15.5, 1 << 26), 0, 4, table)
    check('5 ps RJ flagged invalid', packet[0] & 7 == 0)

    banks = [[0] * 256, [0] * 256]
    banks[0][0], banks[0][1] = 4, (-8) & 0xFFFFFFFF
    banks[1][2], banks[1][3] = 3, 7
    packet = ddj_packet(banks, 1, 0x7C, 0b10)
    check('DDJ of two histories', packet == [0x267C8002, (1109 << 16) | 2],
          '%08x %08x' % tuple(packet))
    packet = ddj_packet(banks, 1, 0x7C, 0b01)
    check('DDJ word 0 with the time-out flag', packet[0] == 0x267C2002, '%08x' % packet[0])

    # Time out a reference dwell in its counting words
    lane = Lane(11, pattern=5, rj=0.05)
    side = SampleSide(ChannelConfig(pattern=5, settle=64, dwell=256))
    for word in lane.words(512, 0x80):
        side.step(word)
    side.run_dwell(0x7C, True, lane.words(64 + 100, 0x7C), timeout=True)
    check('reference dwell time-out flagged', side.reference_flags == 0b01,
          'flags %d' % side.reference_flags)
    side.run_dwell(0x7C, True, lane.words(64 + 256, 0x7C))
    check('full reference dwell flagged complete', side.reference_flags == 0b10,
          'flags %d' % side.reference_flags)

    for offset in (5000, -5000):
        lane = Lane(7, pattern=5, rj=0.05, ppm=offset)
        side = SampleSide(ChannelConfig(pattern=5))
        for word in lane.words(1024, 0x80):
            side.step(word)
        frequency = side.freq / 65536
        check('loop holds %+d ppm' % offset, side.plock and side.state == LOCKED
              and abs(abs(frequency) - 0.64) < 0.02, 'F %.3f phase per word' % frequency)

    for value in (0, (1 << 128) - 1):
        for pattern in (0, 5, PATTERN_USER):
            side = SampleSide(ChannelConfig(pattern=pattern))
            for _ in range(512):
                side.step(value)
            check('constant %d, pattern %d never locks' % (value & 1, pattern),
                  not side.plock and side.state != LOCKED)

    check('end-of-sweep word', end_word(0xF, 0x2) == 0xF0000F21)


def regeneration_check():
    with tempfile.TemporaryDirectory() as folder:
        for run in make_cases.runs():
            if run.name not in ('b2b', 'timeout'):
                continue
            run.simulate()
            make_cases.write_run(run, os.path.join(folder, run.name))
            names = sorted(os.listdir(os.path.join(folder, run.name)))
            same = all(filecmp.cmp(os.path.join(folder, run.name, name),
                                   os.path.join(CASES, run.name, name), shallow=False)
                       for name in names)
            check('regenerated %s matches the committed files' % run.name, same)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--corrupt', action='store_true',
                        help='flip one expected word before the replay comparison')
    parser.add_argument('--quick', action='store_true', help='replay three cases only')
    options = parser.parse_args()
    begin = time.time()

    unit_checks()
    regeneration_check()

    names = sorted(name for name in os.listdir(CASES)
                   if os.path.isdir(os.path.join(CASES, name)))
    if not names:
        check('case folders present', False)
    if options.quick:
        names = [name for name in names if name in ('b2b', 'timeout', 'rxreset')]
    for name in names:
        same, detail = compare_case(os.path.join(CASES, name), options.corrupt)
        check('replay of %s' % name, same, detail)

    print('selftest: %d failures in %.1f s' % (len(FAILURES), time.time() - begin))
    return 1 if FAILURES else 0


if __name__ == '__main__':
    sys.exit(main())

# Sweep and result stream model

from eom_model import (SampleSide, ChannelConfig, fit_record, ddj_packet, end_word, sweep_codes,
                       q_table, PATTERN_USER)

RESET_CODE = 0x80
ADDRESS_CTRL = 0x0004
ADDRESS_CODE_START = 0x000C
ADDRESS_CODE_STOP = 0x0010
ADDRESS_CODE_STEP = 0x0014
ADDRESS_CODE_REF = 0x0018
ADDRESS_QTABLE = 0x0400

ACQUIRE, DWELL, TIMEOUT = 0, 1, 2


def channel_address(channel, register):
    return 0x1000 + 0x100 * channel + 4 * register


class Sweep:
    def __init__(self, code_ref, code_start, code_stop, code_step, reset=None, timeouts=None,
                 before=None):
        self.code_ref = code_ref
        self.code_start = code_start
        self.code_stop = code_stop
        self.code_step = code_step
        # (kind, channel, eye dwell index, words into the window)
        self.reset = reset
        # {(channel, eye dwell index): words delivered}
        self.timeouts = timeouts or {}
        # actions with the gate low before the start: ('acquire', words), where words maps a channel
        # and its Channel to a count, ('rx_pulse', mask), ('write', address, value), and ('lane', change),
        # where change takes a channel and its Channel and alters the lane's stimulus alone
        self.before = before or []

    def dwells(self):
        return [(self.code_ref, True)] + [(code, False) for code in
                                          sweep_codes(self.code_start, self.code_stop,
                                                      self.code_step)]


class Channel:
    def __init__(self, config, lane, running=True):
        self.config = config
        self.lane = lane
        self.running = running
        self.side = SampleSide(config)
        self.words = []
        self.windows = []
        self.code = RESET_CODE
        self.memory = [0] * 256
        if config.pattern == PATTERN_USER:
            words = config.pattern_words()
            self.memory[:len(words)] = words
            self.pattern_address = len(words) & 0xFF
        else:
            self.pattern_address = 0

    # register write while no valid word arrives
    def write(self, register, value):
        config = self.config
        if register == 0:
            config.pattern = value & 7
            config.gain_p = (value >> 4) & 7
            config.gain_i = (value >> 8) & 7
        elif register == 1:
            config.dwell = value & 0xFFFFFFF
        elif register == 2:
            config.settle = value & 0xFFFF
        elif register == 3:
            self.load_pattern((((value >> 5) & 0xFF) + 1) * 32)
        elif register == 4:
            self.pattern_address = value & 0xFF
        elif register == 5:
            self.memory[self.pattern_address] = value & 0xFFFFFFFF
            self.pattern_address = (self.pattern_address + 1) & 0xFF
            self.load_pattern(len(config.user_pattern))
            self.side.restart_search()

    def load_pattern(self, length):
        self.config.user_pattern = [(self.memory[k >> 5] >> (k & 31)) & 1 for k in range(length)]

    def window(self, count, code, kind):
        words = self.lane.words(count, code) if count else []
        self.windows.append((len(self.words), count, code, kind))
        self.words.extend(words)
        return words


class Run:
    def __init__(self, name, channels, sweeps, acquire=512, enable=0xF, note='', table=None):
        self.name = name
        self.channels = channels
        self.sweeps = sweeps
        self.acquire = acquire
        self.enable = enable
        self.note = note
        self.expected = []
        self.optional = []
        self.sequence = []
        self.table = table if table is not None else q_table()
        self.initial_writes = None

    # Writes of the configuration as it stands before the run, which the run's own writes may change
    def config_writes(self):
        if self.initial_writes is None:
            self.initial_writes = self.start_writes()
        return self.initial_writes

    def start_writes(self):
        writes = [(ADDRESS_QTABLE + 4 * index, value) for index, value in enumerate(self.table)]
        first = self.sweeps[0]
        writes += [(ADDRESS_CODE_START, first.code_start), (ADDRESS_CODE_STOP, first.code_stop),
                   (ADDRESS_CODE_STEP, first.code_step), (ADDRESS_CODE_REF, first.code_ref),
                   (ADDRESS_CTRL, self.enable << 4)]
        for index, channel in enumerate(self.channels):
            if not channel.running:
                continue
            config = channel.config
            writes += [(channel_address(index, 0), config.config_word()),
                       (channel_address(index, 1), config.dwell),
                       (channel_address(index, 2), config.settle)]
            if config.pattern == PATTERN_USER:
                writes.append((channel_address(index, 3), len(config.user_pattern) - 1))
                writes.append((channel_address(index, 4), 0))
                for word in config.pattern_words():
                    writes.append((channel_address(index, 5), word))
        return writes

    def sweep_writes(self, sweep):
        return [(ADDRESS_CODE_START, sweep.code_start), (ADDRESS_CODE_STOP, sweep.code_stop),
                (ADDRESS_CODE_STEP, sweep.code_step), (ADDRESS_CODE_REF, sweep.code_ref)]

    def acquire_all(self, only=None, words=None):
        for index, channel in enumerate(self.channels):
            if not channel.running or (only is not None and index not in only):
                continue
            count = self.acquire if words is None else words(index, channel)
            for word in channel.window(count, RESET_CODE, ACQUIRE):
                channel.side.step(word)
            channel.code = RESET_CODE

    def before_sweep(self, sweep):
        for action in sweep.before:
            if action[0] == 'acquire':
                self.acquire_all(words=action[1])
                self.sequence.append('acquire')
            elif action[0] == 'rx_pulse':
                for index, channel in enumerate(self.channels):
                    if channel.running and (action[1] >> index) & 1:
                        channel.side.reset()
                self.sequence.append('rx_pulse %x' % action[1])
            elif action[0] == 'lane':
                for index, channel in enumerate(self.channels):
                    if channel.running:
                        action[1](index, channel)
            else:
                _, address, value = action
                if 0x1000 <= address < 0x1400:
                    self.channels[(address - 0x1000) >> 8].write((address & 0xFF) >> 2, value)
                elif 0x1400 <= address < 0x1500:
                    for channel in self.channels:
                        if channel.running:
                            channel.write((address & 0xFF) >> 2, value)
                self.sequence.append('write %04x %08x' % (address, value))

    def simulate(self):
        self.config_writes()
        self.sequence.append('reset')
        self.sequence.append('config')
        self.acquire_all()
        self.sequence.append('acquire')
        outcome = None
        for number, sweep in enumerate(self.sweeps):
            if outcome == 'aborted':
                for channel in self.channels:
                    channel.side.reset()
                self.sequence.append('config')
                self.acquire_all()
                self.sequence.append('acquire')
            elif outcome is not None:
                self.acquire_all(only=[outcome])
                self.sequence.append('acquire')
            self.before_sweep(sweep)
            if number > 0:
                for address, value in self.sweep_writes(sweep):
                    self.sequence.append('write %04x %08x' % (address, value))
            self.sequence.append('start %08x' % ((self.enable << 4) | 1))
            outcome = self.run_sweep(sweep)

    def run_sweep(self, sweep):
        active = 0
        for index, channel in enumerate(self.channels):
            if channel.running and (self.enable >> index) & 1:
                active |= 1 << index
        dropped = 0
        dropped_channel = None
        first = len(self.expected)
        packets = []
        reset = sweep.reset
        for dwell_index, (code, reference) in enumerate(sweep.dwells()):
            eye_index = dwell_index - 1
            if reset and reset[0] == 'core_reset' and reset[2] == eye_index:
                for index, channel in enumerate(self.channels):
                    if (active >> index) & 1:
                        channel.window(reset[3], code, DWELL)
                        if index == reset[1]:
                            window = len(channel.windows) - 1
                self.sequence.append('core_reset %d %d %d' % (reset[1], window, reset[3]))
                words = [word for group in packets for packet in group for word in packet]
                self.expected.extend(words)
                self.sequence.append('expect_prefix %d %d' % (first, len(words)))
                return 'aborted'
            group = []
            for index, channel in enumerate(self.channels):
                if not (active >> index) & 1 or (dropped >> index) & 1:
                    continue
                config = channel.config
                if reset and reset[0] == 'rx_reset' and reset[1] == index and reset[2] == eye_index:
                    channel.window(reset[3], code, DWELL)
                    self.sequence.append('rx_reset %d %d %d' % (index, len(channel.windows) - 1,
                                                                reset[3]))
                    dropped |= 1 << index
                    dropped_channel = index
                    channel.side.reset()
                    continue
                if (index, eye_index) in sweep.timeouts:
                    count = sweep.timeouts[(index, eye_index)]
                    words = channel.window(count, code, TIMEOUT)
                    banks = channel.side.run_dwell(code, reference, words, timeout=True)
                else:
                    words = channel.window(config.settle + config.dwell, code, DWELL)
                    banks = channel.side.run_dwell(code, reference, words)
                if reference:
                    group.append(ddj_packet(banks, index, code, channel.side.reference_flags))
                else:
                    group.append(fit_record(banks[0], index, config.k_classes, self.table))
            packets.append(group)
        words = [word for group in packets for packet in group for word in packet]
        words.append(end_word(active, dropped))
        self.expected.extend(words)
        if dropped_channel is not None:
            self.mark_optional(first, packets, dropped_channel, reset[2])
        self.sequence.append('expect %d %d' % (first, len(words)))
        return dropped_channel

    def mark_optional(self, first, packets, channel, eye_index):
        # The dropped channel's packet from the dwell before the reset can be lost with its
        # bank if the fitter had not reached that bank when the reset arrived.
        position = first
        for dwell_index, group in enumerate(packets):
            for packet in group:
                if (packet[0] >> 26) & 3 == channel and dwell_index == eye_index:
                    self.optional.append((position, len(packet)))
                position += len(packet)

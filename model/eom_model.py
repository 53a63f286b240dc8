# Shaula-EOM reference model

import math

MASK128 = (1 << 128) - 1
PHASE_MASKS = [sum(1 << (16 * u + p) for u in range(8)) for p in range(16)]

PRBS_TAPS = {0: (7, 6), 1: (9, 5), 2: (11, 9), 3: (15, 14), 4: (23, 18), 5: (31, 28)}
PATTERN_USER = 6

SEARCH, CHECK, LOCKED = 0, 1, 2

WINDOW_WORDS = 64
EDGE_MIN = 64
LOCK_RUN = 64
PATTERN_ERRORS_MAX = 32
TIMEOUT_WORDS = 65536
USABLE_MIN = 64
ALIGN_WORDS = 8
LFSR_SEED = 0xACE1

FREQ_MAX = (1 << 18) - 1
PHASE_WRAP = 1 << 20
U32_MAX = (1 << 32) - 1


def wrap16(x):
    return ((x + 8) % 16) - 8


def clamp(x, low, high):
    return max(low, min(high, x))


def lfsr_step(state):
    feedback = ((state >> 15) ^ (state >> 13) ^ (state >> 12) ^ (state >> 10)) & 1
    return ((state << 1) | feedback) & 0xFFFF


class ChannelConfig:
    def __init__(self, pattern=5, gain_p=7, gain_i=6, dwell=1 << 20, settle=256,
                 user_pattern=None, k_classes=1):
        self.pattern = pattern
        self.gain_p = gain_p
        self.gain_i = gain_i
        self.dwell = dwell
        self.settle = settle
        self.user_pattern = list(user_pattern) if user_pattern is not None else [0] * 32
        if len(self.user_pattern) % 32 or not 32 <= len(self.user_pattern) <= 8192:
            raise ValueError('user pattern length must be a multiple of 32 from 32 to 8192')
        self.k_classes = k_classes

    def config_word(self):
        return self.pattern | (self.gain_p << 4) | (self.gain_i << 8)

    def pattern_words(self):
        bits = self.user_pattern
        words = []
        for index in range(0, len(bits), 32):
            value = 0
            for t, bit in enumerate(bits[index:index + 32]):
                value |= bit << t
            words.append(value)
        return words


class DwellResult:
    def __init__(self):
        self.banks = []
        self.timeout = False


class SampleSide:
    def __init__(self, config):
        self.config = config
        self.k = config.k_classes
        self.reset()

    # reset state
    def reset(self):
        self.prev = 0
        self.phi = 0
        self.freq = 0
        self.fwd = False
        self.bwd = False
        self.window_pos = 0
        self.window_edges = 0
        self.window_inner = 0
        self.window_mismatch = 0
        self.edge = False
        self.plock = False
        self.state = SEARCH
        self.received = 0
        self.expected_history = 0
        self.search_count = 0
        self.run = 0
        self.generator = 0
        self.scanning = False
        self.align = 0
        self.key = []
        self.scan_q = 0
        self.scan_o = 0
        self.position = 0
        self.words = 0
        self.dwell = None
        self.reference_flags = 0
        self.correlator_count = [0] * 256
        self.correlator_sum = [0] * 256
        self.trace = []

    def restart_search(self):
        self.state = SEARCH
        self.search_count = 0
        self.run = 0
        self.scanning = False
        self.align = 0

    # dwell control
    def start_dwell(self, code, reference):
        k = self.k
        self.dwell = {
            'code': code, 'reference': reference, 'index': 0,
            'errors': [[0] * 16 for _ in range(k)], 'uis': [0] * k,
            'enabled_words': 0, 'counting_words': 0, 'saturated': False,
            'lfsr': LFSR_SEED, 'gap': 0,
        }

    def in_counting(self):
        if self.dwell is None:
            return False
        index = self.dwell['index']
        return self.config.settle <= index < self.config.settle + self.config.dwell

    def dwell_complete(self):
        return self.dwell is not None and self.dwell['index'] >= self.config.settle + self.config.dwell

    def end_dwell(self, timeout=False):
        dwell = self.dwell
        self.dwell = None
        complete = (not timeout and dwell['counting_words'] > 0
                    and dwell['enabled_words'] == dwell['counting_words'])
        if dwell['reference']:
            self.reference_flags = (complete << 1) | int(timeout)
            return self.copy_correlator()
        k = self.k
        header = (dwell['code'] << 16) | k
        if complete:
            header |= 1 << 31
        if dwell['enabled_words'] > 0:
            header |= 1 << 30
        if timeout:
            header |= 1 << 29
        if dwell['saturated']:
            header |= 1 << 28
        record = [header]
        for q in range(k):
            record.extend(dwell['errors'][q])
        record.extend(dwell['uis'])
        return [record]

    def copy_correlator(self):
        banks = []
        for half in range(2):
            bank = []
            for a in range(128):
                h = 128 * half + a
                bank.append(self.correlator_count[h] & U32_MAX)
                bank.append(self.correlator_sum[h] & U32_MAX)
            banks.append(bank)
        self.correlator_count = [0] * 256
        self.correlator_sum = [0] * 256
        return banks

    # expected bits
    def pattern_bit(self, index):
        bits = self.config.user_pattern
        return bits[index % len(bits)]

    def generate(self, count):
        if self.config.pattern == PATTERN_USER or self.config.pattern == 7:
            length = len(self.config.user_pattern)
            bits = [self.pattern_bit(self.position + t) for t in range(count)]
            self.position = (self.position + count) % length
            return bits
        n, m = PRBS_TAPS[self.config.pattern]
        mask = (1 << n) - 1
        bits = []
        for _ in range(count):
            bit = ((self.generator >> (m - 1)) ^ (self.generator >> (n - 1))) & 1
            self.generator = ((self.generator << 1) | bit) & mask
            bits.append(bit)
        return bits

    def search(self, count):
        if self.config.pattern in (PATTERN_USER, 7):
            self.search_user(count)
            return
        n, _ = PRBS_TAPS[self.config.pattern]
        self.search_count = min(63, self.search_count + count)
        mask = (1 << n) - 1
        seed = self.received & mask
        if self.search_count >= n and seed != 0 and seed != mask:
            self.generator = seed
            self.state = CHECK
            self.run = 0

    def search_user(self, count):
        length = len(self.config.user_pattern)
        if not self.scanning:
            self.search_count = min(32, self.search_count + count)
            seed = self.received & U32_MAX
            if self.search_count >= 32 and seed != 0 and seed != U32_MAX:
                self.key = [(seed >> (31 - t)) & 1 for t in range(32)]
                self.scanning = True
                self.scan_q = 0
                self.scan_o = 0
            return
        if self.align:
            self.position = (self.position + count) % length
            self.align -= 1
            if self.align == 0:
                self.state = CHECK
                self.run = 0
                self.scanning = False
            return
        self.scan_o = (self.scan_o + count) % length
        for i in range(32):
            start = self.scan_q + i
            if all(self.pattern_bit(start + t) == self.key[t] for t in range(32)):
                self.position = (start + 32 + self.scan_o) % length
                self.align = ALIGN_WORDS
                return
        self.scan_q += 32
        if self.scan_q >= length:
            self.scanning = False
            self.search_count = 0

    # one valid word
    def step(self, word):
        config = self.config
        k = self.k
        c = self.phi >> 16

        # edge histogram and phase detector
        window = self.prev | (word << 128)
        transitions = ((window ^ (window << 1)) >> 64) & MASK128
        histogram = [(transitions & PHASE_MASKS[p]).bit_count() for p in range(16)]
        edges = sum(histogram)
        error = clamp(sum(histogram[p] * wrap16(p - c - 8) for p in range(16)), -128, 127)
        inner = sum(histogram[(c + 8 + d) % 16] for d in range(-4, 4))

        # recover bits
        uis = ([-1] if self.bwd else []) + ([] if self.fwd else [0]) + list(range(1, 8))
        positions = [64 + c + 16 * u for u in uis]
        received = [(window >> x) & 1 for x in positions]
        count = len(received)

        # decide counting from the state before this word
        counting = self.in_counting()
        state_before = self.state
        enabled = counting and self.plock and state_before == LOCKED
        if self.dwell is not None:
            if counting:
                self.dwell['counting_words'] += 1
            if enabled:
                self.dwell['enabled_words'] += 1

        # expected bits
        if state_before == SEARCH:
            expected = list(received)
        else:
            expected = self.generate(count)
        mismatches = sum(r != e for r, e in zip(received, expected))

        # slot choice
        slot_ui = None
        if enabled and self.dwell['reference']:
            if self.dwell['gap'] == 0:
                state = self.dwell['lfsr']
                for _ in range(4):
                    state = lfsr_step(state)
                self.dwell['lfsr'] = state
                slot_ui = state & 7
                self.dwell['gap'] = 1 + ((state >> 3) & 1)
            else:
                self.dwell['gap'] -= 1

        # count errors and correlate
        history = self.expected_history
        for u, x, e in zip(uis, positions, expected):
            previous = history & 1
            run = 1
            while run < k and ((history >> run) & 1) == previous:
                run += 1
            if enabled and not self.dwell['reference']:
                klass = run - 1
                field = (window >> (x - 8)) & 0xFFFF
                wrong = field ^ (0xFFFF if e else 0)
                dwell = self.dwell
                if dwell['uis'][klass] < U32_MAX:
                    dwell['uis'][klass] += 1
                else:
                    dwell['saturated'] = True
                row = dwell['errors'][klass]
                while wrong:
                    low = wrong & -wrong
                    i = low.bit_length() - 1
                    if row[i] < U32_MAX:
                        row[i] += 1
                    else:
                        dwell['saturated'] = True
                    wrong ^= low
            if slot_ui is not None and u == slot_ui and e != previous:
                address = history & 0xFF
                field = (window >> (x - 15)) & 0xFFFF
                same = field if previous else (~field & 0xFFFF)
                position = same.bit_count() - 7
                self.correlator_count[address] = min(U32_MAX, self.correlator_count[address] + 1)
                self.correlator_sum[address] = clamp(self.correlator_sum[address] + position,
                                                     -(1 << 31), (1 << 31) - 1)
            history = ((history << 1) | e) & 0xFFFF
        self.expected_history = history
        for r in received:
            self.received = ((self.received << 1) | r) & U32_MAX

        # pattern checker, per word
        edge_before = self.edge
        if state_before == SEARCH:
            self.search(count)
        elif state_before == CHECK:
            if mismatches:
                self.restart_search()
            else:
                self.run = min(127, self.run + count)
                if self.run >= LOCK_RUN and edge_before:
                    self.state = LOCKED
        else:
            self.window_mismatch = min(1023, self.window_mismatch + mismatches)

        # edge window
        self.window_edges += edges
        self.window_inner += inner
        if self.window_pos == WINDOW_WORDS - 1:
            self.edge = self.window_edges >= EDGE_MIN
            self.plock = self.edge and 4 * self.window_inner >= 3 * self.window_edges
            if not self.edge:
                self.restart_search()
            elif self.state == LOCKED and self.window_mismatch > PATTERN_ERRORS_MAX:
                self.restart_search()
            self.window_edges = 0
            self.window_inner = 0
            self.window_mismatch = 0
        self.window_pos = (self.window_pos + 1) % WINDOW_WORDS

        # pointer loop
        proportional = error * (1 << (4 + config.gain_p))
        step = proportional + self.freq
        total = self.phi + step
        self.phi = total % PHASE_WRAP
        self.fwd = total >= PHASE_WRAP
        self.bwd = total < 0
        self.freq = clamp(self.freq + error * (1 << config.gain_i), -FREQ_MAX, FREQ_MAX)

        self.prev = word
        self.words += 1
        if self.dwell is not None:
            self.dwell['index'] += 1
        self.trace.append((self.phi, self.freq, self.plock, self.state, enabled))

    def run_dwell(self, code, reference, words, timeout=False):
        self.start_dwell(code, reference)
        for word in words:
            self.step(word)
            if self.dwell_complete():
                break
        if not timeout and not self.dwell_complete():
            raise ValueError('dwell window shorter than SETTLE + DWELL without a time-out')
        return self.end_dwell(timeout)


# tail fitter

def log8(x):
    z = x.bit_length() - 1
    return 8 * z + (((x << 3) >> z) & 7)


def q_value(index):
    ratio = 2.0 ** (2 - index / 8)
    if ratio >= 1:
        return 0
    low, high = 0.0, 40.0
    for _ in range(200):
        middle = (low + high) / 2
        if math.erfc(middle / math.sqrt(2)) > ratio:
            low = middle
        else:
            high = middle
    return min(0xFFFF, int(math.floor(1024 * (low + high) / 2 + 0.5)))


def q_table():
    return [q_value(index) for index in range(256)]


def rdiv(x, y):
    magnitude = (2 * abs(x) + y) // (2 * y)
    quotient = -magnitude if x < 0 else magnitude
    return clamp(quotient, -32768, 32767)


def fit_tail(points):
    n = len(points)
    st = sum(t for t, _ in points)
    sq = sum(q for _, q in points)
    sqq = sum(q * q for _, q in points)
    stq = sum(t * q for t, q in points)
    den = n * sqq - sq * sq
    if n < 2 or den == 0:
        return False, 0, 0
    nb = n * stq - st * sq
    na = st * sqq - sq * stq
    return True, rdiv(nb << 18, den), rdiv(na << 8, den)


def u16(x):
    return x & 0xFFFF


def fit_record(record, channel, k, table):
    header = record[0]
    errors = [sum(record[1 + 16 * q + i] for q in range(k)) for i in range(16)]
    total = sum(record[1 + 16 * k + q] for q in range(k))
    left, right = [], []
    if total > 0:
        lg_total = log8(total)
        for i in range(16):
            if errors[i] >= 1:
                d = lg_total - log8(errors[i])
                if d >= USABLE_MIN:
                    (left if i < 8 else right).append((i, table[d]))
    left_valid, sl, al = fit_tail(left)
    right_valid, br, ar = fit_tail(right)
    sr = clamp(-br, -32768, 32767) if right_valid else 0
    both = left_valid and right_valid
    rj = (sl + sr) >> 1 if both else 0
    dj = clamp(4096 - ar + al, -32768, 32767) if both else 0
    word0 = (1 << 28) | (channel << 26) | (((header >> 16) & 0xFF) << 16)
    word0 |= ((header >> 28) & 0xF) << 12
    word0 |= min(len(left), 15) << 8 | min(len(right), 15) << 4
    word0 |= (both << 2) | (right_valid << 1) | left_valid
    return [word0,
            (u16(sl) << 16) | u16(al),
            (u16(sr) << 16) | u16(ar),
            (u16(rj) << 16) | u16(dj),
            total & U32_MAX]


def signed32(x):
    return x - (1 << 32) if x & (1 << 31) else x


def ddj_packet(banks, channel, code, flags):
    counts, sums = [], []
    for bank in banks:
        for a in range(128):
            counts.append(bank[2 * a])
            sums.append(signed32(bank[2 * a + 1]))
    seen = sum(1 for count in counts if count >= 1)
    means = [(256 * (s + 7 * n)) // n - 1792 for n, s in zip(counts, sums) if n >= 2]
    used = len(means)
    valid = used >= 2
    spread = max(means) - min(means) if valid else 0
    word0 = (2 << 28) | (channel << 26) | (valid << 25) | (code << 16) | seen
    # reference dwell flags
    word0 |= ((flags >> 1) & 1) << 15 | (flags & 1) << 13
    word1 = (spread << 16) | used
    return [word0, word1]


def end_word(active, dropped, aborted=False, done=True):
    return (0xF << 28) | (active << 8) | (dropped << 4) | (aborted << 1) | int(done)


def sweep_codes(start, stop, step):
    codes = []
    code = start
    while code <= stop and code <= 255:
        codes.append(code)
        if step == 0:
            break
        code += step
    return codes

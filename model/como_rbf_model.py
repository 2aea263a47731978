from collections import deque

import numpy as np

MASK32 = 0xFFFFFFFF

MARKER = 0x5A
LINE = 1
DISARM = 2
CLEAR = 3
CHANNEL = 4
COEF = 5

CHANNELS = 32
MACROS = 8
ROWS = 256
FIR_TAP_CHOICES = (32, 40, 48, 56, 64)
DEPTH_CHOICES = (2048, 4096)

DELAY_MIN = 44
DELAY_MAX = 2047
SKIP_BOUND = 24

RF_LATENCY = 36
HALFBAND_LATENCY = 23
IDLE_AFTER_LINE = 29
CHANNEL_FAULT_LATENCY = 5
GAP_FAULT_LATENCY = 2
MEMTEST_READ_LATENCY = 5
MEMTEST_SPACING_LATENCY = 2

CIC_TAPS = np.array([1, 3, 6, 10, 12, 12, 10, 6, 3, 1], dtype=np.int64)
HALFBAND_TAPS = np.array(
    [-1, 0, 8, 0, -27, 0, 72, 0, -177, 0, 637, 1024,
     637, 0, -177, 0, 72, 0, -27, 0, 8, 0, -1], dtype=np.int64)

IDLE = "idle"
ARMED = "armed"
RUNNING = "running"

EXPECT_HEADER = "header"
EXPECT_PAYLOAD = "payload"
DISCARD = "discard"

OUTPUT_NAMES = ("cmd_ready", "rf_valid", "rf_first", "rf_data", "rf_error",
                "memtest_read_data")


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# packet builders

def header(packet_type, index, length):
    """Header word: flag, marker 0x5A, type, 12-bit index, 8-bit length."""
    return ((1 << 31) | (MARKER << 24) | ((packet_type & 0xF) << 20)
            | ((index & 0xFFF) << 8) | (length & 0xFF))


def line_packet(samples, mask):
    """LINE packet words: line_samples N and the 32-bit channel mask."""
    return [header(LINE, 0, 3), samples & 0x1FFF, mask & 0xFFFF,
            (mask >> 16) & 0xFFFF]


def channel_packet(channel, start_depth, start_delay, weight, rate, rate_step):
    """CHANNEL packet words; rate and rate_step are signed 16-bit values.

    Bit 11 of the start delay goes to word 1 bit 16, which only the
    4,096-sample depth reads.
    """
    word0 = ((start_depth & 0xFFFF) | ((start_delay & 0x7FF) << 16)
             | ((weight & 0xF) << 27))
    word1 = (rate & 0xFFFF) | (((start_delay >> 11) & 1) << 16)
    return [header(CHANNEL, channel, 3), word0, word1, rate_step & 0xFFFF]


def coef_packet(first, coefs):
    """COEF packet words writing taps first .. first + len(coefs) - 1."""
    coefs = list(coefs)
    return [header(COEF, first, len(coefs))] + [c & 0xFFF for c in coefs]


def disarm():
    return [header(DISARM, 0, 0)]


def clear():
    return [header(CLEAR, 0, 0)]


# focus recursion

def delay_trajectory(start_delay, start_depth, rate, rate_step, count):
    """Delay d(n) for n = 0 .. count - 1 as an int64 array.

    The recursion runs from the start depth on; the rate saturates at the
    signed 16-bit limits. The channel fault is not applied here (see
    fault_count); after a fault the hardware stops the recursion, which
    changes nothing at the ports.
    """
    delays = np.full(count, start_delay, dtype=np.int64)
    steps = count - 1 - start_depth
    if steps > 0:
        rates = np.clip(rate + rate_step * np.arange(steps, dtype=np.int64),
                        -32768, 32767)
        phase = 32768 + np.cumsum(rates)
        delays[start_depth + 1:] += phase // 65536
    return delays


def delay_max(depth):
    """Longest delay in range, 2047 or 4095."""
    if depth not in DEPTH_CHOICES:
        raise ValueError("depth must be one of %s" % (DEPTH_CHOICES,))
    return depth - 1


def fault_count(delays, depth=2048):
    """First count at which the channel is faulted, or None.

    A count is faulted when d < 44, d is beyond the depth's longest delay
    (2047 or 4095), or d is more than 24 below the running maximum of d (the
    5-bit skip counter passing 24).
    """
    delays = np.asarray(delays)
    if delays.size == 0:
        return None
    below_max = np.maximum.accumulate(delays) - delays
    bad = ((delays < DELAY_MIN) | (delays > delay_max(depth))
           | (below_max > SKIP_BOUND))
    if not bad.any():
        return None
    return int(np.argmax(bad))


# decimation chain

def wrap16(values):
    return ((np.asarray(values, dtype=np.int64) + 32768) & 0xFFFF) - 32768


def round_half_up(totals):
    """floor((total + 1024) / 2048), before saturation."""
    return (np.asarray(totals, dtype=np.int64) + 1024) >> 11


def round_saturate(totals):
    """sat16(floor((total + 1024) / 2048)), the halfband and FIR output rule."""
    return np.clip(round_half_up(totals), -32768, 32767)


def out_of_range(rounded):
    """True where a rounded result is clipped by the saturation to 16 bits."""
    rounded = np.asarray(rounded, dtype=np.int64)
    return (rounded > 32767) | (rounded < -32768)


def _gather(values, index):
    inside = index >= 0
    return np.where(inside, values[np.where(inside, index, 0)], 0)


def cic_range(y, start, stop):
    """CIC outputs C[start:stop] from the sum y (needs y[0 .. 4 stop - 1])."""
    m = np.arange(start, stop, dtype=np.int64)
    index = 4 * m[:, None] + 3 - np.arange(CIC_TAPS.size)[None, :]
    return wrap16(_gather(np.asarray(y, dtype=np.int64), index) @ CIC_TAPS)


def halfband_rounded(c, start, stop):
    """Halfband outputs H[start:stop] before saturation (needs C[0 .. 2 stop - 1])."""
    j = np.arange(start, stop, dtype=np.int64)
    index = 2 * j[:, None] + 1 - np.arange(HALFBAND_TAPS.size)[None, :]
    return round_half_up(
        _gather(np.asarray(c, dtype=np.int64), index) @ HALFBAND_TAPS)


def halfband_range(c, start, stop):
    """Halfband outputs H[start:stop] from C (needs C[0 .. 2 stop - 1])."""
    return np.clip(halfband_rounded(c, start, stop), -32768, 32767)


def fir_rounded(h, coefs, start, stop):
    """FIR outputs F[start:stop] before saturation, from the saturated H."""
    coefs = np.asarray(coefs, dtype=np.int64)
    j = np.arange(start, stop, dtype=np.int64)
    index = j[:, None] - np.arange(coefs.size)[None, :]
    return round_half_up(_gather(np.asarray(h, dtype=np.int64), index) @ coefs)


def fir_range(h, coefs, start, stop):
    """FIR outputs F[start:stop] from H with coefficients g_0 .. g_T-1."""
    return np.clip(fir_rounded(h, coefs, start, stop), -32768, 32767)


def cic(y):
    return cic_range(y, 0, len(y) // 4)


def halfband(c):
    return halfband_range(c, 0, len(c) // 2)


def fir(h, coefs):
    return fir_range(h, coefs, 0, len(h))


def empty_channel():
    return {"start_depth": 0, "start_delay": 0, "weight": 0, "rate": 0,
            "rate_step": 0}


class LineDatapath:
    """Signal processing of one line, computed per count n.

    Built at line start from the line fields, the channel tables (a list of
    32 dicts with the channel_packet argument names) and the coefficients.
    Input words are appended in count order with add_word; rf_sample(j)
    computes as much of the chain as the words received so far allow.

    The chain runs on through the drain with y = 0 from count 8 N on, so the
    halfband also forms H[N], which no RF sample uses. halfband_saturated(j)
    for j = 0 .. N and fir_saturated(j) for j < N tell whether that result
    was clipped to 16 bits.
    """

    def __init__(self, line_samples, mask, channels, coefs, depth=2048):
        self.count = 8 * line_samples
        self.coefs = np.array(coefs, dtype=np.int64)
        self.enabled = [c for c in range(CHANNELS) if (mask >> c) & 1]
        self.fault_counts = {}
        self.words = []
        self.bits = np.zeros((self.count, CHANNELS), dtype=np.int8)
        self.bits_filled = 0

        counts = np.arange(self.count, dtype=np.int64)
        positions = np.zeros((len(self.enabled), self.count), dtype=np.int64)
        weights = np.zeros((len(self.enabled), self.count), dtype=np.int64)
        for row, c in enumerate(self.enabled):
            table = channels[c]
            delays = delay_trajectory(table["start_delay"], table["start_depth"],
                                      table["rate"], table["rate_step"],
                                      self.count)
            fault = fault_count(delays, depth)
            self.fault_counts[c] = fault
            reads = counts - delays
            term = (counts >= table["start_depth"]) & (reads >= 0)
            if fault is not None:
                term &= counts < fault
            positions[row] = np.where(term, reads, 0)
            weights[row] = np.where(term, table["weight"], 0)
        self.positions = positions
        self.weights = weights
        self.columns = np.array(self.enabled, dtype=np.int64)[:, None]

        self.samples = line_samples
        self.y = np.zeros(self.count + 8, dtype=np.int64)
        self.c = np.zeros(2 * line_samples + 2, dtype=np.int64)
        self.h = np.zeros(line_samples + 1, dtype=np.int64)
        self.h_clipped = np.zeros(line_samples + 1, dtype=bool)
        self.f = np.zeros(line_samples, dtype=np.int64)
        self.f_clipped = np.zeros(line_samples, dtype=bool)
        self.y_done = 0
        self.c_done = 0
        self.h_done = 0
        self.f_done = 0

    def first_fault(self):
        faults = [n for n in self.fault_counts.values() if n is not None]
        return min(faults) if faults else None

    def add_word(self, word):
        self.words.append(word)

    def fill_bits(self, stop):
        stop = min(stop, len(self.words))
        if stop > self.bits_filled:
            words = np.array(self.words[self.bits_filled:stop], dtype=np.int64)
            self.bits[self.bits_filled:stop] = (
                (words[:, None] >> np.arange(CHANNELS)) & 1)
            self.bits_filled = stop

    def advance(self):
        # a term needs x[p] with p <= n - 44, so y runs 44 counts ahead of input
        received = len(self.words)
        y_stop = self.count if received >= self.count else min(
            self.count, received + DELAY_MIN)
        if y_stop > self.y_done:
            self.fill_bits(received)
            start = self.y_done
            if self.enabled:
                bits = self.bits[self.positions[:, start:y_stop], self.columns]
                self.y[start:y_stop] = (
                    self.weights[:, start:y_stop] * (2 * bits - 1)).sum(axis=0)
            self.y_done = y_stop
        # the drain adds zeros after the last count
        c_stop = self.y_done // 4
        if self.y_done == self.count:
            c_stop = self.c.size
        if c_stop > self.c_done:
            self.c[self.c_done:c_stop] = cic_range(self.y, self.c_done, c_stop)
            self.c_done = c_stop
        h_stop = self.c_done // 2
        if h_stop > self.h_done:
            rounded = halfband_rounded(self.c, self.h_done, h_stop)
            self.h[self.h_done:h_stop] = np.clip(rounded, -32768, 32767)
            self.h_clipped[self.h_done:h_stop] = out_of_range(rounded)
            self.h_done = h_stop
        f_stop = min(self.h_done, self.samples)
        if f_stop > self.f_done:
            rounded = fir_rounded(self.h, self.coefs, self.f_done, f_stop)
            self.f[self.f_done:f_stop] = np.clip(rounded, -32768, 32767)
            self.f_clipped[self.f_done:f_stop] = out_of_range(rounded)
            self.f_done = f_stop

    def rf_sample(self, j):
        if j >= self.f_done:
            self.advance()
        if j >= self.f_done:
            raise RuntimeError("RF sample %d needed before its inputs" % j)
        return int(self.f[j])

    def halfband_saturated(self, j):
        if j >= self.h_done:
            self.advance()
        if j >= self.h_done:
            raise RuntimeError("halfband output %d needed before its inputs" % j)
        return bool(self.h_clipped[j])

    def fir_saturated(self, j):
        self.rf_sample(j)
        return bool(self.f_clipped[j])

    def run(self):
        self.advance()
        return self.f.copy()


def line_rf_samples(words, line_samples, mask, channels, coefs, depth=2048):
    """RF samples of a complete line from its 8 N input words (after gaps)."""
    datapath = LineDatapath(line_samples, mask, channels, coefs, depth)
    for word in words[:datapath.count]:
        datapath.add_word(word)
    return datapath.run()


class _Line:
    def __init__(self, t0, line_samples, datapath):
        self.t0 = t0
        self.samples = line_samples
        self.count = 8 * line_samples
        self.datapath = datapath
        self.last_word = 0
        self.end_cycle = t0 + self.count + IDLE_AFTER_LINE - 1


class ComoRbfModel:
    """Port-level reference model of como_rbf, one call of step per cycle.

    step(inputs) takes the input values of cycle t as a dict with the keys
    rst_n, bs_valid, bs_data, cmd_valid, cmd_data, memtest_enable,
    memtest_select, memtest_address, memtest_write_data, memtest_write and
    memtest_read. A missing key reads as 0, except rst_n, which reads as 1.
    scan_en and test_mode are taken as 0. step returns the outputs driven
    during cycle t as a dict with the keys cmd_ready, rf_valid, rf_first,
    rf_data (unsigned 16-bit), rf_error and memtest_read_data, and then
    applies the clock edge that ends cycle t.

    rst_n low in a cycle clears every register at once and all outputs of
    that cycle are 0. The model starts in that state, so the first cycle with
    rst_n high is cycle r of the interface's Reset table: inputs are sampled
    from r + 2 and cmd_ready is first high in r + 3. Reset keeps the SRAM
    contents.

    The RF samples are computed per count from the tables, the line fields
    and the input words (LineDatapath), and are driven in cycle t0 + 36 + 8 j.
    A term needs p(n) >= 0, so it always takes a sample of the line itself
    and no SRAM content reaches rf_data. A halfband output H[j] (j = 0 .. N,
    the last one formed in the drain) that is clipped to 16 bits sets
    rf_error from cycle t0 + 23 + 8 j, after the halfband output register
    has loaded it, and a clipped F[j] from t0 + 36 + 8 j, with the sample.

    The SRAM contents (8 macros of R rows of 32 bits) start unknown. Each
    row keeps a value and a mask of known bits (memory_row). memtest_read_data
    is None while the last performed test read returned a row with any
    unknown bit. A line writes the rows of its enabled channels as the
    specification's Delay memory section states (word q of channel k to row
    W k + q mod W in frame q + 1, with bits of samples before the line
    unknown) for every write slot before count 8 N, and no other row. After
    a reset in mid-line, the rows of write slots more than 8 counts before
    the reset hold their words and those of slots up to 8 counts after it
    are unknown, since the reset may cut a write short. The rows of a
    disabled channel are kept.

    depth is the delay memory's size in samples per channel. At 2048
    (release 2.0) a macro has R = 256 rows, a channel's ring W = 64 words,
    the delay range is 44 to 2047, the start delay has 11 bits and a test
    read shows in cycle t + 5. At 4096 R is 512, W is 128, the range is 44
    to 4095, bit 11 of the start delay comes from CHANNEL word 1 bit 16, a
    test read shows in t + 6, and a test request in cycle t that would be
    performed but names the macro of an access performed from cycle t - 1
    is ignored and sets rf_error from cycle t + 2.

    Readable state: cycle (number of step calls), last_t0 (first cycle of
    the latest line, None before the first), state (idle, armed or
    running), channels (32 table dicts), coefs and rf_error.
    """

    def __init__(self, fir_taps=48, depth=2048):
        if fir_taps not in FIR_TAP_CHOICES:
            raise ValueError("fir_taps must be one of %s" % (FIR_TAP_CHOICES,))
        self.fir_taps = fir_taps
        self.depth = depth
        self.delay_max = delay_max(depth)
        self.rows = depth // 8
        self.ring_words = depth // 32
        self.read_latency = MEMTEST_READ_LATENCY + (depth > 2048)
        self.memory_value = [[0] * self.rows for _ in range(MACROS)]
        self.memory_known = [[0] * self.rows for _ in range(MACROS)]
        self.cycle = 0
        self.line = None
        self.last_t0 = None
        self._clear_registers()

    def _clear_registers(self):
        if self.line is not None:
            self._write_line_rows(self.line, self.cycle - self.line.t0)
        self.release = 0
        self.state = IDLE
        self.line = None
        self.armed_samples = 0
        self.armed_mask = 0
        self.channels = [empty_channel() for _ in range(CHANNELS)]
        self.coefs = [0] * self.fir_taps
        self.parse_mode = EXPECT_HEADER
        self.packet_type = 0
        self.packet_index = 0
        self.packet_length = 0
        self.packet_words = []
        self.packet_refused = False
        self.pending_word = None
        self.held_word = None
        self.cmd_ready = 0
        self.rf_error = 0
        self.rf_data = 0
        self.read_data = 0
        self.read_queue = deque()
        self.previous_macro = None
        self.error_cycles = set()
        self.bs_valid_1 = 0
        self.bs_valid_2 = 0
        self.bs_data_1 = 0

    def memory_row(self, macro, row):
        """(value, known_mask) of one SRAM row."""
        return self.memory_value[macro][row], self.memory_known[macro][row]

    def step(self, inputs):
        get = inputs.get
        if not get("rst_n", 1):
            self._clear_registers()
            self.cycle += 1
            return dict.fromkeys(OUTPUT_NAMES, 0)
        if self.release < 2:
            self.release += 1
            self.cycle += 1
            return dict.fromkeys(OUTPUT_NAMES, 0)
        t = self.cycle
        outputs = self._outputs(t)
        self._clock(t, get)
        self.cycle += 1
        return outputs

    def _outputs(self, t):
        rf_valid = 0
        rf_first = 0
        line = self.line
        if line is not None:
            offset = t - line.t0 - RF_LATENCY
            if offset >= 0 and not offset & 7 and offset >> 3 < line.samples:
                j = offset >> 3
                self.rf_data = line.datapath.rf_sample(j) & 0xFFFF
                rf_valid = 1
                rf_first = int(j == 0)
        if self.read_queue and self.read_queue[0][0] == t:
            self.read_data = self.read_queue.popleft()[1]
        return {"cmd_ready": self.cmd_ready, "rf_valid": rf_valid,
                "rf_first": rf_first, "rf_data": self.rf_data,
                "rf_error": self.rf_error,
                "memtest_read_data": self.read_data}

    def _clock(self, t, get):
        bs_valid = int(get("bs_valid", 0)) & 1
        bs_data = int(get("bs_data", 0)) & MASK32
        memtest_enable = int(get("memtest_enable", 0)) & 1
        accepted = None
        if get("cmd_valid", 0) and self.cmd_ready:
            accepted = int(get("cmd_data", 0)) & MASK32

        set_error = False
        clear_error = False
        if self.error_cycles and t in self.error_cycles:
            self.error_cycles.discard(t)
            set_error = True

        # line start or missed edge
        started = False
        if self.state == ARMED and self.bs_valid_1:
            if self.bs_valid_2:
                set_error = True
            else:
                self._start_line(t - 1)
                started = True

        # command word accepted in the previous cycle
        if self.pending_word is not None:
            if started:
                self.held_word = self.pending_word
            else:
                fault, cleared = self._process(self.pending_word)
                set_error |= fault
                clear_error |= cleared
        self.pending_word = accepted

        # line samples and drain end
        line = self.line
        if line is not None:
            n = t - line.t0
            if n < line.count:
                if bs_valid:
                    line.last_word = bs_data
                elif n > 0:
                    self.error_cycles.add(t + GAP_FAULT_LATENCY - 1)
                line.datapath.add_word(line.last_word)
            set_error |= self._saturated(line, n)
            if t == line.end_cycle:
                self._write_line_rows(line, None)
                self.line = None
                self.state = IDLE
                self.pending_word = self.held_word
                self.held_word = None

        # memory test, performed only if idle in the next cycle
        performed = None
        if memtest_enable and self.state == IDLE:
            write = get("memtest_write", 0)
            read = get("memtest_read", 0)
            macro = int(get("memtest_select", 0)) & 7
            if (write or read) and self.depth > 2048 and macro == self.previous_macro:
                # the macro still holds the previous access's read data
                self.error_cycles.add(t + MEMTEST_SPACING_LATENCY - 1)
            elif write or read:
                performed = macro
                row = int(get("memtest_address", 0)) & (self.rows - 1)
                if write:
                    self.memory_value[macro][row] = (
                        int(get("memtest_write_data", 0)) & MASK32)
                    self.memory_known[macro][row] = MASK32
                if read:
                    value = None
                    if self.memory_known[macro][row] == MASK32:
                        value = self.memory_value[macro][row]
                    self.read_queue.append((t + self.read_latency, value))
        self.previous_macro = performed

        self.rf_error = int(set_error or (self.rf_error and not clear_error))
        self.cmd_ready = int(
            (self.state == IDLE or (self.state == ARMED and not bs_valid))
            and not memtest_enable)
        self.bs_valid_2 = self.bs_valid_1
        self.bs_valid_1 = bs_valid
        if bs_valid:
            self.bs_data_1 = bs_data

    def _saturated(self, line, n):
        # a clipped result is registered at the end of cycle t0 + n
        # the halfband loads of j = -2 and -1 come from the cleared chain and are zero
        datapath = line.datapath
        j, phase = divmod(n - (HALFBAND_LATENCY - 1), 8)
        if phase == 0 and 0 <= j <= line.samples:
            if datapath.halfband_saturated(j):
                return True
        j, phase = divmod(n - (RF_LATENCY - 1), 8)
        if phase == 0 and 0 <= j < line.samples:
            return datapath.fir_saturated(j)
        return False

    def _start_line(self, t0):
        datapath = LineDatapath(self.armed_samples, self.armed_mask,
                                self.channels, self.coefs, self.depth)
        line = _Line(t0, self.armed_samples, datapath)
        line.last_word = self.bs_data_1
        datapath.add_word(line.last_word)
        fault = datapath.first_fault()
        if fault is not None:
            self.error_cycles.add(t0 + fault + CHANNEL_FAULT_LATENCY - 1)
        self.line = line
        self.last_t0 = t0
        self.state = RUNNING

    # command parser

    def _process(self, word):
        fault = False
        if self.parse_mode == EXPECT_PAYLOAD:
            if not word >> 31:
                return self._payload(word), False
            fault = True
            self.parse_mode = EXPECT_HEADER

        if not word >> 31:
            if self.parse_mode == EXPECT_HEADER:
                self.parse_mode = DISCARD
                return True, False
            return False, False

        packet_type = (word >> 20) & 0xF
        index = (word >> 8) & 0xFFF
        length = word & 0xFF
        if not self._good_header(word, packet_type, index, length):
            self.parse_mode = DISCARD
            return True, False

        if self.state == ARMED and packet_type not in (LINE, DISARM):
            self._begin_packet(packet_type, index, length, refused=True)
            return True, False

        if length == 0:
            self.parse_mode = EXPECT_HEADER
            if packet_type == DISARM and self.state == ARMED:
                self.state = IDLE
            return fault, packet_type == CLEAR
        self._begin_packet(packet_type, index, length, refused=False)
        return fault, False

    def _good_header(self, word, packet_type, index, length):
        if (word >> 24) & 0x7F != MARKER:
            return False
        if packet_type in (LINE, CHANNEL):
            return length == 3 and (packet_type == LINE or index < CHANNELS)
        if packet_type in (DISARM, CLEAR):
            return length == 0
        if packet_type == COEF:
            return length >= 1 and index + length <= self.fir_taps
        return False

    def _begin_packet(self, packet_type, index, length, refused):
        self.parse_mode = EXPECT_PAYLOAD if length else EXPECT_HEADER
        self.packet_type = packet_type
        self.packet_index = index
        self.packet_length = length
        self.packet_words = []
        self.packet_refused = refused

    def _payload(self, word):
        position = len(self.packet_words)
        if self.packet_refused:
            pass
        elif self.packet_type == LINE:
            if position == 0 and word & 0x1FFF == 0:
                self.parse_mode = DISCARD
                return True
        elif self.packet_type == COEF:
            self.coefs[self.packet_index + position] = sign_extend(word, 12)
        self.packet_words.append(word)
        if len(self.packet_words) < self.packet_length:
            return False

        self.parse_mode = EXPECT_HEADER
        if self.packet_refused:
            return False
        words = self.packet_words
        if self.packet_type == LINE:
            self.armed_samples = words[0] & 0x1FFF
            self.armed_mask = (words[1] & 0xFFFF) | ((words[2] & 0xFFFF) << 16)
            self.state = ARMED
        elif self.packet_type == CHANNEL:
            start_delay = (words[0] >> 16) & 0x7FF
            if self.depth > 2048:
                start_delay |= ((words[1] >> 16) & 1) << 11
            self.channels[self.packet_index] = {
                "start_depth": words[0] & 0xFFFF,
                "start_delay": start_delay,
                "weight": (words[0] >> 27) & 0xF,
                "rate": sign_extend(words[1], 16),
                "rate_step": sign_extend(words[2], 16),
            }
        return False

    # delay memory writes of a line

    def _write_line_rows(self, line, stop_count):
        # rows of write slots at or after written_end may or may not be written
        written_end = line.count
        unknown_end = line.count
        if stop_count is not None:
            written_end = max(0, min(written_end, stop_count - 8))
            unknown_end = min(unknown_end, stop_count + 8)
        datapath = line.datapath
        datapath.fill_bits(written_end)
        powers = np.left_shift(np.int64(1), np.arange(32, dtype=np.int64))

        ring = self.ring_words
        for c in datapath.enabled:
            macro = c // 4
            k = c % 4
            frames = (unknown_end - 8 * k + 31) // 32
            if frames <= 0:
                continue
            for j in range(max(0, frames - ring), frames):
                row = ring * k + (j - 1) % ring
                if 32 * j + 8 * k >= written_end:
                    self.memory_value[macro][row] = 0
                    self.memory_known[macro][row] = 0
                    continue
                first = 32 * (j - 1) + 8 * k
                bits = np.zeros(32, dtype=np.int64)
                known = np.zeros(32, dtype=np.int64)
                low = max(0, -first)
                bits[low:] = datapath.bits[first + low:first + 32, c]
                known[low:] = 1
                self.memory_value[macro][row] = int(bits @ powers)
                self.memory_known[macro][row] = int(known @ powers)

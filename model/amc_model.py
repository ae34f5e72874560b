#!/usr/bin/env python3
import math
import random
import sys
from collections import deque
from dataclasses import dataclass, field
from fractions import Fraction

try:
    import numpy as np
except ImportError:
    np = None

# CONSTANTS
ORDERS = 6
LEVELS = [2, 4, 8, 16, 32, 64]
F_TABLE = [162, 134, 110, 89, 72, 58, 46, 37, 29, 23, 18, 14, 11, 9, 7, 0]
LN_M = [355, 710, 1065, 1420, 1774, 2129]
ORDER_NAMES = ["QPSK", "16-QAM", "64-QAM", "256-QAM", "1024-QAM", "4096-QAM"]

BLOCK_SYMBOLS = 2048
SIGNAL_POWER = 1 << 21          # nominal complex power in LSB^2
TABLE_ROWS = 256
BINS = 32
REF_ROW = 192                   # first reference row, 3 rows per order
THR_DEFAULT = 0xFFFFFFFF
DIST_MAX = (1 << 32) - 1
Q12_MAX = 32767
M_MAX = (1 << 20) - 1
E_MAX = 4095
NOSIG_FLOOR = 16384

OP_TABLE = 1
OP_THRESHOLD = 2
OP_STATUS = 3

COUNTER_MAX = 0xFFFF
DECISION_MASK = 0xFFFFFFFF


# INTEGER HELPERS
def _signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def _clamp(value, low, high):
    return low if value < low else high if value > high else value


def _round_half_up(value):
    return math.floor(value + Fraction(1, 2))


def _saturate_s32(value):
    return _clamp(value, -(1 << 31), (1 << 31) - 1)


def _row(table, index):
    word = table[index]
    if word is None:
        raise ValueError(f"table row {index} is read before it was written")
    return word & 0xFFFFFFFF


def _check_symbols(symbols):
    if np is not None:
        array = np.asarray(symbols, dtype=np.int64).reshape(-1, 2)
        if array.size and (array.min() < -2048 or array.max() > 2047):
            raise ValueError("symbol component outside -2048..2047")
        return array
    pairs = [(int(i), int(q)) for i, q in symbols]
    for i, q in pairs:
        if not (-2048 <= i <= 2047 and -2048 <= q <= 2047):
            raise ValueError("symbol component outside -2048..2047")
    return pairs


# NOISE BIN
def noise_bin(v: int) -> int:
    v &= 0xFFFF
    if v == 0:
        return 0
    e = v.bit_length() - 1
    h = (v >> (e - 1)) & 1 if e > 0 else 0
    return 2 * e + h


# MOMENTS
def _moment_sums_python(pairs):
    sums = dict(p=0, a=0, b=0, x4=0, q4=0, q6=0)
    for i, q in pairs:
        p = i * i + q * q
        a = i * i - q * q
        b = 2 * i * q
        q4 = (p * p) >> 16
        sums["p"] += p
        sums["a"] += a
        sums["b"] += b
        sums["x4"] += (a * a - b * b) >> 16
        sums["q4"] += q4
        sums["q6"] += (q4 * p) >> 24
    return sums


def _moment_sums_numpy(array):
    # The widest intermediate is q4*p below 2^53 and the widest sum is S(p) below 2^34, so int64 is exact.
    i = array[:, 0]
    q = array[:, 1]
    p = i * i + q * q
    a = i * i - q * q
    b = 2 * i * q
    x4 = (a * a - b * b) >> 16
    q4 = (p * p) >> 16
    q6 = (q4 * p) >> 24
    return dict(p=int(p.sum()), a=int(a.sum()), b=int(b.sum()),
                x4=int(x4.sum()), q4=int(q4.sum()), q6=int(q6.sum()))


def moment_sums(symbols) -> dict:
    checked = _check_symbols(symbols)
    if np is not None:
        return _moment_sums_numpy(checked)
    return _moment_sums_python(checked)


# PRUNING
def _normalize(numerator, denominator):
    magnitude = min(abs(numerator) * 4096 // denominator, Q12_MAX)
    return -magnitude if numerator < 0 else magnitude


def references(table):
    rows = []
    for order in range(ORDERS):
        base = REF_ROW + 3 * order
        rows.append(tuple(_signed(_row(table, base + k), 16) for k in range(3)))
    return rows


def prune(sums: dict, v: int, table: list, thr: list) -> dict:
    v &= 0xFFFF
    m21 = sums["p"] >> 11
    m20r = sums["a"] >> 11
    m20i = sums["b"] >> 11
    m40 = sums["x4"] >> 11
    m42 = sums["q4"] >> 11
    m63 = sums["q6"] >> 11

    # no-signal test
    c21 = m21 - 32 * v
    if 16 * c21 <= 32 * v or c21 < NOSIG_FLOOR:
        return dict(nosig=True, c40=0, c42=0, c63=0, dist=[0] * ORDERS,
                    order_a=0, order_b=0, two=False, dist_a=0)

    # cumulants
    big_a = m21 >> 6
    big_c = c21 >> 6
    big_r = abs(m20r >> 6)
    big_j = abs(m20i >> 6)
    n40 = m40 - 3 * ((big_r * big_r - big_j * big_j) >> 4)
    n42 = m42 - ((big_r * big_r + big_j * big_j) >> 4) - 2 * ((big_a * big_a) >> 4)
    d4 = (big_c * big_c) >> 4
    n63 = m63 - 9 * ((m42 * big_a) >> 18) + 12 * ((big_a * big_a * big_a) >> 22)
    d6 = (big_c * big_c * big_c) >> 22
    c40 = _normalize(n40, d4)
    c42 = _normalize(n42, d4)
    c63 = _normalize(n63, d6)

    # distances and order selection
    dist = []
    for r40, r42, r63 in references(table):
        dist.append((c40 - r40) ** 2 + (c42 - r42) ** 2 + (c63 - r63) ** 2)
    order_a = min(range(ORDERS), key=lambda k: (dist[k], k))
    order_b = min((k for k in range(ORDERS) if k != order_a), key=lambda k: (dist[k], k))
    two = min(dist[order_b], DIST_MAX) <= (thr[order_b] & 0xFFFFFFFF)

    return dict(nosig=False, c40=c40, c42=c42, c63=c63, dist=dist,
                order_a=order_a, order_b=order_b if two else 0, two=two,
                dist_a=min(dist[order_a], DIST_MAX))


# SCORING
def _ms(a, b):
    return min(a, b) - F_TABLE[min(abs(a - b) >> 6, 15)]


def component_score(y: int, order: int, u: int, g: int) -> int:
    levels = LEVELS[order]
    t = (y * u) >> 12
    if levels == 2:
        base = -1
    else:
        base = _clamp(((t - 128) >> 8) - 1, -levels // 2, levels // 2 - 4)

    m = []
    for j in range(2 if levels == 2 else 4):
        e = _clamp(t - (256 * (base + j) + 128), -E_MAX, E_MAX)
        m.append(min((g * ((e * e) >> 8)) >> 8, M_MAX))

    if levels == 2:
        return _ms(m[0], m[1])
    return _ms(_ms(m[0], m[1]), _ms(m[2], m[3]))


def symbol_score(i, q, order, u, g) -> int:
    return -(component_score(i, order, u, g) + component_score(q, order, u, g)) - LN_M[order]


def _block_score_python(pairs, order, u, g):
    return sum(symbol_score(i, q, order, u, g) for i, q in pairs)


def _ms_numpy(a, b, correction):
    return np.minimum(a, b) - correction[np.minimum(np.abs(a - b) >> 6, 15)]


def _block_score_numpy(array, order, u, g):
    # Products stay below 2^32 (g times a 16-bit square), so int64 is exact.
    levels = LEVELS[order]
    y = array.reshape(-1)
    t = (y * u) >> 12
    if levels == 2:
        base = np.full_like(t, -1)
        taps = 2
    else:
        base = np.clip(((t - 128) >> 8) - 1, -levels // 2, levels // 2 - 4)
        taps = 4
    j = np.arange(taps, dtype=np.int64)
    e = np.clip(t[:, None] - (256 * (base[:, None] + j) + 128), -E_MAX, E_MAX)
    m = np.minimum((g * ((e * e) >> 8)) >> 8, M_MAX)

    correction = np.asarray(F_TABLE, dtype=np.int64)
    if levels == 2:
        lam = _ms_numpy(m[:, 0], m[:, 1], correction)
    else:
        lam = _ms_numpy(_ms_numpy(m[:, 0], m[:, 1], correction),
                        _ms_numpy(m[:, 2], m[:, 3], correction), correction)
    return -int(lam.sum()) - array.shape[0] * LN_M[order]


def block_score(symbols, order, u, g) -> int:
    checked = _check_symbols(symbols)
    u &= 0xFFFF
    g &= 0xFFFF
    if np is not None:
        return _block_score_numpy(checked, order, u, g)
    return _block_score_python(checked, order, u, g)


# DECISION
@dataclass
class Decision:
    """One decision packet. The scores are the exact block scores, and beats() applies the shift by 4."""
    tag: int = 0
    bin: int = 0
    nosig: bool = False
    winner: int = 0
    order_a: int = 0
    order_b: int = 0
    two: bool = False
    dist_a: int = 0
    score_a: int = 0            # exact block score, 36-bit range
    score_b: int = 0
    c40: int = 0
    c42: int = 0
    c63: int = 0
    dist: list = field(default_factory=lambda: [0] * ORDERS)

    def beats(self) -> list:
        beat0 = (self.tag & 0xFF) \
            | (self.winner & 0x7) << 8 \
            | (self.order_a & 0x7) << 12 \
            | (self.order_b & 0x7) << 16 \
            | int(bool(self.two)) << 20 \
            | int(bool(self.nosig)) << 21 \
            | (self.bin & 0x1F) << 24 \
            | (self.dist_a & 0xFFFFFFFF) << 32
        beat1 = (_saturate_s32(self.score_a >> 4) & 0xFFFFFFFF) \
            | (_saturate_s32(self.score_b >> 4) & 0xFFFFFFFF) << 32
        beat2 = (self.c40 & 0xFFFF) \
            | (self.c42 & 0xFFFF) << 16 \
            | (self.c63 & 0xFFFF) << 32
        return [beat0, beat1, beat2]


def classify(symbols, v, tag, table, thr) -> Decision:
    checked = _check_symbols(symbols)
    count = checked.shape[0] if np is not None else len(checked)
    if count != BLOCK_SYMBOLS:
        raise ValueError(f"a block has {BLOCK_SYMBOLS} symbols, got {count}")
    v &= 0xFFFF
    bin_index = noise_bin(v)
    sums = _moment_sums_numpy(checked) if np is not None else _moment_sums_python(checked)
    pruned = prune(sums, v, table, thr)
    decision = Decision(tag=tag & 0xFF, bin=bin_index)
    if pruned["nosig"]:
        decision.nosig = True
        return decision

    def score(order):
        row = _row(table, order * BINS + bin_index)
        u = row & 0xFFFF
        g = row >> 16
        if np is not None:
            return _block_score_numpy(checked, order, u, g)
        return _block_score_python(checked, order, u, g)

    decision.order_a = pruned["order_a"]
    decision.order_b = pruned["order_b"]
    decision.two = pruned["two"]
    decision.dist_a = pruned["dist_a"]
    decision.dist = list(pruned["dist"])
    decision.c40 = pruned["c40"]
    decision.c42 = pruned["c42"]
    decision.c63 = pruned["c63"]
    decision.score_a = score(decision.order_a)
    decision.winner = decision.order_a
    if decision.two:
        decision.score_b = score(decision.order_b)
        if (decision.score_b, -decision.order_b) > (decision.score_a, -decision.order_a):
            decision.winner = decision.order_b
    return decision


# DEFAULT TABLE
def level_spacing(order):
    levels = LEVELS[order]
    return 1024.0 * math.sqrt(12.0 / (levels * levels - 1))


def _spacing_squared(order):
    levels = LEVELS[order]
    return Fraction(1024 * 1024 * 12, levels * levels - 1)


def bin_variance(bin_index):
    if bin_index == 0:
        return Fraction(1)
    e, h = divmod(bin_index, 2)
    low = 2 ** e * (1 + Fraction(h, 2))
    high = 2 ** e * (1 + Fraction(h + 1, 2))
    return (low + high) / 2


def _level_scale(order):
    # round(2^20 / spacing) = floor(sqrt(X) + 1/2) with X = 2^40 / spacing^2, done in integers
    four_x = 4 * Fraction(1 << 40) / _spacing_squared(order)
    return (math.isqrt(math.floor(four_x)) + 1) // 2


def reference_cumulants(order):
    levels = LEVELS[order]
    points = [Fraction(2 * k - levels + 1) for k in range(levels)]
    m2 = sum(x ** 2 for x in points) / levels
    m4 = sum(x ** 4 for x in points) / levels
    m6 = sum(x ** 6 for x in points) / levels

    # I and Q are independent and symmetric, so E x^2 = 0
    power = 2 * m2
    e_x4 = 2 * m4 - 6 * m2 * m2
    e_abs4 = 2 * m4 + 2 * m2 * m2
    e_abs6 = 2 * m6 + 6 * m4 * m2
    c40 = e_x4
    c42 = e_abs4 - 2 * power ** 2
    c63 = e_abs6 - 9 * e_abs4 * power + 12 * power ** 3
    return c40 / power ** 2, c42 / power ** 2, c63 / power ** 3


def default_table() -> list:
    table = [0] * TABLE_ROWS
    for order in range(ORDERS):
        u = _level_scale(order)
        for bin_index in range(BINS):
            sigma2 = 32 * bin_variance(bin_index)
            g = min(_round_half_up(256 * _spacing_squared(order) / sigma2), 0xFFFF)
            table[order * BINS + bin_index] = g << 16 | u
        for k, value in enumerate(reference_cumulants(order)):
            table[REF_ROW + 3 * order + k] = _round_half_up(value * 4096) & 0xFFFF
    return table


# TEST BLOCKS
def make_block(order, snr_db, rng, scale=1.0, phase=0.0):
    levels = LEVELS[order]
    spacing = level_spacing(order) * scale
    sigma2 = SIGNAL_POWER / 10.0 ** (snr_db / 10.0)
    deviation = math.sqrt(sigma2 / 2)
    rotate_cos = math.cos(phase)
    rotate_sin = math.sin(phase)

    symbols = []
    for _ in range(BLOCK_SYMBOLS):
        x = spacing * (rng.randrange(levels) - (levels - 1) / 2)
        y = spacing * (rng.randrange(levels) - (levels - 1) / 2)
        i = x * rotate_cos - y * rotate_sin + rng.gauss(0.0, deviation)
        q = x * rotate_sin + y * rotate_cos + rng.gauss(0.0, deviation)
        symbols.append((_clamp(math.floor(i + 0.5), -2048, 2047),
                        _clamp(math.floor(q + 0.5), -2048, 2047)))
    v = min(math.floor(sigma2 / 32 + 0.5), 0xFFFF)
    return symbols, v


# STATUS PACKET
@dataclass
class StatusPacket:
    """Counters of one status packet, as sampled when the packet starts."""
    read: int                   # index into StreamModel.status_reads
    decisions: int
    framing: int
    config: int
    nosig: int


# STREAM MODEL
IDLE = "idle"
BLOCK = "block"
BLOCK_DISCARD = "block_discard"
CONFIG_DATA = "config_data"
CONFIG_DISCARD = "config_discard"

FIFO_DEPTH = 16
CONFIG_QUEUE = 4
RESULT_QUEUE = 2
BLOCK_BANKS = 2


class StreamModel:
    """Input stream in beat order, in the state that the design settles to after each beat.

    Rows never written hold None, a status read of such a row records None and a block that needs one raises
    ValueError. The decisions and status_reads lists are a record of the run and are kept through core_reset().

    Writes change the table and thresholds when they enter the configuration queue. Every stage is in order, so
    this gives the same decisions as applying them when they leave it. Beats wait in the FIFO only while the result
    port is held (hold_results), because then full block buffers and waiting writes stop the parser.

    framing_errors, config_errors, nosig_count and decision_count count from the core reset without limit. The
    counters dict holds the three event counters as the status packet reports them: events since the previous
    packet, saturating at COUNTER_MAX. A status packet starts when its read leaves the queue, and status_packets
    records what each one carries.
    """

    def __init__(self, table=None):
        self.table = list(table) if table is not None else [None] * TABLE_ROWS
        self.thr = [THR_DEFAULT] * ORDERS
        self.decisions = []
        self.status_reads = []
        self.framing_errors = 0
        self.config_errors = 0
        self.nosig_count = 0
        self.decision_count = 0
        self.counters = dict(framing=0, config=0, nosig=0)
        self.status_packets = []
        self.state = IDLE
        self.results_held = False
        self._release_on_stall = False
        self._header = None
        self._symbols = []
        self._command = None
        self._fifo = deque()
        self._held = None           # complete packet waiting in the parser
        self._clear_core()

    def _clear_core(self):
        self._queue = deque()       # (opcode, blocks accepted before it, table row and old word or read index)
        self._accepted = 0
        self._scored = 0            # blocks whose scoring has made its table reads
        self._parked = 0            # complete blocks holding a buffer until scoring starts
        self._results = 0           # result queue entries in use
        self._port_busy = False

    # RESULT PORT
    def hold_results(self, until_stall=False):
        self.results_held = True
        self._release_on_stall = until_stall

    def release_results(self):
        self.results_held = False
        self._release_on_stall = False
        self._settle()

    def input_empty(self):
        return not self._fifo and self._held is None

    # RESETS
    def core_reset(self):
        # queued table writes are lost, and the table keeps what it had
        for opcode, _, undo in reversed(self._queue):
            if opcode == OP_TABLE:
                self.table[undo[0]] = undo[1]
        self._clear_core()
        self.thr = [THR_DEFAULT] * ORDERS
        self.framing_errors = 0
        self.config_errors = 0
        self.nosig_count = 0
        self.decision_count = 0
        self.counters = dict.fromkeys(self.counters, 0)
        self._drop_input()

    def eq_reset(self):
        # Only a block that has reached a buffer is counted. Beats in the FIFO, a header among them, go uncounted.
        if self.state == BLOCK:
            self._framing_error()
        self._drop_input()

    def _drop_input(self):
        self._fifo.clear()
        self._held = None
        self._drop_partial()

    def _drop_partial(self):
        self.state = IDLE
        self._header = None
        self._symbols = []
        self._command = None

    # EVENT COUNTERS
    def _count(self, name, events=1):
        self.counters[name] = min(self.counters[name] + events, COUNTER_MAX)

    def _framing_error(self):
        self.framing_errors += 1
        self._count("framing")

    def _start_status(self, read):
        self.status_packets.append(StatusPacket(read, self.decision_count & DECISION_MASK, **self.counters))
        self.counters = dict.fromkeys(self.counters, 0)

    def repeat_decision(self, times):
        """Count the last decision again, times more, for a block that is offered again unchanged."""
        self.decision_count += times
        if self.decisions[-1].nosig:
            self.nosig_count += times
            self._count("nosig", times)

    # SETTLING
    def _settle(self):
        # Every step runs on each pass, so no short-circuit.
        while self._score() | self._unqueue() | self._parse_fifo():
            pass

    def _write_waits(self, block):
        return any(opcode != OP_STATUS and seq <= block for opcode, seq, _ in self._queue)

    def _score(self):
        moved = False
        while self._parked and self._results < RESULT_QUEUE and not self._write_waits(self._scored):
            self._parked -= 1
            self._scored += 1
            self._results += 1
            moved = True
        if not self.results_held:
            moved |= self._results > 0 or self._port_busy
            self._results = 0
            self._port_busy = False
        elif self._results and not self._port_busy:
            self._port_busy = True
            moved = True
        return moved

    def _unqueue(self):
        moved = False
        while self._queue:
            opcode, seq, read = self._queue[0]
            if opcode == OP_STATUS:
                if self._results or self._port_busy:
                    break
                self._port_busy = self.results_held
                self._start_status(read)
            elif self._scored < seq:
                break
            self._queue.popleft()
            moved = True
        if self._held is not None and len(self._queue) < CONFIG_QUEUE:
            self._enqueue(*self._held)
            self._held = None
            moved = True
        return moved

    def _parse_fifo(self):
        moved = False
        while self._fifo and self._held is None:
            tuser, tlast, tdata = self._fifo[0]
            if self.state == IDLE and not tuser and not tlast and self._parked >= BLOCK_BANKS:
                break
            self._fifo.popleft()
            self._parse(tuser, tlast, tdata)
            moved = True
        return moved

    # CONFIGURATION
    def _complete(self, opcode, address, data):
        if len(self._queue) < CONFIG_QUEUE:
            self._enqueue(opcode, address, data)
        else:
            self._held = (opcode, address, data)

    def _enqueue(self, opcode, address, data):
        detail = None
        if opcode == OP_TABLE:
            detail = (address, self.table[address])
            self.table[address] = data
        elif opcode == OP_THRESHOLD:
            self.thr[address] = data
        else:
            detail = len(self.status_reads)
            self.status_reads.append((address, self.table[address]))
        self._queue.append((opcode, self._accepted, detail))

    def _config_error(self, tlast):
        self.config_errors += 1
        self._count("config")
        self._command = None
        self.state = IDLE if tlast else CONFIG_DISCARD

    def _command_beat(self, tlast, tdata):
        opcode = tdata >> 28
        address = tdata & 0xFF
        if opcode == OP_STATUS:
            if not tlast:
                self._config_error(tlast)
                return
            self._complete(OP_STATUS, address, None)
            return
        if opcode not in (OP_TABLE, OP_THRESHOLD) or tlast:
            self._config_error(tlast)
            return
        if opcode == OP_THRESHOLD and address >= ORDERS:
            self._config_error(tlast)
            return
        self._command = (opcode, address)
        self.state = CONFIG_DATA

    def _data_beat(self, tuser, tlast, tdata):
        if not tuser or not tlast:
            self._config_error(tlast)
            return
        opcode, address = self._command
        self._command = None
        self.state = IDLE
        self._complete(opcode, address, tdata)

    # BLOCKS
    def _finish_block(self):
        v, tag = self._header
        decision = classify(self._symbols, v, tag, self.table, self.thr)
        self.decisions.append(decision)
        self.decision_count += 1
        if decision.nosig:
            self.nosig_count += 1
            self._count("nosig")
        self._accepted += 1
        self._parked += 1
        self._drop_partial()

    def _symbol_beat(self, tlast, tdata):
        self._symbols.append((_signed(tdata, 12), _signed(tdata >> 16, 12)))
        count = len(self._symbols)
        if count == BLOCK_SYMBOLS and tlast:
            self._finish_block()
        elif tlast:
            self._framing_error()
            self._drop_partial()
        elif count == BLOCK_SYMBOLS:
            self._framing_error()
            self._drop_partial()
            self.state = BLOCK_DISCARD

    # BEATS
    def beat(self, tuser, tlast, tdata):
        if len(self._fifo) == FIFO_DEPTH:
            if not self._release_on_stall:
                raise ValueError("the input FIFO is full behind the held result port, so the stream stops for good")
            self.release_results()
        self._fifo.append((bool(tuser), bool(tlast), tdata & 0xFFFFFFFF))
        self._settle()

    def _parse(self, tuser, tlast, tdata):
        if self.state == CONFIG_DISCARD:
            if tlast:
                self.state = IDLE
            return
        if self.state == CONFIG_DATA:
            self._data_beat(tuser, tlast, tdata)
            return

        # A configuration beat ends a block in progress and is taken as a command. During the discard after a
        # block without tlast the framing error was already counted, so it is not counted again.
        if self.state in (BLOCK, BLOCK_DISCARD) and tuser:
            if self.state == BLOCK:
                self._framing_error()
            self._drop_partial()
        if self.state == BLOCK:
            self._symbol_beat(tlast, tdata)
            return
        if self.state == BLOCK_DISCARD:
            if tlast:
                self.state = IDLE
            return

        if tuser:
            self._command_beat(tlast, tdata)
        elif tlast:
            self._framing_error()
        else:
            self._header = (tdata & 0xFFFF, (tdata >> 16) & 0xFF)
            self._symbols = []
            self.state = BLOCK


# BEAT ENCODING
def header_word(v, tag):
    return (tag & 0xFF) << 16 | (v & 0xFFFF)


def symbol_word(i, q):
    return (q & 0xFFF) << 16 | (i & 0xFFF)


def block_beats(symbols, v, tag):
    beats = [(0, 0, header_word(v, tag))]
    for index, (i, q) in enumerate(symbols):
        beats.append((0, int(index == len(symbols) - 1), symbol_word(i, q)))
    return beats


def table_write_beats(row, word):
    return [(1, 0, OP_TABLE << 28 | (row & 0xFF)), (1, 1, word & 0xFFFFFFFF)]


def threshold_write_beats(order, value):
    return [(1, 0, OP_THRESHOLD << 28 | (order & 0xFF)), (1, 1, value & 0xFFFFFFFF)]


def status_read_beats(row):
    return [(1, 1, OP_STATUS << 28 | (row & 0xFF))]


def table_load_beats(table):
    beats = []
    for row, word in enumerate(table):
        beats += table_write_beats(row, word)
    return beats


# SELF-TEST
OPERATING_SNR = [8, 16, 22, 28, 34, 40]
ADJACENT = [1, 2, 3, 4, 5, 4]


def _selftest():
    global np
    results = []

    def check(name, condition, detail=""):
        results.append(bool(condition))
        print(f"{'PASS' if condition else 'FAIL'} {name}" + (f" ({detail})" if detail else ""))

    table = default_table()
    thr = [THR_DEFAULT] * ORDERS

    # NOISE BIN
    check("v = 777 gives bin 19", noise_bin(777) == 19, f"got {noise_bin(777)}")
    edges = {0: 0, 1: 0, 2: 2, 3: 3, 4: 4, 6: 5, 0x8000: 30, 0xBFFF: 30, 0xC000: 31, 0xFFFF: 31}
    wrong = {v: noise_bin(v) for v, expected in edges.items() if noise_bin(v) != expected}
    check("bin edges", not wrong, f"wrong bins {wrong}")

    # DEFAULT TABLE
    check("QPSK level scale is 512", table[0] & 0xFFFF == 512, hex(table[0]))
    check("QPSK references", [_signed(table[REF_ROW + k], 16) for k in range(3)] == [-4096, -4096, 16384])
    check("rows 210 to 255 are zero", not any(table[210:]))
    check("reference rows keep bits 31:16 zero", not any(word >> 16 for word in table[REF_ROW:210]))

    # DECISION BEATS
    sample = Decision(tag=0xA5, bin=19, winner=3, order_a=3, order_b=4, two=True, dist_a=0x12345678,
                      score_a=-(1 << 40), score_b=-1234567, c40=-2477, c42=-1, c63=7105)
    expected = [0x12345678_131433A5, 0xFFFED297_80000000, 0x00001BC1_FFFFF653]
    check("decision beat packing", sample.beats() == expected,
          " ".join(f"{word:016x}" for word in sample.beats()))

    # NUMPY AND PYTHON PATHS
    if np is not None:
        rng = random.Random(7)
        mismatches = 0
        for order in range(ORDERS):
            symbols, v = make_block(order, 20 + 3 * order, rng, scale=1.2)
            symbols[0] = (-2048, 2047)
            pairs = [tuple(pair) for pair in symbols]
            array = np.asarray(pairs, dtype=np.int64)
            mismatches += _moment_sums_python(pairs) != _moment_sums_numpy(array)
            for scored in range(ORDERS):
                row = table[scored * BINS + noise_bin(v)]
                args = (scored, row & 0xFFFF, row >> 16)
                mismatches += _block_score_python(pairs, *args) != _block_score_numpy(array, *args)
            mismatches += _block_score_python(pairs[:64], 5, 0xFFFF, 0xFFFF) != \
                _block_score_numpy(array[:64], 5, 0xFFFF, 0xFFFF)
        check("numpy and Python arithmetic agree", mismatches == 0, f"{mismatches} mismatches")
    else:
        print("SKIP numpy cross-check, numpy is not installed")

    # HIGH SNR PRUNING
    for order in range(ORDERS):
        rng = random.Random(4500 + order)
        decisions = []
        for tag in range(20):
            symbols, v = make_block(order, 45, rng)
            decisions.append(classify(symbols, v, tag, table, thr))
        nearest = sum(d.order_a == order for d in decisions)
        retained = sum(order in (d.order_a, d.order_b) for d in decisions)
        label = f"{ORDER_NAMES[order]} at 45 dB"
        if order <= 2:
            check(f"{label} is nearest in most blocks", nearest > 10, f"{nearest} of 20")
        else:
            # From 256-QAM up the references lie closer together than the scatter of a 2,048-symbol estimate.
            print(f"INFO {label} is nearest in {nearest} and retained in {retained} of 20 blocks, not checked")
        references_q12 = references(table)[order]
        for name, index in (("C40", 0), ("C42", 1), ("C63", 2)):
            values = [(d.c40, d.c42, d.c63)[index] for d in decisions]
            mean = sum(values) / len(values)
            spread = math.sqrt(sum((x - mean) ** 2 for x in values) / (len(values) - 1))
            limit = 4 * spread / math.sqrt(len(values)) + 16
            check(f"{ORDER_NAMES[order]} at 45 dB mean {name} near reference",
                  abs(mean - references_q12[index]) <= limit,
                  f"mean {mean:.1f}, reference {references_q12[index]}, limit {limit:.1f}")

    # ADJACENT ORDERS NEAR OPERATING SNR
    for order in range(ORDERS):
        other = ADJACENT[order]
        rng = random.Random(800 + order)
        wins = 0
        margins = []
        for _ in range(5):
            symbols, v = make_block(order, OPERATING_SNR[order], rng)
            bin_index = noise_bin(v)
            scores = []
            for scored in (order, other):
                row = table[scored * BINS + bin_index]
                scores.append(block_score(symbols, scored, row & 0xFFFF, row >> 16))
            wins += scores[0] > scores[1]
            margins.append(scores[0] - scores[1])
        check(f"{ORDER_NAMES[order]} at {OPERATING_SNR[order]} dB beats {ORDER_NAMES[other]}",
              wins == 5, f"margins {margins}")

    # QPSK AND 16-QAM AT 10 DB
    for order, other in ((0, 1), (1, 0)):
        rng = random.Random(1000 + order)
        wins = 0
        for _ in range(5):
            symbols, v = make_block(order, 10, rng)
            bin_index = noise_bin(v)
            row = table[order * BINS + bin_index]
            own = block_score(symbols, order, row & 0xFFFF, row >> 16)
            row = table[other * BINS + bin_index]
            wins += own > block_score(symbols, other, row & 0xFFFF, row >> 16)
        check(f"{ORDER_NAMES[order]} at 10 dB wins against {ORDER_NAMES[other]}", wins == 5, f"{wins} of 5")

    # NO SIGNAL AND SATURATION
    zeros = [(0, 0)] * BLOCK_SYMBOLS
    decision = classify(zeros, 0, 1, table, thr)
    check("all-zero block with v = 0 has no signal", decision.nosig and decision.beats() == [1 << 21 | 1, 0, 0],
          " ".join(f"{word:016x}" for word in decision.beats()))

    rng = random.Random(31)
    noise, _ = make_block(0, 20, rng, scale=0.0)
    measured = moment_sums(noise)["p"] >> 11
    v_high = round(measured * 1.03 / 32)
    decision = classify(noise, v_high, 2, table, thr)
    check("noise-only block with v 3% high has no signal", decision.nosig, f"v {v_high}, M21 {measured}")

    floor_cases = [(0, 16384, False), (0, 16383, True), (1000, 48384, False), (1000, 48383, True)]
    wrong = []
    for v, m21, expected_nosig in floor_cases:
        sums = dict(p=m21 << 11, a=0, b=0, x4=0, q4=0, q6=0)
        if prune(sums, v, table, thr)["nosig"] != expected_nosig:
            wrong.append((v, m21))
    check("no-signal bounds", not wrong, f"wrong at (v, M21) {wrong}")

    full_scale = [(2047, 2047)] * BLOCK_SYMBOLS
    try:
        decision = classify(full_scale, 0xFFFF, 3, table, thr)
        cumulants = (decision.c40, decision.c42, decision.c63)
        bounded = all(-Q12_MAX <= c <= Q12_MAX for c in cumulants) and all(0 <= w < 1 << 64 for w in decision.beats())
        check("full-scale block with v = 65535", bounded and not decision.nosig, f"cumulants {cumulants}")
    except Exception as error:
        check("full-scale block with v = 65535", False, repr(error))

    rng = random.Random(33)
    symbols, v = make_block(1, 25, rng)
    single = classify(symbols, v, 4, table, [0] * ORDERS)
    check("one retained order wins alone",
          not single.two and single.order_b == 0 and single.score_b == 0 and single.winner == single.order_a)

    # STREAM MODEL
    check("stream model", _stream_selftest(table))
    check("status packet counters", _counter_selftest(table))

    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    return passed == len(results)


def _stream_selftest(table):
    rng = random.Random(55)
    block_1, v_1 = make_block(1, 20, rng)
    block_2, v_2 = make_block(2, 30, rng)
    thr = [THR_DEFAULT] * ORDERS
    problems = []

    def expect(name, got, wanted):
        if got != wanted:
            problems.append(f"{name}: got {got}, expected {wanted}")

    stream = StreamModel()
    for item in table_load_beats(table):
        stream.beat(*item)
    for item in block_beats(block_1, v_1, 10):
        stream.beat(*item)
    expect("decision of a clean block", stream.decisions[0].beats(), classify(block_1, v_1, 10, table, thr).beats())

    # framing errors
    for item in block_beats(block_2[:100], v_2, 11):
        stream.beat(*item)
    stream.beat(0, 1, header_word(v_2, 12))
    for item in block_beats(block_2 + block_2[:5], v_2, 13):
        stream.beat(*item)
    for item in block_beats(block_2, v_2, 14)[:50]:
        stream.beat(*item)
    expect("framing errors", stream.framing_errors, 3)

    # tuser inside a block starts a command
    for item in status_read_beats(200):
        stream.beat(*item)
    expect("framing errors after tuser in a block", stream.framing_errors, 4)
    expect("status read", stream.status_reads, [(200, table[200])])

    # malformed configuration packets
    stream.beat(1, 1, 0x5 << 28)
    stream.beat(1, 0, 0x2 << 28 | 6)
    stream.beat(1, 1, 0)
    stream.beat(1, 1, 0x1 << 28 | 7)
    stream.beat(1, 0, 0x3 << 28 | 7)
    stream.beat(0, 0, 0)
    stream.beat(1, 1, 0)
    stream.beat(1, 0, 0x1 << 28 | 7)
    stream.beat(0, 1, 0)
    stream.beat(1, 0, 0x1 << 28 | 7)
    stream.beat(1, 0, 0)
    stream.beat(1, 1, 0)
    expect("configuration errors", stream.config_errors, 6)
    expect("row 7 untouched", stream.table[7], table[7])

    # writes apply to later blocks only
    for item in threshold_write_beats(0, 0) + threshold_write_beats(1, 0) + threshold_write_beats(2, 0):
        stream.beat(*item)
    for item in table_write_beats(210, 0xDEADBEEF) + status_read_beats(210):
        stream.beat(*item)
    expect("read after write", stream.status_reads[-1], (210, 0xDEADBEEF))
    for item in block_beats(block_2, v_2, 15):
        stream.beat(*item)
    expect("block after threshold writes", stream.decisions[-1].beats(),
           classify(block_2, v_2, 15, table, [0, 0, 0] + [THR_DEFAULT] * 3).beats())

    # core reset
    stream.beat(0, 0, header_word(v_2, 16))
    stream.core_reset()
    expect("counters after core reset", (stream.framing_errors, stream.config_errors, stream.nosig_count), (0, 0, 0))
    for item in block_beats(block_2, v_2, 17):
        stream.beat(*item)
    expect("block after core reset", stream.decisions[-1].beats(), classify(block_2, v_2, 17, table, thr).beats())
    expect("table kept through core reset", stream.table[210], 0xDEADBEEF)

    # tuser while a long block is discarded
    for item in block_beats(block_2 + [(0, 0)], v_2, 18)[:-1]:
        stream.beat(*item)
    for item in status_read_beats(5):
        stream.beat(*item)
    expect("framing errors after a long block", stream.framing_errors, 1)
    expect("status read after a long block", stream.status_reads[-1], (5, table[5]))

    # equalizer reset
    for item in block_beats(block_1, v_1, 19)[:10]:
        stream.beat(*item)
    stream.eq_reset()
    for item in block_beats(block_1, v_1, 20):
        stream.beat(*item)
    expect("framing errors after an equalizer reset", stream.framing_errors, 2)
    expect("decision tags", [d.tag for d in stream.decisions], [10, 15, 17, 20])

    # equalizer reset behind the held result port
    held = StreamModel(table)
    held.hold_results()
    for tag in range(4):
        for item in block_beats(block_1, v_1, 30 + tag):
            held.beat(*item)
    for item in block_beats(block_1, v_1, 34)[:12]:
        held.beat(*item)
    held.eq_reset()
    expect("header in the FIFO dropped uncounted", (held.framing_errors, len(held.decisions)), (0, 4))
    try:
        for item in block_beats(block_1, v_1, 35)[:FIFO_DEPTH + 1]:
            held.beat(*item)
        problems.append("a full FIFO behind the held port was taken")
    except ValueError:
        pass
    held.eq_reset()
    held.release_results()

    held.hold_results()
    for tag in range(3):
        for item in block_beats(block_1, v_1, 40 + tag):
            held.beat(*item)
    for row in range(220, 225):
        for item in table_write_beats(row, row):
            held.beat(*item)
    held.beat(*status_read_beats(220)[0])
    held.eq_reset()
    held.release_results()
    expect("queued writes kept, held write and read dropped", (held.table[220:225], held.status_reads),
           ([220, 221, 222, 223, table[224]], []))
    for item in block_beats(block_1, v_1, 43)[:100]:
        held.beat(*item)
    held.eq_reset()
    expect("framing errors after a reset in mid-block", held.framing_errors, 1)

    for problem in problems:
        print(f"  {problem}")
    return not problems



def _counter_selftest(table):
    rng = random.Random(77)
    block, v = make_block(2, 24, rng)
    zeros = [(0, 0)] * BLOCK_SYMBOLS
    framing = (0, 1, header_word(0, 0x51))
    config = (1, 1, 0)
    problems = []

    def expect(name, got, wanted):
        if got != wanted:
            problems.append(f"{name}: got {got}, expected {wanted}")

    def feed(stream, beats):
        for item in beats:
            stream.beat(*item)

    def read(stream):
        feed(stream, status_read_beats(9))
        packet = stream.status_packets[-1]
        return packet.decisions, packet.framing, packet.config, packet.nosig

    # counts since the previous packet, decision counter from the core reset
    stream = StreamModel(table)
    feed(stream, block_beats(block, v, 1) + block_beats(zeros, 0, 2) + [framing] * 3 + [config] * 2)
    expect("first packet", read(stream), (2, 3, 2, 1))
    expect("read with no event since the previous one", read(stream), (2, 0, 0, 0))
    feed(stream, [framing, config] + block_beats(block, v, 3))
    expect("packet after events", read(stream), (3, 1, 1, 0))

    # saturation, then a count from the saturated packet on
    feed(stream, [framing, config] * (COUNTER_MAX + 2) + block_beats(zeros, 0, 4))
    stream.repeat_decision(COUNTER_MAX + 1)
    decisions = 4 + COUNTER_MAX + 1
    expect("saturated packet", read(stream), (decisions, COUNTER_MAX, COUNTER_MAX, COUNTER_MAX))
    feed(stream, [framing] * 2 + [config])
    expect("packet after a saturated one", read(stream), (decisions, 2, 1, 0))
    expect("totals from the core reset", (stream.framing_errors, stream.config_errors, stream.nosig_count),
           (COUNTER_MAX + 8, COUNTER_MAX + 6, COUNTER_MAX + 3))

    # a read behind the held result port is sampled when its packet starts
    held = StreamModel(table)
    held.hold_results()
    feed(held, block_beats(block, v, 5) + status_read_beats(9) + [framing] * 2)
    expect("no packet while the port is held", held.status_packets, [])
    held.release_results()
    expect("read behind the held port", held.status_packets[-1].framing, 2)

    # eq_rst_n alone keeps the counters and counts the partial block, core_rst_n clears them
    feed(stream, [framing] + block_beats(block, v, 6)[:100])
    stream.eq_reset()
    expect("packet after an equalizer reset", read(stream), (decisions, 2, 0, 0))
    feed(stream, [framing, config] + block_beats(zeros, 0, 7))
    stream.core_reset()
    expect("packet after a core reset", read(stream), (0, 0, 0, 0))

    for problem in problems:
        print(f"  {problem}")
    return not problems


if __name__ == "__main__":
    if len(sys.argv) > 1 and sys.argv[1] == "--selftest":
        sys.exit(0 if _selftest() else 1)
    print("usage: amc_model.py --selftest", file=sys.stderr)
    sys.exit(2)

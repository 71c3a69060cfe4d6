# =============================================================================
# accb_model.py : bit-exact reference model of the ACCB
# =============================================================================
#
# Operand encoding used by every generated tile. The exponent of row r is the
# largest biased exponent field among the entries of A's row r, and that of
# column c the largest among B's column c (0 for a row or column of zeros and
# subnormals). An entry x becomes the signed integer m = x / 2^(max(e,1) - 1075),
# which must be exact, so |m| < 2^53. The integer is recoded into seven signed
# digits d0 to d6, each in -128 to 127, with m = sum of d_i x 2^(8i), taking
# d_i = ((m_i + 128) mod 256) - 128 from the least significant end. Every slice
# is therefore a true INT8 and the sign is carried by all seven. A K-chunk of
# slice pair (i, j) yields for output (r, c) the INT32 sum over the chunk of
# d_i(A[r][t]) x d_j(B[t][c]), sent with class i + j. A product of two such
# integers weighs 2^(max(er,1) + max(ec,1) - 2150).

from fractions import Fraction
import random
import struct

ROWS              = 32
COLUMNS           = 32
BANKS             = 4
COLUMNS_PER_BANK  = 8
SLOTS             = 4
LIMBS             = 7
TOP_CLASS         = 12
LAST_FOLD_CLASS   = 8
REMAINDER_BYTES   = 3
STICKY_BASE       = 4
EXPONENTS         = 64
RESULT_TRANSFERS  = 512
PROTO_ERRORS_MAX  = 0xFFFF
TILES_MASK        = 0xFFFF

WORD_BITS         = 56
WORD_MASK         = (1 << WORD_BITS) - 1
COMBINED_BITS     = 107
FP64_INFINITY     = 0x7FF0000000000000
FP64_SIGN         = 1 << 63
PRODUCT_BIAS      = 2150
EXPONENT_BIAS     = 2151


# -----------------------------------------------------------------------------
# Integer helpers
# -----------------------------------------------------------------------------

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def round_shift(value, shift):
    if shift <= 0:
        return value << -shift
    quotient = value >> shift
    remainder = value & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


# -----------------------------------------------------------------------------
# Accumulator word
# -----------------------------------------------------------------------------

# Word layout: limb i in bits 8i+7:8i, pending carry of limb i in bit 56+i,
# bit 63 zero.

def word_limbs(word):
    limbs = [(word >> (8 * i)) & 0xFF for i in range(LIMBS)]
    carries = [(word >> (WORD_BITS + i)) & 1 for i in range(LIMBS)]
    return limbs, carries


def word_pack(limbs, carries):
    word = 0
    for i in range(LIMBS):
        word |= limbs[i] << (8 * i)
        word |= carries[i] << (WORD_BITS + i)
    return word


def word_update(word, operand):
    limbs, carries = word_limbs(word)
    operand &= WORD_MASK
    new_limbs = []
    new_carries = []
    carry_in = 0
    for i in range(LIMBS):
        total = limbs[i] + ((operand >> (8 * i)) & 0xFF) + carry_in
        new_limbs.append(total & 0xFF)
        new_carries.append(total >> 8)
        carry_in = carries[i]
    return word_pack(new_limbs, new_carries)


def word_value(word):
    limbs, carries = word_limbs(word)
    total = 0
    for i in range(LIMBS):
        total += limbs[i] << (8 * i)
    for i in range(LIMBS - 1):
        total += carries[i] << (8 * i + 8)
    return to_signed(total, WORD_BITS)


# -----------------------------------------------------------------------------
# Combination and FP64 conversion
# -----------------------------------------------------------------------------

def combined_value(class_values, remainders, sticky, base):
    # class_values[i] is C(base + i), remainders[j - 1] is R(base - j)
    total = 0
    for i in range(SLOTS):
        total += class_values[i] << (24 + 8 * i)
    for j in range(1, REMAINDER_BYTES + 1):
        if base - j >= 0:
            total += remainders[j - 1] << (24 - 8 * j)

    # Below fold base 4 nothing has been dropped, and the sticky bit can still
    # hold an earlier tile's value, so it is not used.
    combined = 2 * total + (int(sticky) if base >= STICKY_BASE else 0)
    if not -(1 << (COMBINED_BITS - 1)) <= combined < 1 << (COMBINED_BITS - 1):
        raise ValueError('combined value exceeds %d bits' % COMBINED_BITS)
    return combined


def scale_exponent(row_exponent, column_exponent, base):
    exponent = max(row_exponent, 1) + max(column_exponent, 1) - EXPONENT_BIAS + 8 * (base - 3)
    return to_signed(exponent, 13)


def fp64_bits(combined, exponent):
    if combined == 0:
        return 0
    sign = FP64_SIGN if combined < 0 else 0
    magnitude = abs(combined)
    top = magnitude.bit_length() - 1
    position = top + exponent

    if position >= 1024:
        return sign | FP64_INFINITY

    if position >= -1022:
        significand = round_shift(magnitude, top - 52)
        if significand >> 53:
            significand >>= 1
            position += 1
        if position >= 1024:
            return sign | FP64_INFINITY
        return sign | ((position + 1023) << 52) | (significand & ((1 << 52) - 1))

    # A carry to 2^52 lands in the exponent field as the smallest normal
    fraction = round_shift(magnitude, -(exponent + 1074))
    return sign | fraction


def bits_to_float(bits):
    return struct.unpack('<d', struct.pack('<Q', bits))[0]


def float_to_bits(value):
    return struct.unpack('<Q', struct.pack('<d', value))[0]


# -----------------------------------------------------------------------------
# Result order
# -----------------------------------------------------------------------------

def element_order(drain_lanes=2):
    groups = COLUMNS_PER_BANK // drain_lanes
    order = []
    for row in range(ROWS):
        for group in range(groups):
            for bank in range(BANKS):
                for lane in range(drain_lanes):
                    order.append((row, COLUMNS_PER_BANK * bank + drain_lanes * group + lane))
    return order


def result_transfers(results, drain_lanes=2):
    order = element_order(drain_lanes)
    transfers = []
    for n in range(0, len(order), 2):
        low_row, low_column = order[n]
        high_row, high_column = order[n + 1]
        transfers.append(results[low_row][low_column] | (results[high_row][high_column] << 64))
    return transfers


# -----------------------------------------------------------------------------
# Block model
# -----------------------------------------------------------------------------

class AccbModel:

    def __init__(self, drain_lanes=2):
        self.drain_lanes = drain_lanes
        self.words = [[[0] * SLOTS for _ in range(COLUMNS)] for _ in range(ROWS)]
        self.live = [[False] * SLOTS for _ in range(ROWS)]
        self.remainders = [[[0] * REMAINDER_BYTES for _ in range(COLUMNS)] for _ in range(ROWS)]
        self.sticky = [[False] * COLUMNS for _ in range(ROWS)]
        self.exponents = [0] * EXPONENTS
        self.exponent_held = [False] * EXPONENTS
        self.tile_class = 0
        self.fold_base = 0
        self.tile_ended = False
        self.proto_errors = 0
        self.tiles = 0
        self.folds = 0
        self.transfers = []
        self.last_drain = None

    # Handshake state

    @property
    def arr_ready(self):
        return not self.tile_ended

    @property
    def exp_ready(self):
        return not all(self.exponent_held)

    @property
    def fold_pending(self):
        return self.tile_class - self.fold_base == 3 and self.tile_class <= LAST_FOLD_CLASS + 3

    # Accumulator access

    def _read(self, row, column, slot):
        if not self.live[row][slot]:
            return 0
        return self.words[row][column][slot]

    def _add(self, row, column, slot, operand):
        self.words[row][column][slot] = word_update(self._read(row, column, slot), operand)

    # Exponent port

    def write_exponent(self, index, value):
        if not self.exp_ready:
            return False
        self.exponents[index] = value & 0x7FF
        self.exponent_held[index] = True
        self._try_drain()
        return True

    # Row port

    def row_dropped(self, row, klass, fold_busy=False):
        if klass > TOP_CLASS:
            return True
        if klass < self.tile_class or klass > self.tile_class + 1:
            return True
        if klass == self.tile_class + 1 and (row != 0 or fold_busy):
            return True
        return False

    def accept_row(self, row, klass, last, sums, fold_busy=False):
        # fold_busy tells the model that the bank folds were still running when
        # the row was taken; the model itself finishes a fold at once.
        if not self.arr_ready:
            return None
        dropped = self.row_dropped(row, klass, fold_busy)

        if dropped:
            self.proto_errors = min(self.proto_errors + 1, PROTO_ERRORS_MAX)
        else:
            if klass == self.tile_class + 1:
                self.tile_class = klass
            slot = klass % SLOTS
            for column in range(COLUMNS):
                self._add(row, column, slot, to_signed(sums[column], 32))
            self.live[row][slot] = True
            if self.fold_pending:
                self._fold()

        if last:
            self.tile_ended = True
            self._try_drain()
        return not dropped

    # Fold of class fold_base into the next class

    def _fold(self):
        klass = self.fold_base
        source = klass % SLOTS
        target = (klass + 1) % SLOTS
        byte = klass % REMAINDER_BYTES
        for row in range(ROWS):
            for column in range(COLUMNS):
                value = word_value(self._read(row, column, source))
                if klass < REMAINDER_BYTES:
                    self.sticky[row][column] = False
                elif self.remainders[row][column][byte]:
                    self.sticky[row][column] = True
                self.remainders[row][column][byte] = value & 0xFF
                self._add(row, column, target, value >> 8)
            self.live[row][source] = False
            self.live[row][target] = True
        self.fold_base += 1
        self.folds += 1

    # Drain

    def remainder_entry(self, row, column):
        entry = int(self.sticky[row][column]) << (8 * REMAINDER_BYTES)
        for byte in range(REMAINDER_BYTES):
            entry |= self.remainders[row][column][byte] << (8 * byte)
        return entry

    def element(self, row, column):
        base = self.fold_base
        class_values = []
        for i in range(SLOTS):
            class_values.append(word_value(self._read(row, column, (base + i) % SLOTS)))
        remainders = [self.remainders[row][column][(base - j) % REMAINDER_BYTES]
                      for j in range(1, REMAINDER_BYTES + 1)]
        combined = combined_value(class_values, remainders, self.sticky[row][column], base)
        exponent = scale_exponent(self.exponents[row], self.exponents[ROWS + column], base)
        return combined, exponent

    def _try_drain(self):
        if not (self.tile_ended and all(self.exponent_held)):
            return
        results = [[0] * COLUMNS for _ in range(ROWS)]
        elements = [[None] * COLUMNS for _ in range(ROWS)]
        for row in range(ROWS):
            for column in range(COLUMNS):
                combined, exponent = self.element(row, column)
                elements[row][column] = (combined, exponent)
                results[row][column] = fp64_bits(combined, exponent)
        transfers = result_transfers(results, self.drain_lanes)
        self.transfers.extend(transfers)
        self.last_drain = {'base': self.fold_base, 'elements': elements,
                           'results': results, 'transfers': transfers}

        # Drain end
        for row in range(ROWS):
            self.live[row] = [False] * SLOTS
        self.tile_class = 0
        self.fold_base = 0
        self.folds = 0
        self.tile_ended = False
        self.exponent_held = [False] * EXPONENTS
        self.tiles = (self.tiles + 1) & TILES_MASK


def run_tile(rows, exponents, drain_lanes=2, model=None):
    # rows: (row, class, last, sums) tuples; exponents: 64 biased exponents
    if model is None:
        model = AccbModel(drain_lanes)
    start = len(model.transfers)
    for index, value in enumerate(exponents):
        model.write_exponent(index, value)
    for row, klass, last, sums in rows:
        if model.accept_row(row, klass, last, sums) is None:
            raise ValueError('row offered while arr_ready is low')
    transfers = model.transfers[start:]
    if len(transfers) != RESULT_TRANSFERS:
        raise ValueError('tile did not drain')
    return transfers


# -----------------------------------------------------------------------------
# Operand encoding
# -----------------------------------------------------------------------------

def biased_exponent(value):
    return (float_to_bits(value) >> 52) & 0x7FF


def operand_integer(value, exponent):
    scaled = Fraction(value) / Fraction(2) ** (max(exponent, 1) - 1075)
    if scaled.denominator != 1 or abs(scaled.numerator) >= 1 << 53:
        raise ValueError('operand %r is not exact at exponent %d' % (value, exponent))
    return scaled.numerator


def split_slices(integer):
    digits = []
    rest = integer
    for _ in range(LIMBS - 1):
        digit = ((rest + 128) & 0xFF) - 128
        digits.append(digit)
        rest = (rest - digit) >> 8
    if not -128 <= rest <= 127:
        raise ValueError('integer %d needs more than seven slices' % integer)
    digits.append(rest)
    return digits


def tile_exponents(a, b):
    depth = len(b)
    row_exponents = [max(biased_exponent(a[r][t]) for t in range(depth)) for r in range(ROWS)]
    column_exponents = [max(biased_exponent(b[t][c]) for t in range(depth)) for c in range(COLUMNS)]
    return row_exponents + column_exponents


def tile_rows(a, b, chunk_length, top_class=None):
    # Slice pairs whose slices are zero over the whole tile are left out,
    # except that every class up to the top one sends at least one chunk so
    # that the class steps by one.
    depth = len(b)
    if depth % chunk_length:
        raise ValueError('K is not a multiple of the chunk length')
    exponents = tile_exponents(a, b)
    a_slices = [[split_slices(operand_integer(a[r][t], exponents[r])) for t in range(depth)]
                for r in range(ROWS)]
    b_slices = [[split_slices(operand_integer(b[t][c], exponents[ROWS + c])) for c in range(COLUMNS)]
                for t in range(depth)]
    a_used = [any(a_slices[r][t][i] for r in range(ROWS) for t in range(depth)) for i in range(LIMBS)]
    b_used = [any(b_slices[t][c][j] for t in range(depth) for c in range(COLUMNS)) for j in range(LIMBS)]

    pairs_by_class = []
    for klass in range(TOP_CLASS + 1):
        pairs = [(i, klass - i) for i in range(LIMBS) if 0 <= klass - i < LIMBS]
        pairs_by_class.append([p for p in pairs if a_used[p[0]] and b_used[p[1]]] or pairs[:1])
    if top_class is None:
        top_class = max((k for k in range(TOP_CLASS + 1)
                         if any(a_used[i] and b_used[j] for i, j in pairs_by_class[k])), default=0)

    rows = []
    for klass in range(top_class + 1):
        for i, j in pairs_by_class[klass]:
            for chunk in range(0, depth, chunk_length):
                for r in range(ROWS):
                    sums = []
                    for c in range(COLUMNS):
                        total = 0
                        for t in range(chunk, chunk + chunk_length):
                            total += a_slices[r][t][i] * b_slices[t][c][j]
                        if not -(1 << 31) <= total < (1 << 31):
                            raise ValueError('chunk sum exceeds INT32')
                        sums.append(total & 0xFFFFFFFF)
                    rows.append([r, klass, False, sums])
    rows[-1][2] = True
    return [tuple(row) for row in rows], exponents


# -----------------------------------------------------------------------------
# Exact references
# -----------------------------------------------------------------------------

def final_base(rows):
    # Fold base after a legal tile whose highest class is the last row's
    top = rows[-1][1]
    return max(0, min(top, LAST_FOLD_CLASS + 3) - 2)


def exact_sums(rows):
    totals = [[0] * COLUMNS for _ in range(ROWS)]
    for row, klass, _, sums in rows:
        for column in range(COLUMNS):
            totals[row][column] += to_signed(sums[column], 32) << (8 * klass)
    return totals


def fraction_to_fp64_bits(value):
    # Python rounds int / int to nearest even, with gradual underflow
    if value == 0:
        return 0
    try:
        result = value.numerator / value.denominator
    except OverflowError:
        return (FP64_SIGN if value < 0 else 0) | FP64_INFINITY
    return float_to_bits(result)


def truncated_reference(total, row_exponent, column_exponent, base):
    # W and E straight from the exact sum: floor to 2^shift, then the sticky bit
    shift = 8 * (base - 3)
    if shift >= 0:
        kept = total >> shift
        dropped = total & ((1 << shift) - 1)
    else:
        kept = total << -shift
        dropped = 0
    combined = 2 * kept + int(dropped != 0)
    scale = max(row_exponent, 1) + max(column_exponent, 1) - EXPONENT_BIAS + shift
    return combined, scale, dropped != 0


def product_reference(a, b, row, column):
    return sum((Fraction(a[row][t]) * Fraction(b[t][column]) for t in range(len(b))), Fraction(0))


# -----------------------------------------------------------------------------
# Cycle model of the row flow, bank arbiter and fold sequencer
# -----------------------------------------------------------------------------

# The model follows, register by register, the top's port register, tile
# sequencer and the lane in front of a bank, and the bank's S1, skid entry,
# arbiter and merge request sequencer. eco selects the ECO revision's forced merge grant and
# ready drop. One bank stands for all four, because every bank takes the same
# operations and folds the same rows, so their grants and fold_done agree in
# every cycle. Exponents are taken as held. The drain is a fixed latency from
# drain_start to the first of 512 result transfers, one per cycle with
# res_ready high, set so that the base revision's sustained workload drains
# in the 544 cycles (arr_last transfer to last result) that its bench run
# measures.

MERGE_LOSS_LIMIT = 16
MERGE_WAIT_LIMIT = MERGE_LOSS_LIMIT + 1
WRITE_EDGE_LIMIT = 8
DRAIN_LATENCY    = 22
WORKLOAD_CHUNKS  = 8


def class_pairs(klass):
    return sum(1 for i in range(LIMBS) if 0 <= klass - i < LIMBS)


def workload_rows(top_class=TOP_CLASS, chunks=WORKLOAD_CHUNKS):
    # Every slice pair of every class, chunks K-chunks each: (row, class, last)
    rows = []
    for klass in range(top_class + 1):
        for _ in range(class_pairs(klass) * chunks):
            for r in range(ROWS):
                rows.append((r, klass, False))
    rows[-1] = rows[-1][:2] + (True,)
    return rows


class FlowModel:

    def __init__(self, eco=False):
        self.eco = eco
        self.cycle = 0

        # Top: port register, the lane in front of the bank, tile sequencer
        self.arr_ready = False
        self.port = None
        self.head = None
        self.skid = None
        self.tile_class = 0
        self.fold_base = 0
        self.fold_req = False
        self.fold_armed = False
        self.fold_done_reg = False
        self.fold_hold = False
        self.tile_ended = False
        self.marker_pending = False
        self.written = False
        self.drain_start = False
        self.drain_active = False
        self.drain_end = False
        self.last_transfer = None

        # Bank: S1, skid entry, ready, loss counter, merge engine, stages
        self.in_ready = False
        self.s1 = None
        self.bank_skid = None
        self.merge_losses = 0
        self.fold_req_q = False
        self.fold_hold_q = False
        self.read_row = 0
        self.inject_row = 0
        self.read_recent = False
        self.written_rows = 0
        self.fold_done = False
        self.stages = [None] * 4
        self.tile_written = False

        # Measurements
        self.folds = 0
        self.accepted = []
        self.granted = []
        self.inject_wait = 0
        self.read_wait = 0
        self.merge_waits = []
        self.loss_streak = 0
        self.loss_streak_max = 0
        self.forced_cycles = []
        self.ready_low_cycles = []
        self.arr_ready_low_cycles = 0
        self.bank_skid_loads = 0
        self.drops = 0
        self.first_row_cycle = None
        self.last_arr_last_cycle = None
        self.result_cycles = []

    # Merge engine requests, from its registers

    def _merge_requests(self):
        outstanding = self.read_row - self.inject_row
        inject = (self.fold_req_q and outstanding != 0
                  and not (self.read_recent and outstanding == 1))
        read = (self.fold_req_q and self.read_row != ROWS
                and (outstanding == 0 or (self.fold_hold_q and outstanding == 1)))
        return inject, read

    def step(self, offered):
        # offered: (serial, row, class, last) while the array holds a row
        cycle = self.cycle

        # Bank arbiter, the injection ranking above the fold read
        inject_request, read_request = self._merge_requests()
        if inject_request:
            request = ('inject', self.inject_row)
        elif read_request:
            request = ('fold', self.read_row)
        else:
            request = None
        forced = self.eco and self.merge_losses == MERGE_LOSS_LIMIT
        grant_s1 = self.s1 is not None and not forced
        grant_merge = request is not None and (self.s1 is None or forced)
        lost = request is not None and not grant_merge
        if not lost:
            losses_next = 0
        elif forced:
            losses_next = self.merge_losses
        else:
            losses_next = self.merge_losses + 1

        bank_transfer = self.head is not None and self.in_ready
        s1_free = self.s1 is None or grant_s1
        if s1_free:
            s1_next = self.bank_skid if self.bank_skid is not None else (self.head if bank_transfer else None)
            bank_skid_next = None
        else:
            s1_next = self.s1
            bank_skid_next = self.bank_skid if self.bank_skid is not None else (self.head if bank_transfer else None)
        in_ready_next = bank_skid_next is None and not (self.eco and losses_next == MERGE_LOSS_LIMIT)

        # Tile sequencer: row take and drop rules
        lanes_free = self.skid is None
        port_take = self.port is not None and lanes_free and not self.fold_hold and not self.tile_ended
        drop = False
        raise_class = False
        if self.port is not None:
            _, port_row, port_class, port_last = self.port
            class_is_next = port_class == self.tile_class + 1
            drop = (port_class < self.tile_class or port_class > self.tile_class + 1
                    or port_class > TOP_CLASS
                    or (class_is_next and (port_row != 0 or self.fold_req)))
            raise_class = port_take and not drop and class_is_next
        row_enq = port_take and not drop
        marker_enq = self.marker_pending and lanes_free
        if row_enq:
            serial, port_row, port_class, _ = self.port
            enq_op = ('update', serial, port_row, port_class % SLOTS)
        elif marker_enq:
            enq_op = ('marker', None, None, None)
        else:
            enq_op = None

        # Lane in front of the bank
        leave = bank_transfer
        if self.skid is not None:
            head_next = self.skid if leave else self.head
            skid_next = None if leave else self.skid
        else:
            if enq_op is not None and (leave or self.head is None):
                head_next = enq_op
            elif leave:
                head_next = None
            else:
                head_next = self.head
            skid_next = enq_op if (enq_op is not None and self.head is not None and not leave) else None

        # Fold and tile state
        fold_complete = self.fold_req and self.fold_armed and self.fold_done_reg
        if self.drain_end:
            tile_class_next = 0
            fold_base_next = 0
        else:
            tile_class_next = self.port[2] if raise_class else self.tile_class
            fold_base_next = self.fold_base + 1 if fold_complete else self.fold_base
        if raise_class:
            port_class = self.port[2]
            pending = (port_class - self.fold_base) % 16 == 3 and port_class <= TOP_CLASS - 1
        else:
            pending = self.fold_req and not fold_complete
        fold_pending_next = not self.drain_end and pending
        stall_next = fold_pending_next and (self.fold_hold or (port_take and self.port[1] == ROWS - 1))
        port_last_taken = port_take and self.port[3]
        tile_ended_next = not self.drain_end and (self.tile_ended or port_last_taken)

        # Array port
        transfer = offered is not None and self.arr_ready
        port_next = offered if transfer else (self.port if not port_take else None)
        if self.arr_ready:
            port_row_next = offered[1] if offered is not None else None
            port_last_next = offered[3] if offered is not None else False
        elif self.port is not None:
            port_row_next = self.port[1]
            port_last_next = self.port[3]
        else:
            port_row_next = None
            port_last_next = False
        port_block_next = port_next is not None and (port_last_next or (port_row_next == ROWS - 1 and fold_pending_next))
        ready_block_next = tile_ended_next or stall_next or port_block_next
        arr_ready_next = not ready_block_next and skid_next is None

        # Drain partition, fixed latency
        drain_ready = (self.tile_ended and self.written and not self.fold_req and not self.drain_active)
        last_result = self.last_transfer is not None and cycle == self.last_transfer + 1
        if self.drain_start:
            first = cycle + DRAIN_LATENCY
            self.result_cycles.extend(range(first, first + RESULT_TRANSFERS))
            self.last_transfer = first + RESULT_TRANSFERS - 1

        # Measurements of this cycle
        if transfer:
            self.accepted.append((offered[0], cycle))
            if self.first_row_cycle is None:
                self.first_row_cycle = cycle
            if offered[3]:
                self.last_arr_last_cycle = cycle
        if not self.arr_ready:
            self.arr_ready_low_cycles += 1
        if forced:
            self.forced_cycles.append(cycle)
        if not self.in_ready and cycle > 0:
            self.ready_low_cycles.append(cycle)

        # Waits run from a request's first cycle to its grant, both included
        inject_granted = grant_merge and inject_request
        read_granted = grant_merge and not inject_request
        if inject_granted:
            self.merge_waits.append(self.inject_wait + 1)
        if read_granted:
            self.merge_waits.append(self.read_wait + 1)
        self.inject_wait = self.inject_wait + 1 if inject_request and not inject_granted else 0
        self.read_wait = self.read_wait + 1 if read_request and not read_granted else 0

        self.loss_streak = self.loss_streak + 1 if lost else 0
        self.loss_streak_max = max(self.loss_streak_max, self.loss_streak)
        if grant_s1 and self.s1[0] == 'update':
            self.granted.append((self.s1[1], cycle))
        if not s1_free and bank_transfer and self.bank_skid is None:
            self.bank_skid_loads += 1
        if port_take and drop:
            self.drops += 1

        # Bank registers
        fold_done_now = self.fold_done
        tile_written_now = self.tile_written
        if grant_s1:
            granted = self.s1[0]
        elif grant_merge:
            granted = request[0]
        else:
            granted = None
        s5 = self.stages[3]
        self.tile_written = s5 == 'marker'
        if self.fold_req_q:
            if s5 == 'inject':
                if self.written_rows == ROWS - 1:
                    self.fold_done = True
                self.written_rows += 1
            self.read_recent = grant_merge and request[0] == 'fold'
            if grant_merge and request[0] == 'inject':
                self.inject_row += 1
            if grant_merge and request[0] == 'fold':
                self.read_row += 1
        else:
            self.read_row = 0
            self.inject_row = 0
            self.read_recent = False
            self.written_rows = 0
            self.fold_done = False
        if self.fold_req and not self.fold_req_q:
            self.folds += 1
        self.fold_req_q = self.fold_req
        self.fold_hold_q = self.fold_hold
        self.stages = [granted] + self.stages[:3]
        self.s1 = s1_next
        self.bank_skid = bank_skid_next
        self.merge_losses = losses_next
        self.in_ready = in_ready_next

        # Top registers
        if fold_complete:
            self.fold_armed = False
        elif not self.fold_done_reg:
            self.fold_armed = True
        self.fold_done_reg = fold_done_now
        self.tile_class = tile_class_next
        self.fold_base = fold_base_next
        self.fold_req = fold_pending_next
        self.fold_hold = stall_next
        if port_last_taken:
            self.marker_pending = True
        elif marker_enq:
            self.marker_pending = False
        self.written = False if self.drain_end else (self.written or tile_written_now)
        self.tile_ended = tile_ended_next
        self.drain_start = drain_ready
        if drain_ready:
            self.drain_active = True
        elif self.drain_end:
            self.drain_active = False
        self.drain_end = last_result
        self.head = head_next
        self.skid = skid_next
        self.port = port_next
        self.arr_ready = arr_ready_next
        self.cycle += 1
        return transfer


def run_workload(eco=False, tiles=2, top_class=TOP_CLASS, chunks=WORKLOAD_CHUNKS,
                 gap_percent=0, gap_max=0, seed=0, limit=100000):
    # With no gaps this is the bench's sustained workload: the array offers
    # its next row in every cycle and res_ready stays high.
    generator = random.Random(seed)
    flow = FlowModel(eco)
    rows = []
    for _ in range(tiles):
        rows.extend(workload_rows(top_class, chunks))
    offered = 0
    gap = 0
    while len(flow.result_cycles) < tiles * RESULT_TRANSFERS or flow.cycle <= flow.result_cycles[-1] + 3:
        if flow.cycle == limit:
            raise ValueError('workload did not finish in %d cycles' % limit)
        row = None
        if gap:
            gap -= 1
        elif offered < len(rows):
            row = (offered,) + rows[offered]
        if flow.step(row):
            offered += 1
            if generator.randrange(100) < gap_percent:
                gap = generator.randint(1, gap_max)

    last_result = flow.result_cycles[-1]
    write_edges = [grant - accept + 4 for (_, accept), (_, grant) in zip(flow.accepted, flow.granted)]
    return {
        'flow': flow,
        'rows': offered,
        'rows_per_kcycle': offered * 1000 // (last_result - flow.first_row_cycle),
        'drain_cycles': last_result - flow.last_arr_last_cycle,
        'fold_wait_max': max(flow.merge_waits),
        'loss_streak_max': flow.loss_streak_max,
        'forced_cycles': len(flow.forced_cycles),
        'write_edge_max': max(write_edges),
    }

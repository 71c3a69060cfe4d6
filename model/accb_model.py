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

from collections import deque

LANES = 4
TILE = 16
TILE_PIXELS = 256
SLOTS = 1024
CHUNK_SLOTS = 32
CHUNKS = 32
CONTEXTS = 365
RESET = 32
KMAX = 7
INITIAL = (4, 0, 0, 1)  # A, B, C, N

CONFIG, STATUS, GROUP, CHUNK = 1, 2, 3, 4
LENGTHS = {CONFIG: (4,), STATUS: (0,), GROUP: (0,), CHUNK: (1, 2, 3, 4, 5, 6)}

ADDRESS_MASK = (1 << 24) - 1


class CodeError(Exception):
    pass


class TimingDependent(Exception):
    """The specification leaves the outcome to timing, so no exact expectation exists."""


# CODE

def quantize(d):
    if d <= -21:
        return -4
    if d <= -7:
        return -3
    if d <= -3:
        return -2
    if d < 0:
        return -1
    if d == 0:
        return 0
    if d < 3:
        return 1
    if d < 7:
        return 2
    if d < 21:
        return 3
    return 4


def context(ra, rb, rc, rd):
    q1 = quantize(rd - rb)
    q2 = quantize(rb - rc)
    q3 = quantize(rc - ra)
    sign = 1
    if (q1 or q2 or q3) < 0:
        q1, q2, q3 = -q1, -q2, -q3
        sign = -1
    return 81 * q1 + 9 * q2 + q3, sign


def median_predict(ra, rb, rc):
    if rc >= max(ra, rb):
        return min(ra, rb)
    if rc <= min(ra, rb):
        return max(ra, rb)
    return ra + rb - rc


def golomb_k(a, n):
    k = 0
    while (n << k) < a and k < KMAX:
        k += 1
    return k


def special_mapping(k, b, n):
    return k == 0 and 2 * b <= -n


def map_error(errval, special):
    if special:
        return 2 * errval + 1 if errval >= 0 else -2 * (errval + 1)
    return 2 * errval if errval >= 0 else -2 * errval - 1


def unmap_error(m, special):
    if special:
        return (m - 1) // 2 if m & 1 else -(m // 2) - 1
    return m // 2 if not m & 1 else -(m + 1) // 2


def modulo_error(diff):
    if diff < 0:
        diff += 256
    if diff >= 128:
        diff -= 256
    return diff


def update(stats, errval):
    a, b, c, n = stats
    b += errval
    a += abs(errval)
    if n == RESET:
        a >>= 1
        b = b >> 1 if b >= 0 else -((1 - b) >> 1)
        n >>= 1
    n += 1
    if b <= -n:
        b += n
        if c > -128:
            c -= 1
        if b <= -n:
            b = -n + 1
    elif b > 0:
        b -= n
        if c < 127:
            c += 1
        if b > 0:
            b = 0
    return (a, b, c, n)


def pack_stats(stats):
    a, b, c, n = stats
    return a | (b & 0x3F) << 13 | (c & 0xFF) << 19 | (n - 1) << 27


def unpack_stats(word):
    a = word & 0x1FFF
    b = (word >> 13) & 0x3F
    c = (word >> 19) & 0xFF
    n = (word >> 27) + 1
    return (a, b - 64 if b & 0x20 else b, c - 256 if c & 0x80 else c, n)


def golomb_code(m, k):
    """Returns (value, length) of the code for mapped error m."""
    q = m >> k
    if q < 3:
        return (1 << k) | (m & ((1 << k) - 1)), q + 1 + k
    return (1 << 8) | m, 12


def neighbours(tile, r, c):
    if r == 0:
        return (0 if c == 0 else tile[c - 1]), 0, 0, 0
    above = (r - 1) * TILE
    rb = tile[above + c]
    rd = tile[above + c + 1] if c < TILE - 1 else tile[above + TILE - 1]
    if c == 0:
        ra = tile[above]
        rc = tile[above - TILE] if r >= 2 else 0
    else:
        ra = tile[r * TILE + c - 1]
        rc = tile[above + c - 1]
    return ra, rb, rc, rd


# GROUP STATE

class Slot:
    __slots__ = ("index", "tile", "pixel", "context", "sign", "median", "predicted", "k",
                 "special", "stats")

    def use(self, stats):
        a, b, c, n = stats
        self.stats = stats
        self.predicted = min(255, max(0, self.median + self.sign * c))
        self.k = golomb_k(a, n)
        self.special = special_mapping(self.k, b, n)


class GroupState:
    """Decoding state of one lane's group.

    lag is the sharing distance: slot n sees the writes of slots up to n - lag.
    The engine uses 4. Other values exist only to show that a case depends on it.
    """

    def __init__(self, lag=4):
        self.lag = lag
        self.stats = [INITIAL] * CONTEXTS
        self.writes = deque()
        self.tiles = [[0] * TILE_PIXELS for _ in range(4)]
        self.slot = 0
        self.trace = []

    def copy(self):
        other = GroupState(self.lag)
        other.stats = list(self.stats)
        other.writes = deque(self.writes)
        other.tiles = [list(tile) for tile in self.tiles]
        other.slot = self.slot
        other.trace = list(self.trace)
        return other

    def begin(self):
        n = self.slot
        while self.writes and self.writes[0][0] <= n - self.lag:
            _, index, stats = self.writes.popleft()
            self.stats[index] = stats

        slot = Slot()
        slot.index = n
        slot.tile = n & 3
        slot.pixel = n >> 2
        r, c = divmod(slot.pixel, TILE)
        ra, rb, rc, rd = neighbours(self.tiles[slot.tile], r, c)
        slot.context, slot.sign = context(ra, rb, rc, rd)
        slot.median = median_predict(ra, rb, rc)
        slot.use(self.stats[slot.context])
        return slot

    def finish(self, slot, errval):
        value = slot.predicted + slot.sign * errval
        if value < 0:
            value += 256
        elif value > 255:
            value -= 256
        self.tiles[slot.tile][slot.pixel] = value
        stats = update(slot.stats, errval)
        self.writes.append((slot.index, slot.context, stats))
        self.trace.append((slot.index, slot.context, slot.k, slot.stats, stats))
        self.slot += 1
        return value


# ENCODER

def encode_slot(state, value):
    slot = state.begin()
    errval = modulo_error(slot.sign * (value - slot.predicted))
    m = map_error(errval, slot.special)
    code = golomb_code(m, slot.k)
    state.finish(slot, errval)
    return code


def pack_bits(codes):
    value = 0
    length = 0
    for code, size in codes:
        value = (value << size) | code
        length += size
    words = max(1, (length + 63) // 64)
    value <<= words * 64 - length
    return [(value >> (64 * (words - 1 - i))) & ((1 << 64) - 1) for i in range(words)], length


def encode_chunk(state, tiles):
    """Codes the next 32 slots of a group from its four target tiles."""
    codes = []
    for _ in range(CHUNK_SLOTS):
        n = state.slot
        codes.append(encode_slot(state, tiles[n & 3][n >> 2]))
    return pack_bits(codes)


# DECODER

class BitReader:
    def __init__(self, words):
        self.length = 64 * len(words)
        self.value = 0
        for word in words:
            self.value = (self.value << 64) | word
        self.position = 0

    def take(self, count):
        if self.position + count > self.length:
            raise CodeError("code runs past the chunk")
        shift = self.length - self.position - count
        self.position += count
        return (self.value >> shift) & ((1 << count) - 1)


def read_code(reader, k):
    zeros = 0
    while not reader.take(1):
        zeros += 1
        if zeros == 4:
            raise CodeError("four leading zeros")
    if zeros == 3:
        return reader.take(8)
    m = (zeros << k) + reader.take(k)
    if m > 255:
        raise CodeError("M above 255")
    return m


def decode_chunk(state, words):
    """Decodes the next 32 slots. Returns (slot in chunk, reason) of a code error or None."""
    reader = BitReader(words)
    error = None
    for position in range(CHUNK_SLOTS):
        slot = state.begin()
        m = 0
        if error is None:
            try:
                m = read_code(reader, slot.k)
            except CodeError as fault:
                error = (position, str(fault))
                m = 0
        state.finish(slot, unmap_error(m, slot.special))
    return error


# PACKETS

def header(kind, length, lane=0, low=0):
    return kind << 60 | length << 56 | lane << 48 | low


def config_words(rotation, width, height, separations):
    words = [header(CONFIG, 4, low=rotation | width << 8 | height << 16)]
    for base, stride in separations:
        words.append(base | stride << 32)
    return words


def status_word(tag):
    return header(STATUS, 0, low=tag)


def group_word(lane, sep, tx, ty):
    return header(GROUP, 0, lane=lane, low=tx | ty << 8 | sep << 52)


def chunk_header(lane, length):
    return header(CHUNK, length, lane=lane)


# BAND PLACEMENT

def place(rotation, width, height, px, py):
    if rotation == 0:
        return px, py
    if rotation == 1:
        return 16 * height - 1 - py, px
    if rotation == 2:
        return 16 * width - 1 - px, 16 * height - 1 - py
    return py, 16 * width - 1 - px


def tile_beats(pixels, rotation, width, height, x, y, base, stride):
    """Returns the 32 beats (status, last, addr, data) of one tile in output order."""
    rows = {}
    for p, value in enumerate(pixels):
        r, c = divmod(p, TILE)
        ox, oy = place(rotation, width, height, TILE * x + c, TILE * y + r)
        rows.setdefault(oy, {})[ox] = value
    beats = [None] * 32
    for ro, oy in enumerate(sorted(rows)):
        row = rows[oy]
        first = min(row)
        for half in range(2):
            start = first + 8 * half
            data = 0
            for ox in range(start, start + 8):
                data |= row[ox] << (8 * (ox & 7))
            addr = (base + oy * stride + (start >> 3)) & ADDRESS_MASK
            beats[8 * (ro >> 2) + 4 * half + (ro & 3)] = [0, 0, addr, data]
    beats[31][1] = 1
    return [tuple(beat) for beat in beats]


def status_beat(tag, groups, lanes=LANES):
    return (1, 1, 0, tag | lanes << 8 | (groups & 0xFFFF) << 16)


# ENGINE

class Group:
    def __init__(self, number, lane, sep, tx, ty, rotation, width, height, base, stride):
        self.number = number
        self.lane = lane
        self.sep = sep
        self.tx = tx
        self.ty = ty
        self.rotation = rotation
        self.width = width
        self.height = height
        self.base = base
        self.stride = stride
        self.state = GroupState()
        self.chunks = 0
        self.code_errors = []

    def tiles_in_band(self):
        return [i for i in range(4) if self.tx + i < self.width and self.ty < self.height]

    def beats(self):
        beats = []
        for i in self.tiles_in_band():
            beats += tile_beats(self.state.tiles[i], self.rotation, self.width, self.height,
                                self.tx + i, self.ty, self.base, self.stride)
        return beats


class Status:
    def __init__(self, tag, groups, waiting):
        self.tag = tag
        self.groups = groups
        self.waiting = waiting


class Engine:
    def __init__(self, lanes=None):
        self.lanes = LANES if lanes is None else lanes
        self.rotation = 0
        self.width = 0
        self.height = 0
        self.base = [0] * 4
        self.stride = [0] * 4
        self.open = [None] * self.lanes
        self.tokens = []
        self.accepted_groups = 0
        self.last_status = None
        self.error = False
        self.faults = []
        self.words_seen = 0

        self.mode = "header"
        self.kind = None
        self.length = 0
        self.lane = 0
        self.payload = []

    def fault(self, reason):
        self.error = True
        self.faults.append((self.words_seen, reason))

    def feed(self, data, last):
        self.words_seen += 1
        if self.mode == "discard":
            if last:
                self.mode = "header"
        elif self.mode == "header":
            self.header(data, last)
        else:
            self.payload_word(data, last)

    def skip(self, last):
        self.mode = "header" if last else "discard"

    def end_header_only(self, last):
        if not last:
            self.fault("no in_last")
            self.mode = "discard"

    def header(self, data, last):
        kind = data >> 60
        length = (data >> 56) & 0xF
        lane = (data >> 48) & 0x7
        if kind not in LENGTHS:
            self.fault("unknown kind")
            self.skip(last)
            return
        if length not in LENGTHS[kind]:
            self.fault("length")
            self.skip(last)
            return
        if kind in (GROUP, CHUNK) and lane >= self.lanes:
            self.fault("lane")
            self.skip(last)
            return

        if kind == CONFIG:
            self.rotation = data & 3
            self.width = (data >> 8) & 0xFF
            self.height = (data >> 16) & 0xFF
            self.start_payload(kind, length, lane, last)
        elif kind == STATUS:
            self.status(data & 0xFF)
            self.end_header_only(last)
        elif kind == GROUP:
            if self.open[lane] is not None:
                self.fault("group start to an open lane")
            else:
                self.start_group(lane, (data >> 52) & 3, data & 0xFF, (data >> 8) & 0xFF)
            self.end_header_only(last)
        else:
            if self.open[lane] is None:
                self.fault("chunk with no open group")
                self.skip(last)
                return
            self.start_payload(kind, length, lane, last)

    def start_payload(self, kind, length, lane, last):
        self.kind = kind
        self.length = length
        self.lane = lane
        self.payload = []
        self.mode = "payload"
        if last:
            self.fault("early in_last")
            self.end_payload()

    def payload_word(self, data, last):
        if self.kind == CONFIG:
            separation = len(self.payload)
            self.base[separation] = data & ADDRESS_MASK
            self.stride[separation] = (data >> 32) & 0xFFFF
        self.payload.append(data)
        if len(self.payload) == self.length:
            self.end_payload()
            if not last:
                self.fault("no in_last")
                self.mode = "discard"
        elif last:
            self.fault("early in_last")
            self.end_payload()

    def end_payload(self):
        self.mode = "header"
        if self.kind == CHUNK:
            self.chunk(self.lane, self.payload)

    def start_group(self, lane, sep, tx, ty):
        group = Group(self.accepted_groups, lane, sep, tx, ty, self.rotation, self.width,
                      self.height, self.base[sep], self.stride[sep])
        self.accepted_groups += 1
        self.open[lane] = group
        self.tokens.append(group)

    def chunk(self, lane, words):
        group = self.open[lane]
        error = decode_chunk(group.state, words)
        if error is not None:
            group.code_errors.append((group.chunks, error[0], error[1]))
            self.fault("code: " + error[1])
        group.chunks += 1
        if group.chunks == CHUNKS:
            self.open[lane] = None

    def status(self, tag):
        previous = self.last_status
        if previous is not None:
            # The earlier reply cannot have left while a group ahead of it is still open
            # and has beats, because no beat of a group leaves before its last chunk.
            if any(g.chunks < CHUNKS and g.tiles_in_band() for g in previous.waiting):
                self.fault("second status request")
                return
            raise TimingDependent("status request after an earlier reply may or may not be out")
        waiting = [g for g in self.open if g is not None]
        token = Status(tag, self.accepted_groups, waiting)
        self.last_status = token
        self.tokens.append(token)

    def run(self, words):
        for data, last in words:
            self.feed(data, last)
        return self

    def incomplete(self):
        return [g for g in self.tokens if isinstance(g, Group) and g.chunks < CHUNKS]

    def beats(self):
        if self.incomplete():
            raise TimingDependent("a group never completes, so the output stops there")
        beats = []
        for token in self.tokens:
            if isinstance(token, Group):
                beats += token.beats()
            else:
                beats.append(status_beat(token.tag, token.groups, self.lanes))
        return beats

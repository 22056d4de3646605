CHANNELS = 8
REFERENCES = 64
SEGMENTS = 32
LANES = 8
REVISION = 0x03

DISTANCE_BITS = 19
MAX_DISTANCE = CHANNELS * 255 * 255
THRESHOLD_MASK = (1 << DISTANCE_BITS) - 1
MAX_K = 4

# REGISTER MAP
ID_ADDRESS = 0x0000
STATUS_ADDRESS = 0x0004
SEGMENT_BASE = 0x0100
WINDOW_BASE = 0x8000
WINDOW_END = 0xBFFF
ADDRESS_MASK = 0xFFFF

SEGMENT_RESET = 0x0007FFFF
SEGMENT_MASK = 0x0307FFFF
K_SHIFT = 24

OKAY = 0
SLVERR = 2


# CHANNEL PACKING
def to_signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def unpack(word):
    return [to_signed8(word >> (8 * channel)) for channel in range(CHANNELS)]


def pack(channels):
    if len(channels) != CHANNELS:
        raise ValueError(f"expected {CHANNELS} channels, got {len(channels)}")
    word = 0
    for channel, value in enumerate(channels):
        if not -128 <= value <= 127:
            raise ValueError(f"channel {channel} value {value} is not signed 8-bit")
        word |= (value & 0xFF) << (8 * channel)
    return word


# SCORING
def distance(pixel, reference):
    return sum((p - r) ** 2 for p, r in zip(unpack(pixel), unpack(reference)))


def kth_distance(pixel, references, k):
    if len(references) != REFERENCES:
        raise ValueError(f"expected {REFERENCES} references, got {len(references)}")
    if not 1 <= k <= MAX_K:
        raise ValueError(f"k = {k} is outside 1 to {MAX_K}")
    return sorted(distance(pixel, reference) for reference in references)[k - 1]


def score(pixel, references, k, threshold):
    """Return (score_dist, score_flag) for one pixel against its segment's references."""
    dist = kth_distance(pixel, references, k)
    return dist, int(dist > threshold)


# SEGMENT REGISTER
def segment_value(threshold, k):
    if not 0 <= threshold <= THRESHOLD_MASK:
        raise ValueError(f"threshold {threshold} does not fit in {DISTANCE_BITS} bits")
    if not 1 <= k <= MAX_K:
        raise ValueError(f"k = {k} is outside 1 to {MAX_K}")
    return ((k - 1) << K_SHIFT) | threshold


def segment_fields(value):
    """Return (threshold, k) of a SEGMENT register value."""
    return value & THRESHOLD_MASK, ((value >> K_SHIFT) & 0x3) + 1


# REGISTER AND WINDOW ADDRESSES
def id_value(lanes=LANES):
    return 0x4B4E0000 | (lanes << 8) | REVISION


def status_value(scores, busy, flagged=False):
    return (int(bool(flagged)) << 17) | (int(bool(busy)) << 16) | (scores & 0xFFFF)


def segment_address(segment):
    return SEGMENT_BASE + 4 * segment


def window_address(segment, reference, half):
    return WINDOW_BASE + 512 * segment + 8 * reference + 4 * half


def decode_address(address):
    """Return ("id",), ("status",), ("segment", s), ("window", s, r, h) or None outside the map."""
    if address & 0x3 or not 0 <= address <= ADDRESS_MASK:
        return None
    if address == ID_ADDRESS:
        return ("id",)
    if address == STATUS_ADDRESS:
        return ("status",)
    if SEGMENT_BASE <= address < SEGMENT_BASE + 4 * SEGMENTS:
        return ("segment", (address - SEGMENT_BASE) // 4)
    if WINDOW_BASE <= address <= WINDOW_END:
        offset = address - WINDOW_BASE
        return ("window", offset // 512, (offset % 512) // 8, (offset % 8) // 4)
    return None


def apply_strobes(old, data, strobe):
    """Bytes whose strobe bit is 0 keep the old value."""
    result = old
    for byte in range(4):
        if strobe >> byte & 1:
            mask = 0xFF << (8 * byte)
            result = (result & ~mask) | (data & mask)
    return result & 0xFFFFFFFF


def read_half(word, half):
    return (word >> (32 * half)) & 0xFFFFFFFF


def write_half(word, half, data, strobe):
    """Read-modify-write of one half of a 64-bit reference word."""
    merged = apply_strobes(read_half(word, half), data, strobe)
    shift = 32 * half
    return (word & ~(0xFFFFFFFF << shift)) | (merged << shift)


# REGISTER PORT AND SCORER
class Scorer:
    """Register contents and scores, in access order, without cycle timing.

    Reference bytes that were never written are unknown, and a read of a half with an unknown byte
    returns None. STATUS depends on timing, so the caller sets scores and busy before reading it.
    FLAGGED reports every flagged score once: a STATUS read returns it and clears it, unless the caller says that
    the master did not take the read data, in which case the next STATUS read reports it again.
    """

    def __init__(self, lanes=LANES):
        self.lanes = lanes
        self.references = [[0] * REFERENCES for _ in range(SEGMENTS)]
        self.known_bytes = [[0] * REFERENCES for _ in range(SEGMENTS)]
        self.segments = [SEGMENT_RESET] * SEGMENTS
        self.scores = 0
        self.busy = False
        self.flagged = False

    def reset_register_port(self):
        """SEGMENT registers return to their reset values. FLAGGED is core state and stays."""
        self.segments = [SEGMENT_RESET] * SEGMENTS

    def reset_core(self):
        """Flagged scores that no STATUS read has reported are dropped."""
        self.scores = 0
        self.busy = False
        self.flagged = False

    def write(self, address, data, strobe=0xF):
        """Return the write response."""
        target = decode_address(address)
        if target is None or target[0] in ("id", "status"):
            return SLVERR
        if target[0] == "segment":
            segment = target[1]
            self.segments[segment] = apply_strobes(self.segments[segment], data, strobe) & SEGMENT_MASK
            return OKAY
        _, segment, reference, half = target
        self.references[segment][reference] = write_half(self.references[segment][reference], half, data, strobe)
        self.known_bytes[segment][reference] |= (strobe & 0xF) << (4 * half)
        return OKAY

    def read(self, address, taken=True):
        """Return (response, data). Data is None for a reference half with an unknown byte. A STATUS read whose data
        the master does not take (taken False, a register-port reset ended it) leaves FLAGGED as it was."""
        target = decode_address(address)
        if target is None:
            return SLVERR, 0
        if target[0] == "id":
            return OKAY, id_value(self.lanes)
        if target[0] == "status":
            value = status_value(self.scores, self.busy, self.flagged)
            if taken:
                self.flagged = False
            return OKAY, value
        if target[0] == "segment":
            return OKAY, self.segments[target[1]]
        _, segment, reference, half = target
        if (self.known_bytes[segment][reference] >> (4 * half)) & 0xF != 0xF:
            return OKAY, None
        return OKAY, read_half(self.references[segment][reference], half)

    def load_references(self, segment, words):
        if len(words) != REFERENCES:
            raise ValueError(f"expected {REFERENCES} references, got {len(words)}")
        self.references[segment] = list(words)
        self.known_bytes[segment] = [0xFF] * REFERENCES

    def score_pixel(self, pixel, segment):
        """Return (score_dist, score_flag, score_seg) with the registers as they are now."""
        if any(known != 0xFF for known in self.known_bytes[segment]):
            raise ValueError(f"segment {segment} has reference bytes that were never written")
        threshold, k = segment_fields(self.segments[segment])
        dist, flag = score(pixel, self.references[segment], k, threshold)
        self.flagged = self.flagged or bool(flag)
        return dist, flag, segment

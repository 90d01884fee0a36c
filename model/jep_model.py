"""Reference model of the jet and energy-sum slice."""

from dataclasses import dataclass, field

LANES = 11
ETAS = 8
TOWERS = LANES * ETAS
PERIOD_NS = 12.475

SATURATED_TOWER = 255
SATURATED_ELEMENT = 1023
SATURATED_CLUSTER = 4095
SATURATED_WINDOW = 16383
MULT_LIMIT = 7

CORE_ETAS = range(2, 6)
CORE_PHIS = range(1, 9)
ENERGY_PHIS = range(1, 9)
CLUSTER_ETAS = range(1, 7)
CLUSTER_PHIS = range(0, 10)

ORBIT = 3564
READ_PHASES = 2 * ORBIT
GATE_FIRST = 6900
GATE_LAST = 7127
ELEMENT_MASK_BASE = 0x28

CRC_POLY = 0x09
CRC_BITS = 7
EX_MIN = -32768
EX_MAX = 32767


def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def unsigned(value, width):
    return value & ((1 << width) - 1)


# Lane frame and CRC

def crc7(message_bits):
    """CRC-7 (x^7 + x^3 + 1, zero start) of bits given most significant first."""
    crc = 0
    for bit in message_bits:
        feedback = (bit & 1) ^ (crc >> 6)
        crc = ((crc << 1) & 0x7F) ^ (CRC_POLY if feedback else 0)
    return crc


def frame_message(word_a, word_b):
    """The 137 protected bits: A[71:0], B[71], B[63:0]."""
    message = [bits(word_a, index, index) for index in range(71, -1, -1)]
    message.append(bits(word_b, 71, 71))
    message += [bits(word_b, index, index) for index in range(63, -1, -1)]
    return message


def frame_crc(word_a, word_b):
    return crc7(frame_message(word_a, word_b))


def build_frame(towers, bcn, bc0=None, configuration=False):
    """Words A and B of one crossing on a lane from its eight towers (eta 0..7)."""
    if len(towers) != ETAS:
        raise ValueError("a lane carries eight towers")
    if bc0 is None:
        bc0 = bcn == 0

    # pack header and towers
    word_a = (1 << 71) | (int(bool(bc0)) << 70) | (int(bool(configuration)) << 69)
    word_a |= unsigned(bcn, 5) << 64
    word_b = 0
    for index in range(4):
        word_a |= unsigned(towers[index], 16) << (16 * index)
        word_b |= unsigned(towers[index + 4], 16) << (16 * index)

    # seal with the CRC
    word_b |= frame_crc(word_a, word_b) << 64
    return word_a, word_b


@dataclass(frozen=True)
class FrameStatus:
    crc_ok: bool
    frame_ok: bool

    @property
    def good(self):
        return self.crc_ok and self.frame_ok


def check_frame(word_a, word_b):
    crc_ok = bits(word_b, 70, 64) == frame_crc(word_a, word_b)
    frame_ok = bits(word_a, 71, 71) == 1 and bits(word_b, 71, 71) == 0
    return FrameStatus(crc_ok, frame_ok)


def stored_word_b(word_a, word_b):
    """Word B as the receiver writes it, its CRC field replaced by status."""
    status = check_frame(word_a, word_b)
    stored = word_b & ~(0x7F << 64)
    return stored | (int(status.crc_ok) << 64) | (int(status.frame_ok) << 65)


def read_checks_pass(word_a, stored_b, crossing):
    """Checks of section 5 on a present frame read for crossing n."""
    return (bits(word_a, 71, 71) == 1
            and bits(stored_b, 65, 65) == 1
            and bits(stored_b, 64, 64) == 1
            and bits(word_a, 68, 64) == crossing % 32
            and bits(word_a, 70, 70) == int(crossing == 0))


def frame_towers(word_a, word_b):
    return ([bits(word_a, 16 * index + 15, 16 * index) for index in range(4)]
            + [bits(word_b, 16 * index + 15, 16 * index) for index in range(4)])


# Elements

def tower(em, hadronic):
    return (unsigned(hadronic, 8) << 8) | unsigned(em, 8)


def element(tower_word):
    em = tower_word & 0xFF
    hadronic = (tower_word >> 8) & 0xFF
    if em == SATURATED_TOWER or hadronic == SATURATED_TOWER:
        return SATURATED_ELEMENT
    return em + hadronic


def element_map(towers):
    """Elements as map[phi][eta] from 88 towers, tower t = lane * 8 + eta."""
    if len(towers) != TOWERS:
        raise ValueError("a crossing carries 88 towers")
    return [[element(towers[phi * ETAS + eta]) for eta in range(ETAS)]
            for phi in range(LANES)]


def mask_elements(elements, element_masks):
    """The map with element (eta e, phi p) at 0 where bit e of ELEMENT_MASK_p is set."""
    return [[0 if element_masks[phi] >> eta & 1 else elements[phi][eta] for eta in range(ETAS)]
            for phi in range(LANES)]


# Window sums

def cluster_sum(elements, eta, phi):
    """2x2 sum with lower corner (eta, phi)."""
    members = [elements[phi + dphi][eta + deta] for dphi in (0, 1) for deta in (0, 1)]
    if SATURATED_ELEMENT in members:
        return SATURATED_CLUSTER
    return sum(members)


def window_sum(elements, eta, phi):
    """4x4 sum over eta - 1 .. eta + 2 and phi - 1 .. phi + 2."""
    members = [elements[phi + dphi][eta + deta]
               for dphi in range(-1, 3) for deta in range(-1, 3)]
    if SATURATED_ELEMENT in members:
        return SATURATED_WINDOW
    return sum(members)


def cluster_map(elements):
    """2x2 sums as map[phi][eta] for phi 0..9 and eta 1..6 (eta 0 left None)."""
    clusters = [[None] * 7 for _ in CLUSTER_PHIS]
    for phi in CLUSTER_PHIS:
        for eta in CLUSTER_ETAS:
            clusters[phi][eta] = cluster_sum(elements, eta, phi)
    return clusters


def core_positions():
    """Core (eta, phi) in RoI bit order."""
    return [(eta, phi) for phi in CORE_PHIS for eta in CORE_ETAS]


def position_index(eta, phi):
    return (phi - 1) * 4 + (eta - 2)


def is_local_maximum(clusters, eta, phi):
    """Strict against later neighbours (higher phi, or same phi and higher eta)."""
    centre = clusters[phi][eta]
    for dphi in (-1, 0, 1):
        for deta in (-1, 0, 1):
            if dphi == 0 and deta == 0:
                continue
            neighbour = clusters[phi + dphi][eta + deta]
            later = dphi > 0 or (dphi == 0 and deta > 0)
            if later and not centre > neighbour:
                return False
            if not later and not centre >= neighbour:
                return False
    return True


def local_maxima(elements):
    clusters = cluster_map(elements)
    return [(eta, phi) for eta, phi in core_positions()
            if is_local_maximum(clusters, eta, phi)]


# Configuration

@dataclass(frozen=True)
class Threshold:
    value: int = 0x3FFF
    window: bool = False

    def register(self):
        return unsigned(self.value, 14) | (int(self.window) << 16)

    @classmethod
    def from_register(cls, word):
        return cls(bits(word, 13, 0), bool(bits(word, 16, 16)))

    def passes(self, cluster, window):
        return (window if self.window else cluster) > self.value


@dataclass(frozen=True)
class Coefficient:
    cos: int = 0
    sin: int = 0

    def register(self):
        return unsigned(self.cos, 12) | (unsigned(self.sin, 12) << 16)

    @classmethod
    def from_register(cls, word):
        return cls(signed(bits(word, 11, 0), 12), signed(bits(word, 27, 16), 12))


@dataclass(frozen=True)
class Config:
    eta_mask: int = 0x3C
    thresholds: tuple = tuple(Threshold() for _ in range(8))
    coefficients: tuple = tuple(Coefficient() for _ in range(8))
    element_masks: tuple = (0,) * LANES

    def __post_init__(self):
        if len(self.thresholds) != 8 or len(self.coefficients) != 8:
            raise ValueError("eight thresholds and eight coefficient pairs")
        if len(self.element_masks) != LANES or not all(0 <= mask <= 0xFF for mask in self.element_masks):
            raise ValueError("eleven element masks of 8 bits")
        for coefficient in self.coefficients:
            for value in (coefficient.cos, coefficient.sin):
                if not -2048 <= value <= 2047:
                    raise ValueError("coefficients are 12-bit two's complement")
        for threshold in self.thresholds:
            if not 0 <= threshold.value <= 0x3FFF:
                raise ValueError("threshold values are 14 bits")


# Thresholds, multiplicities and RoI

def multiplicities_and_roi(elements, config):
    """(res_mult, res_roi) for an element map."""
    clusters = cluster_map(elements)
    counts = [0] * 8
    roi = 0
    for eta, phi in core_positions():
        if not is_local_maximum(clusters, eta, phi):
            continue
        cluster = clusters[phi][eta]
        window = window_sum(elements, eta, phi)
        passed = [threshold.passes(cluster, window) for threshold in config.thresholds]
        for index, hit in enumerate(passed):
            counts[index] += hit
        if any(passed):
            roi |= 1 << position_index(eta, phi)

    # saturate counts
    mult = 0
    for index, count in enumerate(counts):
        mult |= min(count, MULT_LIMIT) << (3 * index)
    return mult, roi


# Energy sums

def row_sums(elements, eta_mask):
    """R_p for p = 1..8, as a list of eight."""
    return [sum(elements[phi][eta] for eta in range(ETAS) if eta_mask >> eta & 1)
            for phi in ENERGY_PHIS]


def clip16(value):
    """(clipped value, was clipped) in the 16-bit signed range."""
    if value > EX_MAX:
        return EX_MAX, True
    if value < EX_MIN:
        return EX_MIN, True
    return value, False


def energy_sums(elements, config):
    """(et, ex, ey, clipped); ex and ey as signed integers."""
    rows = row_sums(elements, config.eta_mask & 0xFF)
    et = sum(rows)
    ex_full = sum(c.cos * r for c, r in zip(config.coefficients, rows)) >> 10
    ey_full = sum(c.sin * r for c, r in zip(config.coefficients, rows)) >> 10
    ex, ex_clipped = clip16(ex_full)
    ey, ey_clipped = clip16(ey_full)
    return et, ex, ey, ex_clipped or ey_clipped


# Result

@dataclass(frozen=True)
class Result:
    bcn: int = 0
    mult: int = 0
    roi: int = 0
    et: int = 0
    ex: int = 0
    ey: int = 0
    flags: int = 0

    def record(self):
        """128-bit pipeline record."""
        return (unsigned(self.bcn, 12)
                | unsigned(self.mult, 24) << 12
                | unsigned(self.roi, 32) << 36
                | unsigned(self.et, 16) << 68
                | unsigned(self.ex, 16) << 84
                | unsigned(self.ey, 16) << 100
                | unsigned(self.flags, 4) << 116)

    @classmethod
    def from_record(cls, record):
        return cls(bits(record, 11, 0), bits(record, 35, 12), bits(record, 67, 36),
                   bits(record, 83, 68), signed(bits(record, 99, 84), 16),
                   signed(bits(record, 115, 100), 16), bits(record, 119, 116))

    def vector_words(self):
        """The two expected words of a model vector case."""
        selection = unsigned(self.roi, 32) | self.mult << 32 | bits(self.flags, 3, 2) << 56
        sums = unsigned(self.ey, 16) | unsigned(self.ex, 16) << 16 | self.et << 32
        return selection, sums


def process_crossing(towers, config, bcn=0, enabled=0x7FF, masked=0, failed=0):
    """Result of one crossing from 88 received towers and the lane states.

    masked and failed are lane bit masks as the aligner sees them; failed
    lanes must also be masked. Towers of masked or disabled lanes are zeroed,
    and so are the elements that config.element_masks names.
    """
    # zero unused lanes and masked elements
    used = enabled & ~masked
    towers = [towers[t] if used >> (t // ETAS) & 1 else 0 for t in range(TOWERS)]
    elements = mask_elements(element_map(towers), config.element_masks)

    mult, roi = multiplicities_and_roi(elements, config)
    et, ex, ey, clipped = energy_sums(elements, config)

    # collect flags
    flags = int(enabled & masked != 0)
    flags |= int(enabled & failed != 0) << 1
    flags |= int(any(SATURATED_ELEMENT in row for row in elements)) << 2
    flags |= int(clipped) << 3
    return Result(bcn % 4096, mult, roi, et, ex, ey, flags)


# Registers

class Registers:
    """Configuration registers as written and read back over the payload commands."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.read_delay = 16
        self.lane_enable = 0x7FF
        self.accept_latency = 100
        self.event_crossings = 1
        self.eta_mask = 0x3C
        self.thresholds = [Threshold() for _ in range(8)]
        self.coefficients = [Coefficient() for _ in range(8)]
        self.element_masks = [0] * LANES

    def write(self, address, data):
        data = unsigned(data, 32)
        if address == 0x00:
            self.read_delay = bits(data, 5, 0)
        elif address == 0x01:
            self.lane_enable = bits(data, 10, 0)
        elif address == 0x02:
            if 4 <= data <= 480:
                self.accept_latency = data
        elif address == 0x03:
            if 1 <= data <= 4:
                self.event_crossings = data
        elif address == 0x04:
            self.eta_mask = bits(data, 7, 0)
        elif 0x08 <= address <= 0x0F:
            self.thresholds[address - 0x08] = Threshold.from_register(data)
        elif 0x10 <= address <= 0x17:
            self.coefficients[address - 0x10] = Coefficient.from_register(data)
        elif ELEMENT_MASK_BASE <= address < ELEMENT_MASK_BASE + LANES:
            self.element_masks[address - ELEMENT_MASK_BASE] = bits(data, 7, 0)

    def read(self, address, lane_status=0):
        if address == 0x00:
            return self.read_delay
        if address == 0x01:
            return self.lane_enable
        if address == 0x02:
            return self.accept_latency
        if address == 0x03:
            return self.event_crossings
        if address == 0x04:
            return self.eta_mask
        if 0x08 <= address <= 0x0F:
            return self.thresholds[address - 0x08].register()
        if 0x10 <= address <= 0x17:
            return self.coefficients[address - 0x10].register()
        if ELEMENT_MASK_BASE <= address < ELEMENT_MASK_BASE + LANES:
            return self.element_masks[address - ELEMENT_MASK_BASE]
        if address == 0x20:
            return bits(lane_status, 10, 0)
        if address == 0x21:
            return 0x4A455031
        return 0

    def config(self):
        return Config(self.eta_mask, tuple(self.thresholds), tuple(self.coefficients),
                      tuple(self.element_masks))


# Element mask timing

def gate_open(read_count):
    return GATE_FIRST <= read_count % READ_PHASES <= GATE_LAST


def first_masked_crossing(read_count):
    """First crossing whose map sees a mask write applied in the cycle with r = read_count.

    The map of crossing n loads at the edge that ends the cycle with r = 2n + 2,
    and the mask register at the edge that ends the cycle of the write. Counts
    may run on past one orbit: read count 7128 k + r gives crossing 3564 k + r // 2.
    """
    return read_count // 2


class MaskTimeline:
    """Element masks that each crossing's map sees, from writes and the cycle of each."""

    def __init__(self, element_masks=(0,) * LANES):
        self.initial = tuple(element_masks)
        self.writes = []

    def write(self, read_count, lane, value):
        if self.writes and read_count < self.writes[-1][0]:
            raise ValueError("mask writes must come in cycle order")
        self.writes.append((read_count, lane, bits(value, 7, 0)))

    def masks(self, crossing):
        masks = list(self.initial)
        for read_count, lane, value in self.writes:
            if first_masked_crossing(read_count) <= crossing:
                masks[lane] = value
        return tuple(masks)


def apply_payload(registers, payload, read_count, timeline=None, lane_status=0):
    """Apply commands A and B of a 128-bit payload in the cycles r = read_count and read_count + 1.

    Mask writes also go to timeline, when given. Returns the read-back records
    in command order.
    """
    records = []
    commands = (bits(payload, 127, 64), bits(payload, 63, 0))
    for offset, command in enumerate(commands):
        if not gate_open(read_count + offset):
            raise ValueError(f"command applied at r = {(read_count + offset) % READ_PHASES}, outside the gate")
        op = bits(command, 63, 60)
        address = bits(command, 55, 48)
        if op == 1:
            registers.write(address, bits(command, 31, 0))
            if timeline is not None and ELEMENT_MASK_BASE <= address < ELEMENT_MASK_BASE + LANES:
                timeline.write(read_count + offset, address - ELEMENT_MASK_BASE, bits(command, 7, 0))
        elif op == 2:
            records.append(readback_record(address, bits(command, 47, 32), registers.read(address, lane_status)))
    return records


# Pipeline memory and readout words

def record_rows(record):
    """32-bit words for u_pipe0..u_pipe3."""
    return [bits(record, 32 * index + 31, 32 * index) for index in range(4)]


def event_header(crossings, accepts, dropped):
    return (0xE << 60 | unsigned(crossings, 4) << 56 | unsigned(accepts, 24) << 32
            | min(dropped, 0xFFFF) << 16)


def event_words(header, records):
    words = [header]
    for record in records:
        words += [bits(record, 63, 0), bits(record, 127, 64)]
    return words


def readback_record(address, tag, data):
    return 0xB << 60 | unsigned(address, 8) << 48 | unsigned(tag, 16) << 32 | unsigned(data, 32)


def config_command(op, address, tag=0, data=0):
    return unsigned(op, 4) << 60 | unsigned(address, 8) << 48 | unsigned(tag, 16) << 32 | unsigned(data, 32)


def link_words(word):
    """Four 16-bit link words of one 64-bit word, bits 63:48 first."""
    return [bits(word, 16 * index + 15, 16 * index) for index in (3, 2, 1, 0)]


# Lane pointers

def gray4(value):
    return (value ^ (value >> 1)) & 0xF


def gray_offset(depth):
    if not 1 <= depth <= 8:
        raise ValueError("buffer depth must be 1..8 for a 4-bit pointer")
    return 8 - depth


def gray_pointer(pointer, depth):
    """Gray code of a write pointer counting modulo 2 * depth."""
    return gray4(pointer % (2 * depth) + gray_offset(depth))


def pointer_from_gray(code, depth):
    value = 0
    shifted = code & 0xF
    while shifted:
        value ^= shifted
        shifted >>= 1
    pointer = value - gray_offset(depth)
    if not 0 <= pointer < 2 * depth:
        raise ValueError("code is not used at this depth")
    return pointer


def frame_present(avail, depth):
    return 2 <= avail <= depth - 2


# Skew window

@dataclass(frozen=True)
class SkewWindow:
    earliest: float
    latest: float

    @property
    def width(self):
        return self.latest - self.earliest

    def contains(self, launch):
        return self.earliest < launch <= self.latest


def skew_window(depth, period=PERIOD_NS, flight=1.0, hold=1.0):
    """Launch times of word A, relative to S_n, whose frame is used.

    flight is the pointer flight plus synchronizer setup, hold the hold time
    at the read of slot A. The early bound is exclusive.
    """
    return SkewWindow(-(depth + 2) * period + hold, -6 * period - flight)


def read_view(launch, depth, period=PERIOD_NS, flight=1.0, hold=1.0, lost_edges=1):
    """(avail, slot intact) at the read of A for a launch time relative to S_n = 0.

    Word j after A is written at launch + (j + 2) T. A write is visible in
    wptr_sync if it reaches the first synchronizer stage before core edge
    -(2 + lost_edges) T. Slot A is rewritten by word D.
    """
    sample_edge = -(2 + lost_edges) * period
    visible = int((sample_edge - flight - launch - 2 * period) // period) + 1
    avail = visible % (2 * depth)
    intact = launch + (depth + 2) * period > hold
    return avail, intact


def frame_usable(launch, depth, period=PERIOD_NS, flight=1.0, hold=1.0, lost_edges=1):
    avail, intact = read_view(launch, depth, period, flight, hold, lost_edges)
    return frame_present(avail, depth) and intact

import os
import sys
from dataclasses import dataclass, field


class StimulusError(Exception):
    pass


# STANDARD TABLES

# ITU-T H.264 Table 8-15, QPc for qPI 30 to 51 (QPc equals qPI below 30)
CHROMA_QP_ABOVE_29 = (29, 30, 31, 32, 32, 33, 34, 34, 35, 35, 36, 36, 37,
                      37, 37, 38, 38, 38, 39, 39, 39, 39)

# ITU-T H.264 Table 8-16, alpha' by indexA and beta' by indexB
ALPHA = (0,) * 16 + (4, 4, 5, 6, 7, 8, 9, 10, 12, 13, 15, 17, 20, 22, 25, 28,
                     32, 36, 40, 45, 50, 56, 63, 71, 80, 90, 101, 113, 127,
                     144, 162, 182, 203, 226, 255, 255)
BETA = (0,) * 16 + (2, 2, 2, 3, 3, 3, 3, 4, 4, 4, 6, 6, 7, 7, 8, 8, 9, 9, 10,
                    10, 11, 11, 12, 12, 13, 13, 14, 14, 15, 15, 16, 16, 17, 17,
                    18, 18)

# ITU-T H.264 Table 8-17, tC0' by indexA for bS 1, 2 and 3
TC0 = ((0, 0, 0),) * 17 + (
    (0, 0, 1), (0, 0, 1), (0, 0, 1), (0, 0, 1), (0, 1, 1), (0, 1, 1),
    (1, 1, 1), (1, 1, 1), (1, 1, 1), (1, 1, 1), (1, 1, 2), (1, 1, 2),
    (1, 1, 2), (1, 1, 2), (1, 2, 3), (1, 2, 3), (2, 2, 3), (2, 2, 4),
    (2, 3, 4), (2, 3, 4), (3, 3, 5), (3, 4, 6), (3, 4, 6), (4, 5, 7),
    (4, 5, 8), (4, 6, 9), (5, 7, 10), (6, 8, 11), (6, 8, 13), (7, 10, 14),
    (8, 11, 16), (9, 12, 18), (10, 13, 20), (11, 15, 23), (13, 17, 25))


# BIT FIELDS

def clip3(low, high, value):
    return low if value < low else high if value > high else value


def get_bits(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def to_signed(value, width):
    return value - (1 << width) if value >> (width - 1) else value


def from_fields(layout, values):
    word = 0
    for name, low, width, _ in layout:
        word |= (values[name] & ((1 << width) - 1)) << low
    return word


def to_fields(layout, word):
    values = {}
    for name, low, width, is_signed in layout:
        value = get_bits(word, low, width)
        values[name] = to_signed(value, width) if is_signed else value
    return values


# BPIX_ HEADER

BPIX_HEADER = (
    ("mb_x", 0, 8, False),
    ("mb_y", 8, 8, False),
    ("pic_num", 16, 8, False),
    ("pic_start", 24, 1, False),
    ("qp", 25, 6, False),
    ("qp_left", 31, 6, False),
    ("qp_top", 37, 6, False),
    ("chroma_qp_offset", 43, 5, True),
    ("alpha_offset", 48, 4, True),
    ("beta_offset", 52, 4, True),
    ("filter_off", 56, 1, False),
    ("filter_left", 57, 1, False),
    ("filter_top", 58, 1, False),
    ("avail_left", 59, 1, False),
    ("avail_top", 60, 1, False),
    ("avail_right", 61, 1, False),
    ("avail_top_left", 62, 1, False),
    ("avail_top_right", 63, 1, False),
)


@dataclass
class Header:
    mb_x: int = 0
    mb_y: int = 0
    pic_num: int = 0
    pic_start: int = 0
    qp: int = 0
    qp_left: int = 0
    qp_top: int = 0
    chroma_qp_offset: int = 0
    alpha_offset: int = 0
    beta_offset: int = 0
    filter_off: int = 0
    filter_left: int = 0
    filter_top: int = 0
    avail_left: int = 0
    avail_top: int = 0
    avail_right: int = 0
    avail_top_left: int = 0
    avail_top_right: int = 0

    def word(self):
        return from_fields(BPIX_HEADER, vars(self))

    @classmethod
    def from_word(cls, word):
        return cls(**to_fields(BPIX_HEADER, word))


@dataclass
class Macroblock:
    header: Header
    luma: list
    cb: list
    cr: list


def pack_row(samples, shift=0):
    word = 0
    for index, sample in enumerate(samples):
        word |= (sample & 0xFF) << (shift + 8 * index)
    return word


def unpack_row(word, count, shift=0):
    return [(word >> (shift + 8 * index)) & 0xFF for index in range(count)]


def pack_bpix(mb):
    beats = [(1, mb.header.word())]
    beats += [(0, pack_row(row)) for row in mb.luma]
    for plane in (mb.cb, mb.cr):
        for k in range(4):
            beats.append((0, pack_row(plane[2 * k]) | pack_row(plane[2 * k + 1], 64)))
    return beats


def parse_bpix(beats):
    macroblocks = []
    index = 0
    while index < len(beats):
        first, data = beats[index]
        if not first:
            raise StimulusError(f"bpix_ beat {index}: sample beat without a header")
        body = beats[index + 1:index + 25]
        if len(body) != 24 or any(beat[0] for beat in body):
            raise StimulusError(f"bpix_ beat {index}: macroblock is not 25 beats")
        luma = [unpack_row(beat[1], 16) for beat in body[:16]]
        chroma = []
        for beat in body[16:]:
            chroma.append(unpack_row(beat[1], 8))
            chroma.append(unpack_row(beat[1], 8, 64))
        macroblocks.append(Macroblock(Header.from_word(data), luma, chroma[:8], chroma[8:]))
        index += 25
    return macroblocks


# CONFIGURATION

@dataclass(frozen=True)
class Config:
    width: int = 120
    height: int = 68
    crop_bottom: int = 8
    ctrl: int = 3

    @property
    def deblock_en(self):
        return self.ctrl & 1

    @property
    def crop_en(self):
        return (self.ctrl >> 1) & 1


def read_config(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            if line.strip():
                name, value = line.split()
                values[name] = int(value)
    return Config(**values)


def write_config(path, config):
    with open(path, "w") as handle:
        for name in ("width", "height", "crop_bottom", "ctrl"):
            handle.write(f"{name} {getattr(config, name)}\n")


# HEX FILES

def read_hex(path, data_bits):
    digits = 1 + data_bits // 4
    beats = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if len(line) != digits or line[0] not in "01":
                raise StimulusError(f"{path}:{number}: expected {digits} hex digits")
            beats.append((int(line[0]), int(line[1:], 16)))
    return beats


def write_hex(path, beats, data_bits):
    digits = data_bits // 4
    with open(path, "w") as handle:
        for first, data in beats:
            handle.write(f"{first:01x}{data:0{digits}x}\n")


# DEBLOCKING

def chroma_qp(qp, offset):
    index = clip3(0, 51, qp + offset)
    return index if index < 30 else CHROMA_QP_ABOVE_29[index - 30]


def edge_params(bs, qp_p, qp_q, alpha_offset, beta_offset):
    average = (qp_p + qp_q + 1) >> 1
    index_a = clip3(0, 51, average + 2 * alpha_offset)
    index_b = clip3(0, 51, average + 2 * beta_offset)
    tc0 = TC0[index_a][bs - 1] if bs < 4 else 0
    return bs, ALPHA[index_a], BETA[index_b], tc0


def filter_luma_line(p, q, params):
    bs, alpha, beta, tc0 = params
    p0, p1, p2, p3 = p
    q0, q1, q2, q3 = q
    if not (abs(p0 - q0) < alpha and abs(p1 - p0) < beta and abs(q1 - q0) < beta):
        return p, q
    ap = abs(p2 - p0)
    aq = abs(q2 - q0)

    if bs == 4:
        small_step = abs(p0 - q0) < (alpha >> 2) + 2
        if ap < beta and small_step:
            new_p = [(p2 + 2 * p1 + 2 * p0 + 2 * q0 + q1 + 4) >> 3,
                     (p2 + p1 + p0 + q0 + 2) >> 2,
                     (2 * p3 + 3 * p2 + p1 + p0 + q0 + 4) >> 3, p3]
        else:
            new_p = [(2 * p1 + p0 + q1 + 2) >> 2, p1, p2, p3]
        if aq < beta and small_step:
            new_q = [(p1 + 2 * p0 + 2 * q0 + 2 * q1 + q2 + 4) >> 3,
                     (p0 + q0 + q1 + q2 + 2) >> 2,
                     (2 * q3 + 3 * q2 + q1 + q0 + p0 + 4) >> 3, q3]
        else:
            new_q = [(2 * q1 + q0 + p1 + 2) >> 2, q1, q2, q3]
        return new_p, new_q

    tc = tc0 + (ap < beta) + (aq < beta)
    delta = clip3(-tc, tc, (((q0 - p0) << 2) + (p1 - q1) + 4) >> 3)
    half = (p0 + q0 + 1) >> 1
    new_p1 = p1 + clip3(-tc0, tc0, (p2 + half - (p1 << 1)) >> 1) if ap < beta else p1
    new_q1 = q1 + clip3(-tc0, tc0, (q2 + half - (q1 << 1)) >> 1) if aq < beta else q1
    return ([clip3(0, 255, p0 + delta), new_p1, p2, p3],
            [clip3(0, 255, q0 - delta), new_q1, q2, q3])


def filter_chroma_line(p, q, params):
    bs, alpha, beta, tc0 = params
    p0, p1 = p
    q0, q1 = q
    if not (abs(p0 - q0) < alpha and abs(p1 - p0) < beta and abs(q1 - q0) < beta):
        return p, q
    if bs == 4:
        return [(2 * p1 + p0 + q1 + 2) >> 2, p1], [(2 * q1 + q0 + p1 + 2) >> 2, q1]
    tc = tc0 + 1
    delta = clip3(-tc, tc, (((q0 - p0) << 2) + (p1 - q1) + 4) >> 3)
    return [clip3(0, 255, p0 + delta), p1], [clip3(0, 255, q0 - delta), q1]


def filter_plane(grid, border, size, left, top, inner, luma):
    """Filter one component in place.  The grid holds rows and columns -border
    to size-1, and an edge whose parameters are None is left alone."""
    taps = 4 if luma else 2
    line_filter = filter_luma_line if luma else filter_chroma_line

    # vertical edges
    for edge in range(0, size, 4):
        params = left if edge == 0 else inner
        if params is None:
            continue
        at = edge + border
        for r in range(size):
            row = grid[r + border]
            p, q = line_filter([row[at - 1 - k] for k in range(taps)],
                               [row[at + k] for k in range(taps)], params)
            for k in range(taps):
                row[at - 1 - k] = p[k]
                row[at + k] = q[k]

    # horizontal edges
    for edge in range(0, size, 4):
        params = top if edge == 0 else inner
        if params is None:
            continue
        at = edge + border
        for c in range(border, size + border):
            p, q = line_filter([grid[at - 1 - k][c] for k in range(taps)],
                               [grid[at + k][c] for k in range(taps)], params)
            for k in range(taps):
                grid[at - 1 - k][c] = p[k]
                grid[at + k][c] = q[k]


# UPSAMPLING

# (first window offset from i, taps) for output 2i and 2i+1
LUMA_PHASES = ((-2, (-1, 8, 28, -3)), (-1, (-3, 28, 8, -1)))
CHROMA_PHASES = ((-1, (8, 24)), (0, (24, 8)))


def upsample(window, border, size, phases):
    """window holds rows and columns -border to size+border-1.  Returns the
    2*size square of output samples."""
    horizontal = []
    for row in window:
        line = []
        for i in range(size):
            for start, taps in phases:
                base = i + start + border
                value = sum(tap * row[base + k] for k, tap in enumerate(taps))
                # The transpose memories hold 15 bits, signed
                assert -(1 << 14) <= value < (1 << 14)
                line.append(value)
        horizontal.append(line)

    output = []
    for i in range(size):
        for start, taps in phases:
            base = i + start + border
            rows = horizontal[base:base + len(taps)]
            line = []
            for c in range(2 * size):
                value = sum(tap * rows[k][c] for k, tap in enumerate(taps))
                line.append(clip3(0, 255, (value + 512) >> 10))
            output.append(line)
    return output


def upsample_window(window):
    luma, cb, cr = window
    return (upsample(luma, 2, 16, LUMA_PHASES),
            upsample(cb, 1, 8, CHROMA_PHASES),
            upsample(cr, 1, 8, CHROMA_PHASES))


def build_window(size, border, own, left, right, top, top_left, top_right):
    """Apply the seven window rules to one component.  left and right are the
    border columns of the neighbours, top the border rows above, and the
    corners border x border blocks.  None selects the copy rule."""
    span = size + 2 * border
    window = [[0] * span for _ in range(span)]

    # own samples, left and right borders
    for r in range(size):
        row = window[r + border]
        row[border:border + size] = own[r]
        row[:border] = left[r] if left else [own[r][0]] * border
        row[border + size:] = right[r] if right else [own[r][size - 1]] * border

    # top border and corners
    for k in range(border):
        if not top:
            window[k] = list(window[border])
            continue
        row = window[k]
        row[border:border + size] = top[k]
        row[:border] = top_left[k] if top_left else [row[border]] * border
        row[border + size:] = top_right[k] if top_right else [row[border + size - 1]] * border

    # bottom border
    for k in range(border):
        window[border + size + k] = list(window[border + size - 1])
    return window


def bottom_rows(source, name, border):
    return getattr(source, name)[-border:] if source else None


def side_columns(rows, first, border):
    return [row[first:first + border] for row in rows] if rows else None


# INTRA PATH

@dataclass
class Samples:
    luma: list
    cb: list
    cr: list


@dataclass
class RowSlot:
    tag: tuple            # (picture serial, mb_x, mb_y)
    luma: list            # rows 12 to 15
    cb: list              # rows 6 and 7
    cr: list


@dataclass
class Picture:
    serial: int
    pic_num: int
    config: Config
    samples: dict = field(default_factory=dict)

    def all_intra(self):
        return len(self.samples) == self.config.width * self.config.height


@dataclass
class Result:
    header: Header
    serial: int
    config: Config
    window: tuple          # luma 20x20, cb 10x10, cr 10x10
    output: tuple          # luma 32x32, cb 16x16, cr 16x16


class IntraPath:
    """Deblocking, window and upsampling in arrival order.  push() stands for
    the transfer of a macroblock's header on bpix_, so a picture takes the set
    loaded last before its pic_start header, however long the header would
    wait inside the block."""

    def __init__(self, config):
        self.loaded = config
        self.active = config
        self.row_buffer = {}
        self.corner = None
        self.pending = None
        self.previous = None
        self.picture = None
        self.pictures = []
        self.results = []

    def load(self, config):
        self.loaded = config

    def push(self, mb):
        header = mb.header
        if header.pic_start:
            if self.pending:
                raise StimulusError(f"picture start while {self.waiting()}")
            self.active = self.loaded
            self.picture = Picture(len(self.pictures), header.pic_num, self.active)
            self.pictures.append(self.picture)
            self.previous = None
        if self.picture is None:
            raise StimulusError("the first macroblock has no picture start")

        self.check_flags(header)
        key = (header.mb_x, header.mb_y)
        self.picture.samples[key] = Samples([list(r) for r in mb.luma], [list(r) for r in mb.cb],
                                            [list(r) for r in mb.cr])
        self.deblock(header)

        if self.pending:
            self.read_window(self.pending)
            self.transfer(self.pending)
            self.pending = None
        if header.avail_right and header.mb_x < self.active.width - 1:
            self.pending = header
        else:
            self.read_window(header)
            self.transfer(header)
        self.previous = header

    def finish(self):
        if self.pending:
            raise StimulusError(f"stream ends while {self.waiting()}")

    def waiting(self):
        return f"macroblock {self.pending.mb_x},{self.pending.mb_y} waits for its right neighbour"

    # flag checks
    def check_flags(self, header):
        x, y = header.mb_x, header.mb_y
        where = f"macroblock {x},{y} of picture {header.pic_num}"
        sent = self.picture.samples
        previous = self.previous

        if x >= self.active.width or y >= self.active.height:
            raise StimulusError(f"{where} lies outside the configured picture")
        if header.pic_num != self.picture.pic_num:
            raise StimulusError(f"{where} carries another picture number than its picture start")
        if previous and (y, x) <= (previous.mb_y, previous.mb_x):
            raise StimulusError(f"{where} breaks raster order")
        if not 0 <= header.qp <= 51 or not -12 <= header.chroma_qp_offset <= 12:
            raise StimulusError(f"{where} has a QP or chroma offset out of range")
        if not (-6 <= header.alpha_offset <= 6 and -6 <= header.beta_offset <= 6):
            raise StimulusError(f"{where} has a filter offset out of range")

        follows = previous is not None and (previous.mb_x, previous.mb_y) == (x - 1, y)
        if self.pending and not follows:
            raise StimulusError(f"{where} arrives while {self.waiting()}")
        if previous and follows and not previous.avail_right:
            raise StimulusError(f"{where} follows a macroblock whose avail_right is clear")
        if header.avail_right and x == self.active.width - 1:
            raise StimulusError(f"{where} sets avail_right in the last column")

        facts = {
            "avail_left": follows,
            "avail_top": (x, y - 1) in sent,
            "avail_top_left": (x - 1, y - 1) in sent,
            "avail_top_right": (x + 1, y - 1) in sent,
        }
        for name, fact in facts.items():
            if getattr(header, name) != fact:
                raise StimulusError(f"{where}: {name} does not state the fact")

    # deblocking of one macroblock
    def deblock(self, header):
        enabled = self.active.deblock_en and not header.filter_off
        if not enabled:
            return
        left = header.filter_left and header.avail_left
        top = header.filter_top and header.avail_top
        x, y = header.mb_x, header.mb_y
        own = self.picture.samples[(x, y)]
        neighbour = self.picture.samples.get((x - 1, y)) if left else None
        slot = self.slot(x, y - 1) if top else None

        offsets = (header.alpha_offset, header.beta_offset)
        qp_c = chroma_qp(header.qp, header.chroma_qp_offset)
        planes = (
            ("luma", 16, 4, header.qp, header.qp_left, header.qp_top),
            ("cb", 8, 2, qp_c, chroma_qp(header.qp_left, header.chroma_qp_offset),
             chroma_qp(header.qp_top, header.chroma_qp_offset)),
            ("cr", 8, 2, qp_c, chroma_qp(header.qp_left, header.chroma_qp_offset),
             chroma_qp(header.qp_top, header.chroma_qp_offset)),
        )
        for name, size, border, qp, qp_left, qp_top in planes:
            span = size + border
            grid = [[0] * span for _ in range(span)]
            mine = getattr(own, name)
            for r in range(size):
                grid[r + border][border:] = mine[r]
            if neighbour:
                beside = getattr(neighbour, name)
                for r in range(size):
                    grid[r + border][:border] = beside[r][size - border:]
            if slot:
                for k, row in enumerate(getattr(slot, name)):
                    grid[k][border:] = row

            filter_plane(grid, border, size,
                         edge_params(4, qp_left, qp, *offsets) if left else None,
                         edge_params(4, qp_top, qp, *offsets) if top else None,
                         edge_params(3, qp, qp, *offsets), name == "luma")

            for r in range(size):
                mine[r][:] = grid[r + border][border:]
            if neighbour:
                for r in range(size):
                    beside[r][size - border:] = grid[r + border][:border]
            if slot:
                above = getattr(self.picture.samples[(x, y - 1)], name)
                for k, row in enumerate(getattr(slot, name)):
                    # The row buffer copy is the only live copy, the picture
                    # copy only follows it for whole-picture resampling.
                    assert above[size - border + k] == row
                    row[:] = grid[k][border:]
                    above[size - border + k][:] = row

    def slot(self, x, y):
        slot = self.row_buffer.get(x)
        if slot is None or slot.tag != (self.picture.serial, x, y):
            raise StimulusError(f"row buffer slot {x} does not hold macroblock {x},{y}")
        return slot

    def transfer(self, header):
        own = self.picture.samples[(header.mb_x, header.mb_y)]
        self.row_buffer[header.mb_x] = RowSlot(
            (self.picture.serial, header.mb_x, header.mb_y),
            [list(r) for r in own.luma[12:]], [list(r) for r in own.cb[6:]],
            [list(r) for r in own.cr[6:]])

    # window and upsampling
    def read_window(self, header):
        x, y = header.mb_x, header.mb_y
        serial = self.picture.serial
        samples = self.picture.samples
        own = samples[(x, y)]
        left = samples[(x - 1, y)] if header.avail_left else None
        right = samples[(x + 1, y)] if header.avail_right else None
        top = self.slot(x, y - 1) if header.avail_top else None
        top_right = self.slot(x + 1, y - 1) if header.avail_top_right else None
        top_left = None
        if header.avail_top_left:
            if self.corner and self.corner.tag == (serial, x - 1, y):
                top_left = self.corner
            else:
                top_left = self.slot(x - 1, y - 1)

        window = []
        for name, size, border in (("luma", 16, 2), ("cb", 8, 1), ("cr", 8, 1)):
            window.append(build_window(
                size, border, getattr(own, name),
                side_columns(getattr(left, name) if left else None, size - border, border),
                side_columns(getattr(right, name) if right else None, 0, border),
                bottom_rows(top, name, border),
                side_columns(bottom_rows(top_left, name, border), size - border, border),
                side_columns(bottom_rows(top_right, name, border), 0, border)))

        # Keep this window's top border for the next window's top-left corner,
        # because the row buffer slot is overwritten before then.  Only its
        # last columns are used.
        self.corner = RowSlot((serial, x, y), [row[2:18] for row in window[0][:2]],
                              [window[1][0][1:9]], [window[2][0][1:9]])

        window = tuple(window)
        self.results.append(Result(header, serial, self.active, window, upsample_window(window)))


def run_stream(config, beats):
    path = IntraPath(config)
    for mb in parse_bpix(beats):
        path.push(mb)
    path.finish()
    return path


def run_segment(folder):
    config = read_config(os.path.join(folder, "config.txt"))
    return run_stream(config, read_hex(os.path.join(folder, "bpix.hex"), 128))


# PRED_ OUTPUT

def pred_beats(result):
    header = result.header
    config = result.config
    luma, cb, cr = result.output
    luma_limit = 2 * (16 * config.height - config.crop_bottom)
    chroma_limit = 16 * config.height - config.crop_bottom

    beats = []
    for r in range(32):
        if not (config.crop_en and 32 * header.mb_y + r >= luma_limit):
            beats.append((0, pack_row(luma[r])))
    for k in range(16):
        if not (config.crop_en and 16 * header.mb_y + k >= chroma_limit):
            beats.append((0, pack_row(cb[k]) | pack_row(cr[k], 128)))

    head = header.mb_x | header.mb_y << 8 | header.pic_num << 16 | len(beats) << 24
    return [(1, head)] + beats


def stream_pred_beats(path):
    return [beat for result in path.results for beat in pred_beats(result)]


# WHOLE-PICTURE RESAMPLING

def picture_planes(picture):
    width, height = picture.config.width, picture.config.height
    planes = []
    for name, size in (("luma", 16), ("cb", 8), ("cr", 8)):
        plane = [[0] * (size * width) for _ in range(size * height)]
        for (x, y), samples in picture.samples.items():
            for r, row in enumerate(getattr(samples, name)):
                plane[size * y + r][size * x:size * x + size] = row
        planes.append(plane)
    return planes


def whole_picture_window(plane, size, border, x, y):
    last_row = len(plane) - 1
    last_column = len(plane[0]) - 1
    columns = [clip3(0, last_column, size * x + c) for c in range(-border, size + border)]
    return [[plane[clip3(0, last_row, size * y + r)][c] for c in columns]
            for r in range(-border, size + border)]


@dataclass
class R1Count:
    differing: int = 0
    total: int = 0
    outside_rule: int = 0      # differences outside luma rows 23-31, chroma 13-15
    skipped_pictures: int = 0


def r1_count(path):
    """Compare the block's output with whole-picture resampling of the fully
    deblocked picture, for every picture that is intra throughout."""
    count = R1Count()
    by_picture = {}
    for result in path.results:
        by_picture.setdefault(result.serial, []).append(result)

    for picture in path.pictures:
        if not picture.all_intra():
            count.skipped_pictures += 1
            continue
        planes = picture_planes(picture)
        for result in by_picture.get(picture.serial, []):
            x, y = result.header.mb_x, result.header.mb_y
            last_row = y == picture.config.height - 1
            window = tuple(whole_picture_window(plane, size, border, x, y)
                           for plane, size, border in zip(planes, (16, 8, 8), (2, 1, 1)))
            exact = upsample_window(window)
            for ours, theirs, first_allowed in zip(result.output, exact, (23, 13, 13)):
                for r, (row, other) in enumerate(zip(ours, theirs)):
                    count.total += len(row)
                    differing = sum(1 for a, b in zip(row, other) if a != b)
                    count.differing += differing
                    if differing and (last_row or r < first_allowed):
                        count.outside_rule += differing
    return count


# MOTION

VALID, INTRA, NOT_YET_WRITTEN, LOST = 0, 1, 2, 3
PARTITION_16X16, PARTITION_16X8, PARTITION_8X16, PARTITION_8X8 = 0, 1, 2, 3

RESPONSE_LATENCY = 5           # edges from request to response
WRITE_VISIBLE_AFTER = 32       # edges from the last bmv_ beat to a lookup that sees it
WRITE_WAIT_LIMIT = 8           # cycles before a waiting write takes the memory

BMV_HEADER = (
    ("mb_x", 0, 8, False),
    ("mb_y", 8, 8, False),
    ("pic_num", 16, 8, False),
    ("pic_start", 24, 1, False),
)

MOTION_ENTRY = (
    ("mvx", 0, 14, True),
    ("mvy", 14, 12, True),
    ("ref_idx", 26, 5, True),
)

MREQ = (
    ("kind", 0, 1, False),
    ("emb_x", 1, 8, False),
    ("emb_y", 9, 8, False),
    ("blk", 17, 2, False),
    ("pic_num", 19, 8, False),
    ("tag", 27, 5, False),
)

MRSP = (
    ("mvx2", 0, 15, True),
    ("mvy2", 15, 13, True),
    ("ref_idx", 28, 5, True),
    ("partition", 33, 2, False),
    ("status", 35, 2, False),
    ("tag", 37, 5, False),
    ("kind", 42, 1, False),
)


def pack_entry(mvx, mvy, ref_idx):
    return from_fields(MOTION_ENTRY, {"mvx": mvx, "mvy": mvy, "ref_idx": ref_idx})


def unpack_entry(word):
    return to_fields(MOTION_ENTRY, word)


def pack_bmv(header, entries):
    """entries are the 16 entries in port order: quadrant by quadrant, raster
    order inside each quadrant."""
    beats = [(1, from_fields(BMV_HEADER, header))]
    for k in range(8):
        beats.append((0, entries[2 * k] | entries[2 * k + 1] << 32))
    return beats


def parse_bmv(beats):
    macroblocks = []
    for index in range(0, len(beats), 9):
        group = beats[index:index + 9]
        if len(group) != 9 or group[0][0] != 1 or any(first for first, _ in group[1:]):
            raise StimulusError(f"bmv_ beat {index}: motion is not 9 beats")
        entries = []
        for _, data in group[1:]:
            entries += [data & 0xFFFFFFFF, data >> 32]
        macroblocks.append((to_fields(BMV_HEADER, group[0][1]), entries))
    return macroblocks


def picture_newer(p, q):
    return 1 <= (p - q) % 256 <= 127


def tag_later(a, b):
    return picture_newer(a[0], b[0]) or (a[0] == b[0] and a[1] > b[1])


def same_entry(a, b):
    # bit 31 is stored but takes no part in the comparison
    return (a & 0x7FFFFFFF) == (b & 0x7FFFFFFF)


def partition(word):
    e0, e1, e2, e3 = word
    if same_entry(e0, e1) and same_entry(e0, e2) and same_entry(e0, e3):
        return PARTITION_16X16
    if same_entry(e0, e1) and same_entry(e2, e3):
        return PARTITION_16X8
    if same_entry(e0, e2) and same_entry(e1, e3):
        return PARTITION_8X16
    return PARTITION_8X8


def memory_location(row, column, quadrant):
    """Memory and word of one quadrant: even rows in memories 0 and 1, odd rows
    in 2 and 3, top quadrants in the first of each pair."""
    return 2 * (row & 1) + (quadrant >> 1), 2 * column + (quadrant & 1)


@dataclass
class RowSlotState:
    state: str = "empty"       # empty, live or released
    tag: tuple = None          # (pic_num, base row)
    written: set = field(default_factory=set)
    size: Config = None        # set of the tag's picture


def slot_status(slot, pic_num, row, column):
    wanted = (pic_num, row)
    if slot.state == "live" and slot.tag == wanted:
        return VALID if column in slot.written else NOT_YET_WRITTEN
    if slot.state == "released" and slot.tag == wanted:
        return LOST
    if slot.tag is not None and tag_later(slot.tag, wanted):
        return LOST
    return NOT_YET_WRITTEN


class MotionUnit:
    """Cycle-free motion storage.  accept_header() stands for the transfer of
    a header on bmv_, write() for the moment a macroblock's four words reach
    the memories, request() for a request accepted after every earlier write
    has become visible.  A request is judged against the size of the picture
    that it names."""

    def __init__(self, config):
        self.loaded = config
        self.latest_size = config       # first set loaded until a picture starts
        self.latest_pic = None
        self.previous = None            # (pic_num, set) of the picture before the latest
        self.slots = [RowSlotState(), RowSlotState()]
        self.memory = [[None] * 256 for _ in range(4)]
        self.first_pic = None

    def load(self, config):
        self.loaded = config

    def accept_header(self, header):
        if header["pic_start"]:
            if self.latest_pic is not None:
                self.previous = (self.latest_pic, self.latest_size)
            self.latest_pic = header["pic_num"]
            self.latest_size = self.loaded
        if self.first_pic is None:
            self.first_pic = header["pic_num"]

    def previous_only(self, pic_num):
        return self.previous is not None and pic_num == self.previous[0] and pic_num != self.latest_pic

    def picture_size(self, pic_num, row):
        for slot in (self.slots[row & 1], self.slots[1 - (row & 1)]):
            if slot.state != "empty" and slot.tag[0] == pic_num:
                return slot.size
        if self.previous_only(pic_num):
            return self.previous[1]
        return self.latest_size

    def write(self, header, entries):
        """Returns False while the slot is live with another row, so the
        write has to wait."""
        row = header["mb_y"]
        column = header["mb_x"]
        tag = (header["pic_num"], row)
        slot = self.slots[row & 1]
        if slot.state == "empty" or (slot.state == "released" and tag_later(tag, slot.tag)):
            # a record of the previous picture may still wait for its slot after the next header
            size = self.previous[1] if self.previous_only(tag[0]) else self.latest_size
            slot.state, slot.tag, slot.written, slot.size = "live", tag, set(), size
        elif slot.state == "released":
            # motion of a released row is dropped, so its lookups stay lost
            return True
        elif slot.tag != tag:
            return False
        for quadrant in range(4):
            memory, address = memory_location(row, column, quadrant)
            self.memory[memory][address] = entries[4 * quadrant:4 * quadrant + 4]
        slot.written.add(column)
        return True

    def release(self, pic_num, row):
        for slot in self.slots:
            if slot.state == "live" and tag_later((pic_num, row), slot.tag):
                slot.state = "released"

    def outside(self, request):
        size = self.picture_size(request["pic_num"], request["emb_y"] >> 1)
        return request["emb_x"] >= 2 * size.width or request["emb_y"] >= 2 * size.height

    def lookup_status(self, request):
        pic_num = request["pic_num"]
        row, column = request["emb_y"] >> 1, request["emb_x"] >> 1
        if self.outside(request):
            return LOST
        slot = self.slots[row & 1]
        if slot.state == "empty" and self.first_pic is not None and picture_newer(self.first_pic, pic_num):
            return LOST
        return slot_status(slot, pic_num, row, column)

    def request(self, word):
        request = to_fields(MREQ, word)
        response = {name: 0 for name, *_ in MRSP}
        response["tag"] = request["tag"]
        response["kind"] = request["kind"]
        if not self.outside(request):
            self.release(request["pic_num"], request["emb_y"] >> 1)
        if request["kind"] == 1:
            return from_fields(MRSP, response)

        status = self.lookup_status(request)
        if status == VALID:
            row, column = request["emb_y"] >> 1, request["emb_x"] >> 1
            quadrant = 2 * (request["emb_y"] & 1) + (request["emb_x"] & 1)
            memory, address = memory_location(row, column, quadrant)
            word_entries = self.memory[memory][address]
            entry = unpack_entry(word_entries[request["blk"]])
            status = INTRA if entry["ref_idx"] < 0 else VALID
            response.update(mvx2=2 * entry["mvx"], mvy2=2 * entry["mvy"], ref_idx=entry["ref_idx"],
                            partition=partition(word_entries))
        response["status"] = status
        return from_fields(MRSP, response)


def mreq_word(kind, emb_x, emb_y, blk, pic_num, tag):
    return from_fields(MREQ, {"kind": kind, "emb_x": emb_x, "emb_y": emb_y, "blk": blk,
                              "pic_num": pic_num, "tag": tag})


# RING REGISTERS

RING_NODE_ADDRESS = 0x15

# address, name, bits, reset value, written on the ring
RING_REGISTERS = (
    (0x00, "ID", 8, 0xA7, False),
    (0x01, "CTRL", 2, 0x03, True),
    (0x02, "WIDTH", 8, 120, True),
    (0x03, "HEIGHT", 8, 68, True),
    (0x04, "CROP_BOTTOM", 4, 8, True),
    (0x05, "COMMIT", 2, 0x00, True),
    (0x06, "MB_IN_LO", 8, 0, False),
    (0x07, "MB_IN_HI", 8, 0, False),
    (0x08, "MB_OUT_LO", 8, 0, False),
    (0x09, "MB_OUT_HI", 8, 0, False),
    (0x0A, "MBB_INTAKE_LO", 8, 0, False),
    (0x0B, "MBB_INTAKE_HI", 8, 0, False),
    (0x0C, "MBB_FILTER_LO", 8, 0, False),
    (0x0D, "MBB_FILTER_HI", 8, 0, False),
    (0x0E, "MBB_XFER_LO", 8, 0, False),
    (0x0F, "MBB_XFER_HI", 8, 0, False),
    (0x10, "MBB_WINDOW_LO", 8, 0, False),
    (0x11, "MBB_WINDOW_HI", 8, 0, False),
)

RESET_CONFIG = Config(width=120, height=68, crop_bottom=8, ctrl=3)


def ring_reset_values():
    return {address: reset for address, _, _, reset, _ in RING_REGISTERS}


# SELF-CHECKS

def flat_macroblock(value, **flags):
    header = Header(qp=40, qp_left=40, qp_top=40, **flags)
    return Macroblock(header, [[value] * 16 for _ in range(16)],
                      [[value] * 8 for _ in range(8)], [[value] * 8 for _ in range(8)])


def check_tables():
    assert len(ALPHA) == len(BETA) == len(TC0) == 52
    assert len(CHROMA_QP_ABOVE_29) == 22
    assert (ALPHA[36], BETA[36], TC0[36]) == (50, 11, (2, 3, 4))
    assert chroma_qp(51, 0) == 39 and chroma_qp(29, 0) == 29 and chroma_qp(40, -12) == 28
    assert chroma_qp(45, 12) == 39 and chroma_qp(3, -12) == 0


def check_flat_upsampling():
    luma, cb, cr = upsample_window(([[77] * 20 for _ in range(20)], [[77] * 10 for _ in range(10)],
                                    [[200] * 10 for _ in range(10)]))
    assert all(v == 77 for row in luma for v in row)
    assert all(v == 77 for row in cb for v in row)
    assert all(v == 200 for row in cr for v in row)

    # a flat 2 x 2 picture through deblocking, window and output
    path = IntraPath(Config(width=2, height=2, crop_bottom=0, ctrl=1))
    flags = [dict(pic_start=1, avail_right=1), dict(filter_left=1, avail_left=1),
             dict(filter_top=1, avail_top=1, avail_right=1, avail_top_right=1),
             dict(filter_left=1, filter_top=1, avail_left=1, avail_top=1, avail_top_left=1)]
    for index, flag in enumerate(flags):
        path.push(flat_macroblock(91, mb_x=index % 2, mb_y=index // 2, **flag))
    path.finish()
    for result in path.results:
        assert all(v == 91 for plane in result.output for row in plane for v in row)
    beats = stream_pred_beats(path)
    assert len(beats) == 4 * 49 and beats[0] == (1, 48 << 24)


def check_impulse_upsampling():
    # level 100 with +64 at window column 8 (luma) or 4 (chroma), each tap
    # shows as 2 x tap, then the same down the rows
    luma = [[164 if c == 8 else 100 for c in range(-2, 18)] for _ in range(20)]
    chroma = [[164 if c == 4 else 100 for c in range(-1, 9)] for _ in range(10)]
    out_luma, out_cb, _ = upsample_window((luma, chroma, chroma))
    expected = [100, 98, 94, 116, 156, 156, 116, 94, 98, 100]
    assert out_luma[5][12:22] == expected, out_luma[5][12:22]
    assert out_cb[3][6:12] == [100, 116, 148, 148, 116, 100], out_cb[3][6:12]

    transposed = [list(column) for column in zip(*luma)]
    out_luma, _, _ = upsample_window((transposed, chroma, chroma))
    assert [out_luma[r][5] for r in range(12, 22)] == expected


def check_strong_filter():
    # p3..p0 = 70, q0..q3 = 80, qPav 36: alpha 50, beta 11, 10 < 50/4 + 2
    params = edge_params(4, 36, 36, 0, 0)
    p, q = filter_luma_line([70, 70, 70, 70], [80, 80, 80, 80], params)
    assert p == [74, 73, 71, 70] and q == [76, 78, 79, 80], (p, q)

    # step of 20 is not below alpha/4 + 2, so only p0 and q0 change
    p, q = filter_luma_line([60, 60, 60, 60], [80, 80, 80, 80], params)
    assert p == [65, 60, 60, 60] and q == [75, 80, 80, 80], (p, q)


def check_normal_filter():
    # bS 3 at indexA 36: tC0 4, tC 6, delta 8 clipped to 6
    params = edge_params(3, 36, 36, 0, 0)
    p, q = filter_luma_line([60, 60, 60, 60], [80, 80, 80, 80], params)
    assert p == [66, 64, 60, 60] and q == [74, 76, 80, 80], (p, q)

    # chroma bS 3 with tC = tC0 + 1 = 5
    p, q = filter_chroma_line([60, 60], [80, 80], params)
    assert p == [65, 60] and q == [75, 80], (p, q)

    # a step at alpha is left alone
    p, q = filter_luma_line([60, 60, 60, 60], [110, 110, 110, 110], params)
    assert p == [60, 60, 60, 60] and q == [110, 110, 110, 110]


def check_partitions():
    a = pack_entry(4, -8, 0)
    b = pack_entry(4, -8, 1)
    c = pack_entry(-2, 6, 0)
    assert partition([a, a, a, a]) == PARTITION_16X16
    assert partition([a, a, b, b]) == PARTITION_16X8
    assert partition([a, b, a, b]) == PARTITION_8X16
    assert partition([a, b, c, a]) == PARTITION_8X8
    assert partition([a, a | 1 << 31, a, a]) == PARTITION_16X16


def check_picture_order():
    assert picture_newer(1, 0) and picture_newer(0, 255) and picture_newer(127, 0)
    assert not picture_newer(128, 0) and not picture_newer(0, 128)
    assert not picture_newer(255, 0) and not picture_newer(5, 5)
    assert tag_later((3, 0), (2, 67)) and tag_later((2, 5), (2, 4)) and not tag_later((2, 4), (2, 4))
    assert tag_later((0, 0), (255, 10))


def check_motion():
    unit = MotionUnit(Config(width=4, height=4, crop_bottom=0, ctrl=1))
    entries = [pack_entry(3, -5, 0)] * 4 + [pack_entry(1, 1, 2), pack_entry(1, 1, 2),
                                            pack_entry(7, 7, 2), pack_entry(7, 7, 2)] \
        + [pack_entry(0, 0, -1)] * 8
    header = {"mb_x": 1, "mb_y": 0, "pic_num": 9, "pic_start": 1}
    unit.accept_header(header)
    assert unit.write(header, entries)

    def ask(kind, emb_x, emb_y, blk, pic_num):
        return to_fields(MRSP, unit.request(mreq_word(kind, emb_x, emb_y, blk, pic_num, 21)))

    answer = ask(0, 3, 0, 2, 9)             # top-right quadrant of base (1, 0), entry 2
    assert (answer["status"], answer["mvx2"], answer["mvy2"], answer["ref_idx"]) == (VALID, 14, 14, 2)
    assert answer["partition"] == PARTITION_16X8 and answer["tag"] == 21
    answer = ask(0, 2, 0, 0, 9)
    assert answer["partition"] == PARTITION_16X16 and answer["mvy2"] == -10
    assert ask(0, 2, 1, 3, 9)["status"] == INTRA
    assert ask(0, 0, 0, 0, 9)["status"] == NOT_YET_WRITTEN
    assert ask(0, 8, 0, 0, 9)["status"] == LOST
    assert ask(0, 2, 0, 0, 8)["status"] == LOST

    # row 2 waits for the even slot until a request names a later row
    later = {"mb_x": 0, "mb_y": 2, "pic_num": 9, "pic_start": 0}
    unit.accept_header(later)
    assert not unit.write(later, entries)
    advance = ask(1, 0, 2, 0, 9)
    assert advance["status"] == VALID and advance["kind"] == 1 and advance["mvx2"] == 0
    assert ask(0, 2, 0, 0, 9)["status"] == LOST
    assert unit.write(later, entries)
    assert ask(0, 0, 4, 0, 9)["status"] == VALID
    assert ask(0, 2, 0, 0, 9)["status"] == LOST
    assert ask(0, 0, 2, 0, 9)["status"] == NOT_YET_WRITTEN


def check_motion_sizes():
    # picture 3 is 6 x 5, and 4 x 4 is loaded while its row 4 is still live
    unit = MotionUnit(Config(width=6, height=5, crop_bottom=0, ctrl=1))
    entries = [pack_entry(x, 2, 0) for x in range(16)]

    def ask(kind, emb_x, emb_y, pic_num):
        return to_fields(MRSP, unit.request(mreq_word(kind, emb_x, emb_y, 0, pic_num, 0)))["status"]

    for y in range(5):
        for x in range(6):
            header = {"mb_x": x, "mb_y": y, "pic_num": 3, "pic_start": int(x == 0 and y == 0)}
            unit.accept_header(header)
            assert unit.write(header, entries)
        for emb_x in range(12):
            assert ask(0, emb_x, 2 * y, 3) == VALID
    unit.load(Config(width=4, height=4, crop_bottom=0, ctrl=1))
    start = {"mb_x": 0, "mb_y": 0, "pic_num": 4, "pic_start": 1}
    unit.accept_header(start)
    assert not unit.write(start, entries)

    # picture 3 keeps its own size, and picture 4 or a later one has the new size
    assert [ask(0, emb_x, 9, 3) for emb_x in range(13)] == [VALID] * 12 + [LOST]
    assert ask(0, 8, 0, 4) == LOST and ask(0, 0, 8, 5) == LOST

    # a request outside its own picture releases nothing
    assert ask(1, 8, 0, 4) == VALID and not unit.write(start, entries)
    assert ask(1, 0, 0, 4) == VALID and unit.write(start, entries)
    assert ask(0, 0, 9, 3) == LOST and ask(0, 0, 0, 4) == VALID and ask(0, 7, 0, 4) == NOT_YET_WRITTEN

    # a slot claimed by the previous picture after the next header takes the previous size
    unit = MotionUnit(Config(width=6, height=5, crop_bottom=0, ctrl=1))
    for y in (0, 1):
        header = {"mb_x": 0, "mb_y": y, "pic_num": 7, "pic_start": int(y == 0)}
        unit.accept_header(header)
        assert unit.write(header, entries)
    waiting = {"mb_x": 5, "mb_y": 2, "pic_num": 7, "pic_start": 0}
    unit.accept_header(waiting)
    assert not unit.write(waiting, entries)
    unit.load(Config(width=2, height=2, crop_bottom=0, ctrl=1))
    unit.accept_header({"mb_x": 0, "mb_y": 0, "pic_num": 8, "pic_start": 1})
    assert ask(1, 0, 2, 7) == VALID and unit.write(waiting, entries)
    assert ask(0, 10, 4, 7) == VALID


def check_fields():
    header = Header(mb_x=119, mb_y=67, pic_num=200, pic_start=1, qp=51, qp_left=7, qp_top=33,
                    chroma_qp_offset=-12, alpha_offset=-6, beta_offset=6, filter_left=1,
                    avail_top_right=1)
    assert Header.from_word(header.word()) == header
    assert get_bits(header.word(), 43, 5) == 20 and header.word() >> 63 == 1
    mb = Macroblock(header, [[r * 16 + c for c in range(16)] for r in range(16)],
                    [[r * 8 + c for c in range(8)] for r in range(8)],
                    [[255 - r * 8 - c for c in range(8)] for r in range(8)])
    beats = pack_bpix(mb)
    assert len(beats) == 25 and get_bits(beats[17][1], 64, 8) == 8
    assert parse_bpix(beats)[0] == mb


SELF_CHECKS = (check_tables, check_flat_upsampling, check_impulse_upsampling, check_strong_filter,
               check_normal_filter, check_partitions, check_picture_order, check_motion,
               check_motion_sizes, check_fields)


def selftest():
    failed = 0
    for check in SELF_CHECKS:
        try:
            check()
        except AssertionError as error:
            failed += 1
            print(f"FAIL {check.__name__} {error}")
    print(f"selftest: {len(SELF_CHECKS) - failed} passed, {failed} failed")
    return failed == 0


# DUMPS

def window_beats(window):
    luma, cb, cr = window
    beats = [pack_row(row) for row in luma]
    beats += [pack_row(cb_row) | pack_row(cr_row, 80) for cb_row, cr_row in zip(cb, cr)]
    return [(1 if index == 0 else 0, data) for index, data in enumerate(beats)]


def write_windows(path, out):
    beats = [beat for result in path.results for beat in window_beats(result.window)]
    write_hex(out, beats, 160)


def write_deblocked(path, out):
    with open(out, "w") as handle:
        for result in path.results:
            header = result.header
            luma, cb, cr = result.window
            handle.write(f"mb_x {header.mb_x} mb_y {header.mb_y} pic_num {header.pic_num}\n")
            for name, window, border, size in (("luma", luma, 2, 16), ("cb", cb, 1, 8),
                                               ("cr", cr, 1, 8)):
                for r in range(size):
                    row = window[r + border][border:border + size]
                    handle.write(f"{name} {r:2d} " + " ".join(f"{v:02x}" for v in row) + "\n")


# COMMANDS

USAGE = """usage: ilp_model.py selftest
       ilp_model.py r1 SEGMENT
       ilp_model.py pred SEGMENT OUT.hex
       ilp_model.py windows SEGMENT OUT.hex
       ilp_model.py deblocked SEGMENT OUT.txt"""


def r1_lines(path):
    count = r1_count(path)
    lines = [f"R1 differing samples: {count.differing} of {count.total}"]
    if count.skipped_pictures:
        lines.append(f"pictures not intra throughout, not compared: {count.skipped_pictures}")
    if count.outside_rule:
        lines.append(f"differences outside the rows the specification names: {count.outside_rule}")
    return lines


def main(arguments):
    if arguments == ["selftest"]:
        return 0 if selftest() else 1
    if len(arguments) == 2 and arguments[0] == "r1":
        print("\n".join(r1_lines(run_segment(arguments[1]))))
        return 0
    if len(arguments) == 3 and arguments[0] in ("pred", "windows", "deblocked"):
        path = run_segment(arguments[1])
        if arguments[0] == "pred":
            write_hex(arguments[2], stream_pred_beats(path), 256)
        elif arguments[0] == "windows":
            write_windows(path, arguments[2])
        else:
            write_deblocked(path, arguments[2])
        return 0
    print(USAGE, file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

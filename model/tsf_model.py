from dataclasses import dataclass, field, replace

# LINK FORMAT
MARKER = 0xA5
TYPE_TILE = 0x1
TYPE_CONFIG = 0x2
WORDS_PER_ROW = 6
LAYERS = 16
MAX_COLUMNS = 384
MAX_ROWS = 64
STRIP_COLUMNS = 96
STRIPS = 4
ERROR_LIMIT = 255

# REGISTERS
THRESHOLD = 0x00
GRID = 0x01
SLOPE_X = 0x02
SLOPE_Y = 0x03
GEOMETRY = 0x04

DEFAULT_SLOPES = (-7, -5, -3, -1, 1, 3, 5, 7)

MASK64 = (1 << 64) - 1


@dataclass(frozen=True)
class Config:
    threshold: int = 10
    nx: int = 8
    ny: int = 8
    slope_x: tuple = DEFAULT_SLOPES
    slope_y: tuple = DEFAULT_SLOPES
    columns: int = MAX_COLUMNS
    rows: int = MAX_ROWS

    def tile_words(self):
        return WORDS_PER_ROW * LAYERS * self.rows


# WORD ENCODING
def header(kind, length, tile=0, reserved=0):
    return ((MARKER << 56) | ((kind & 0xF) << 52) | ((tile & 0xFFFF) << 32)
            | (length & 0xFFFF) | (reserved & 0x000F_0000_FFFF_0000))


def register_word(address, value, reserved=0):
    return ((address & 0xFF) << 56) | ((reserved & 0xFFFF) << 40) | (value & ((1 << 40) - 1))


def threshold_value(threshold):
    return threshold & 0x1F


def grid_value(nx, ny):
    return (nx & 0xF) | ((ny & 0xF) << 8)


def slope_value(slopes):
    value = 0
    for index, slope in enumerate(slopes):
        value |= (slope & 0x1F) << (5 * index)
    return value


def geometry_value(columns, rows):
    return (columns & 0x1FF) | ((rows & 0x7F) << 16)


def signed5(field_bits):
    return field_bits - 32 if field_bits & 0x10 else field_bits


def apply_register(config, address, value):
    """Return the new configuration, or None when the word is a link error."""
    if address == THRESHOLD:
        threshold = value & 0x1F
        if not 1 <= threshold <= 16:
            return None
        return replace(config, threshold=threshold)
    if address == GRID:
        nx, ny = value & 0xF, (value >> 8) & 0xF
        if not (1 <= nx <= 8 and 1 <= ny <= 8):
            return None
        return replace(config, nx=nx, ny=ny)
    if address in (SLOPE_X, SLOPE_Y):
        slopes = tuple(signed5((value >> (5 * i)) & 0x1F) for i in range(8))
        if any(not -8 <= slope <= 8 for slope in slopes):
            return None
        if address == SLOPE_X:
            return replace(config, slope_x=slopes)
        return replace(config, slope_y=slopes)
    if address == GEOMETRY:
        columns, rows = value & 0x1FF, (value >> 16) & 0x7F
        if not (1 <= columns <= MAX_COLUMNS and 1 <= rows <= MAX_ROWS):
            return None
        return replace(config, columns=columns, rows=rows)
    return None


# VOTING
def round_half_away(numerator, denominator):
    magnitude = (2 * abs(numerator) + denominator) // (2 * denominator)
    return -magnitude if numerator < 0 else magnitude


def layer_shift(slope, layer):
    return round_half_away(slope * layer, 15)


def empty_image(rows=MAX_ROWS):
    return [[0] * rows for _ in range(LAYERS)]


def best_direct(image, config):
    """Best (height, ix, iy) per pixel, pixel by pixel as the rule reads."""
    rows, columns = config.rows, config.columns

    def pixel(layer, x, y):
        if x < 0 or y < 0 or x >= columns or y >= rows:
            return 0
        return (image[layer][y] >> x) & 1

    dx = [[layer_shift(config.slope_x[ix], l) for l in range(LAYERS)] for ix in range(config.nx)]
    dy = [[layer_shift(config.slope_y[iy], l) for l in range(LAYERS)] for iy in range(config.ny)]
    best = []
    for y in range(rows):
        row = []
        for x in range(columns):
            height, angle = 0, (0, 0)
            for iy in range(config.ny):
                for ix in range(config.nx):
                    h = sum(pixel(l, x + dx[ix][l], y + dy[iy][l]) for l in range(LAYERS))
                    if h > height:
                        height, angle = h, (ix, iy)
            row.append((height, angle[0], angle[1]))
        best.append(row)
    return best


def best_sliced(image, config):
    """The same result computed on 384-bit row vectors, five bit planes per count."""
    rows, columns = config.rows, config.columns
    column_mask = (1 << columns) - 1
    best = []
    for y in range(rows):
        best_planes = [0] * 5
        ix_planes = [0] * 3
        iy_planes = [0] * 3
        for iy in range(config.ny):
            source = []
            for l in range(LAYERS):
                y_read = y + layer_shift(config.slope_y[iy], l)
                source.append(image[l][y_read] & column_mask if 0 <= y_read < rows else 0)
            for ix in range(config.nx):
                count = [0] * 5
                for l in range(LAYERS):
                    dx = layer_shift(config.slope_x[ix], l)
                    carry = source[l] >> dx if dx >= 0 else (source[l] << -dx) & column_mask
                    for k in range(5):
                        if not carry:
                            break
                        count[k], carry = count[k] ^ carry, count[k] & carry

                greater, equal = 0, column_mask
                for k in range(4, -1, -1):
                    greater |= equal & count[k] & ~best_planes[k]
                    equal &= ~(count[k] ^ best_planes[k])
                if not greater:
                    continue
                keep = column_mask & ~greater
                for k in range(5):
                    best_planes[k] = (best_planes[k] & keep) | (count[k] & greater)
                for k in range(3):
                    ix_bit = greater if (ix >> k) & 1 else 0
                    iy_bit = greater if (iy >> k) & 1 else 0
                    ix_planes[k] = (ix_planes[k] & keep) | ix_bit
                    iy_planes[k] = (iy_planes[k] & keep) | iy_bit

        row = []
        for x in range(columns):
            height = sum(((best_planes[k] >> x) & 1) << k for k in range(5))
            ix = sum(((ix_planes[k] >> x) & 1) << k for k in range(3))
            iy = sum(((iy_planes[k] >> x) & 1) << k for k in range(3))
            row.append((height, ix, iy))
        best.append(row)
    return best


def candidate_record(tile, row, column, ix, iy, height):
    return ((0b01 << 62) | ((tile & 0xFFFF) << 46) | (row << 40) | (column << 31)
            | (ix << 28) | (iy << 25) | (height << 20) | ((column // STRIP_COLUMNS) << 18))


def end_record(tile, count, errors):
    return (0b10 << 62) | ((tile & 0xFFFF) << 46) | (count << 32) | (errors << 24)


def find_candidates(best, config):
    """(row, column, ix, iy, height) of every candidate, in strip, row and column order."""
    found = []
    for y, row in enumerate(best):
        for x, (height, ix, iy) in enumerate(row):
            left = row[x - 1][0] if x > 0 else 0
            right = row[x + 1][0] if x + 1 < config.columns else 0
            if height >= config.threshold and height > left and height >= right:
                found.append((y, x, ix, iy, height))
    found.sort(key=lambda c: (c[1] // STRIP_COLUMNS, c[0], c[1]))
    return found


# TILES AND THE LINK RECEIVER
@dataclass
class Tile:
    number: int
    config: Config
    errors: int
    image: list = field(default_factory=list)
    candidates: list = None

    def vote(self, direct=False):
        best = (best_direct if direct else best_sliced)(self.image, self.config)
        self.candidates = find_candidates(best, self.config)
        return self.candidates

    def records(self):
        if self.candidates is None:
            self.vote()
        out = [candidate_record(self.number, *c) for c in self.candidates]
        out.append(end_record(self.number, len(self.candidates), self.errors))
        return out


class LinkReceiver:
    """Packet parser, configuration registers and link error counter of the core side."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.config = Config()
        self.errors = 0
        self.state = "header"
        self.remaining = 0
        self.tile = None
        self.word_index = 0

    def count_error(self):
        self.errors = min(self.errors + 1, ERROR_LIMIT)

    def feed(self, word):
        """Parse one accepted word and say what it was."""
        if self.state == "drop":
            self.remaining -= 1
            if not self.remaining:
                self.state = "header"
            return "dropped"

        if self.state == "config":
            self.remaining -= 1
            if not self.remaining:
                self.state = "header"
            updated = apply_register(self.config, (word >> 56) & 0xFF, word & ((1 << 40) - 1))
            if updated is None:
                self.count_error()
                return "bad register"
            self.config = updated
            return "register"

        if self.state == "pixels":
            tile = self.tile
            rows = tile.config.rows
            layer = self.word_index // (WORDS_PER_ROW * rows)
            row = (self.word_index // WORDS_PER_ROW) % rows
            part = self.word_index % WORDS_PER_ROW
            tile.image[layer][row] |= (word & MASK64) << (64 * part)
            self.word_index += 1
            if self.word_index == tile.config.tile_words():
                column_mask = (1 << tile.config.columns) - 1
                tile.image = [[bits & column_mask for bits in layer_rows] for layer_rows in tile.image]
                self.state = "header"
                return "last pixel"
            return "pixel"

        marker, kind = (word >> 56) & 0xFF, (word >> 52) & 0xF
        length, number = word & 0xFFFF, (word >> 32) & 0xFFFF
        if marker != MARKER or kind not in (TYPE_TILE, TYPE_CONFIG):
            self.count_error()
            return "bad header"
        if kind == TYPE_CONFIG:
            if length:
                self.state, self.remaining = "config", length
            return "config header"
        if length != self.config.tile_words():
            self.count_error()
            if length:
                self.state, self.remaining = "drop", length
            return "bad tile header"
        self.tile = Tile(number, self.config, self.errors, empty_image(self.config.rows))
        self.errors = 0
        self.state, self.word_index = "pixels", 0
        return "tile header"

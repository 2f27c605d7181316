"""Bit-exact transaction-level reference model of the CZC (TAPS = 9)."""

ZONE_MAP = 0
KERNEL_STORE = 1
LUMINANCE_MAP = 2

TABLE_WORDS = (256, 64, 256)
WORD_MASK = (1 << 256) - 1

MIN_WIDTH, MAX_WIDTH = 128, 1024
MIN_HEIGHT, MAX_HEIGHT = 2, 4095

GRID_COLUMNS = 17
GRID_ROWS = 40
SLOT_WORDS = 80
TILES_X = 64
TILES_Y = 256


# Fields

def color_components(data):
    return ((data >> 20) & 1023, (data >> 10) & 1023, data & 1023)


def pack_pixel(red, green, blue):
    return (red << 20) | (green << 10) | blue


def kernel_coefficient(word, color, tap):
    value = (word >> ((9 * color + tap) * 9)) & 0x1FF
    return value - 512 if value & 0x100 else value


def zone_of(zone_map, tx, ty):
    return (zone_map[ty] >> (4 * tx)) & 15


def grid_gain(lm_words, slot, j, k, color):
    address = SLOT_WORDS * slot + 2 * k + (1 if j >= 10 else 0)
    j0 = 10 if j >= 10 else 0
    shift = (j - j0) * 24 + 8 * (2 - color)
    return (lm_words[address] >> shift) & 255


def _words(tables_or_model, table):
    if isinstance(tables_or_model, Czc):
        return tables_or_model.tables[table]
    return tables_or_model


# Arithmetic

def blend(c_own, c_other, w):
    return (c_own * (64 - w) + c_other * w + 32) >> 6


def window_sum(pixels, coefficients):
    return sum(p * c for p, c in zip(pixels, coefficients, strict=True))


def apply_gain(S, g):
    value = (S * g + 8192) >> 14
    if value < 0:
        return 0
    if value > 1023:
        return 1023
    return value


# Angle weight

def slot_pair(select):
    return ((0, 1), (1, 2), (2, 0), (0, 0))[select]


def angle_weight(angle, anchor0, anchor1):
    num = angle - anchor0
    den = anchor1 - anchor0
    if den == 0:
        return 0
    if den < 0:
        num, den = -num, -den
    if num <= 0:
        return 0
    if num >= den:
        return 256
    return (256 * num) // den


def angle_out_of_range(angle, anchor0, anchor1):
    return anchor0 != anchor1 and not min(anchor0, anchor1) <= angle <= max(anchor0, anchor1)


# Gains

def gain_row(lm_words_or_model, s0, s1, a, row):
    lm_words = _words(lm_words_or_model, LUMINANCE_MAP)
    k = row >> 6
    f = row & 63
    if k >= GRID_ROWS - 1:
        k, f = GRID_ROWS - 1, 0
    k1 = min(k + 1, GRID_ROWS - 1)

    gains = []
    for j in range(GRID_COLUMNS):
        column = []
        for color in range(3):
            t0 = grid_gain(lm_words, s0, j, k, color) * (64 - f) + grid_gain(lm_words, s0, j, k1, color) * f
            t1 = grid_gain(lm_words, s1, j, k, color) * (64 - f) + grid_gain(lm_words, s1, j, k1, color) * f
            column.append((t0 * (256 - a) + t1 * a + 8192) >> 14)
        gains.append(tuple(column))
    return gains


def pixel_gain(row_gains, x, color):
    j = x >> 6
    f = x & 63
    return (row_gains[j][color] * (64 - f) + row_gains[j + 1][color] * f + 32) >> 6


# Zones and seams

def zone_select(zone_map, x, y):
    zone_map = _words(zone_map, ZONE_MAP)
    tx, u = x >> 4, x & 15
    ty, v = y >> 4, y & 15
    own = zone_of(zone_map, tx, ty)

    # horizontal seam first
    candidate = None
    if u < 4 and tx > 0:
        candidate, d = zone_of(zone_map, tx - 1, ty), u
    elif u >= 12 and tx < TILES_X - 1:
        candidate, d = zone_of(zone_map, tx + 1, ty), 15 - u
    if candidate is not None and candidate != own:
        return own, candidate, 28 - 8 * d

    # then vertical
    candidate = None
    if v < 4 and ty > 0:
        candidate, d = zone_of(zone_map, tx, ty - 1), v
    elif v >= 12 and ty < TILES_Y - 1:
        candidate, d = zone_of(zone_map, tx, ty + 1), 15 - v
    if candidate is not None and candidate != own:
        return own, candidate, 28 - 8 * d

    return own, own, 0


# One frame's filter

class _Frame:
    def __init__(self, width, height, bank, angle, select, anchors, tables):
        self.width = width
        self.height = height
        self.bank = bank
        self.tables = tables
        self.s0, self.s1 = slot_pair(select)
        self.a = angle_weight(angle, anchors[self.s0], anchors[self.s1])
        self.rows = {}
        self.gains = {}
        self.kernels = {}

    def add_pixel(self, x, y, data):
        # Rows are kept per color, and only the ones a later window still needs.
        if x == 0:
            self.rows[y] = ([], [], [])
            self.rows.pop(y - 3, None)
            self.gains.pop(y - 3, None)
        red, green, blue = self.rows[y]
        red.append((data >> 20) & 1023)
        green.append((data >> 10) & 1023)
        blue.append(data & 1023)

    def add_row(self, y, pixels):
        self.rows[y] = tuple(list(component) for component in zip(*map(color_components, pixels)))

    def _pixel_gains(self, r):
        gains = self.gains.get(r)
        if gains is None:
            row_gains = gain_row(self.tables[LUMINANCE_MAP], self.s0, self.s1, self.a, r)
            gains = tuple([pixel_gain(row_gains, x, color) for x in range(self.width)] for color in range(3))
            self.gains[r] = gains
        return gains

    def _coefficients(self, own, other, w):
        kernel_store = self.tables[KERNEL_STORE]
        own_word = kernel_store[16 * self.bank + own]
        other_word = kernel_store[16 * self.bank + other]
        key = (own_word, other_word, w)
        coefficients = self.kernels.get(key)
        if coefficients is None:
            coefficients = tuple(
                tuple(blend(kernel_coefficient(own_word, color, t), kernel_coefficient(other_word, color, t), w)
                      for t in range(9))
                for color in range(3))
            self.kernels[key] = coefficients
        return coefficients

    def output(self, k, r):
        x = k + 1
        last = self.height - 1
        top = self.rows[r - 1 if r > 0 else 0]
        middle = self.rows[r]
        bottom = self.rows[r + 1 if r < last else last]
        coefficients = self._coefficients(*zone_select(self.tables[ZONE_MAP], x, r))
        gains = self._pixel_gains(r)

        data = 0
        for color in range(3):
            t = top[color]
            m = middle[color]
            b = bottom[color]
            c = coefficients[color]
            S = (t[x - 1] * c[0] + t[x] * c[1] + t[x + 1] * c[2]
                 + m[x - 1] * c[3] + m[x] * c[4] + m[x + 1] * c[5]
                 + b[x - 1] * c[6] + b[x] * c[7] + b[x + 1] * c[8])
            data = (data << 10) | apply_gain(S, gains[color][x])
        return data, int(k == 0), int(k == 0 and r == 0)


def filter_frame(rows, width, height, bank, angle, select, anchors, tables):
    """Output rows (W-2 pixel words each) of one whole frame of input pixel words.

    tables is a Czc or a sequence of the zone map, kernel store and luminance
    map word lists. Any width from 3 up is accepted here, so small frames can be
    worked by hand.
    """
    if isinstance(tables, Czc):
        tables = tables.tables
    if not 3 <= width <= MAX_WIDTH or not MIN_HEIGHT <= height <= MAX_HEIGHT:
        raise ValueError("frame size out of range")
    if len(rows) != height or any(len(row) != width for row in rows):
        raise ValueError("rows do not match the frame size")

    frame = _Frame(width, height, bank, angle, select, anchors, tables)
    for y, row in enumerate(rows):
        frame.add_row(y, row)
    return [[frame.output(k, r)[0] for k in range(width - 2)] for r in range(height)]


# Whole block

class Czc:
    def __init__(self):
        self.tables = [[0] * words for words in TABLE_WORDS]
        self.core_reset()

    # Tables

    def _check_table(self, table, addr):
        return table in (ZONE_MAP, KERNEL_STORE, LUMINANCE_MAP) and 0 <= addr < TABLE_WORDS[table]

    def write_table(self, table, addr, word):
        if not self._check_table(table, addr):
            return False
        if not 0 <= word <= WORD_MASK:
            raise ValueError("table word is not a 256-bit value")
        self.tables[table][addr] = word
        return True

    def read_table(self, table, addr):
        if not self._check_table(table, addr):
            return None
        return self.tables[table][addr]

    # Configuration and chain

    def commit(self, width, height, bank, anchors):
        if not MIN_WIDTH <= width <= MAX_WIDTH or not MIN_HEIGHT <= height <= MAX_HEIGHT:
            return False
        if not 0 <= bank <= 3 or len(anchors) != 3 or not all(0 <= angle < 4096 for angle in anchors):
            raise ValueError("bank or anchor outside its register field")
        self.width = width
        self.height = height
        self.bank = bank
        self.anchors = tuple(anchors)
        return True

    def chain_sync(self, angle, select):
        if not 0 <= angle < 4096 or not 0 <= select <= 3:
            raise ValueError("angle or select outside its chain field")
        self.captured = (angle, select, self.anchors)

    def core_reset(self):
        self.width = MAX_WIDTH
        self.height = 2400
        self.bank = 0
        self.anchors = (0, 0, 0)
        self.captured = (0, 0, (0, 0, 0))
        self.early_sof = 0
        self.long_frame = 0
        self.framing = 0
        self.angle_range = 0
        self.frame = None
        self.x = 0
        self.y = 0

    # Status

    def status(self):
        return {"early_sof": self.early_sof, "long_frame": self.long_frame, "framing": self.framing,
                "angle_range": self.angle_range}

    def clear_status(self):
        self.early_sof = 0
        self.long_frame = 0
        self.framing = 0
        self.angle_range = 0

    # Pixel stream

    def pixel(self, data, sof, sor):
        if sof:
            if self.frame is not None:
                self.early_sof = 1
            angle, select, anchors = self.captured
            s0, s1 = slot_pair(select)
            if angle_out_of_range(angle, anchors[s0], anchors[s1]):
                self.angle_range = 1
            self.frame = _Frame(self.width, self.height, self.bank, angle, select, anchors, self.tables)
            self.x = 0
            self.y = 0
        elif self.frame is None:
            self.long_frame = 1
            return []

        frame = self.frame
        x, y = self.x, self.y
        if bool(sor) != (x == 0):
            self.framing = 1
        frame.add_pixel(x, y, data)

        outputs = []
        if y >= 1 and x >= 2:
            outputs.append(frame.output(x - 2, y - 1))

        # step counters, drain after the last pixel
        if x < frame.width - 1:
            self.x = x + 1
        elif y < frame.height - 1:
            self.x = 0
            self.y = y + 1
        else:
            outputs.extend(frame.output(k, frame.height - 1) for k in range(frame.width - 2))
            self.frame = None
        return outputs

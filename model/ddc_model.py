# ===========================================================================
# ddc_model.py : bit-exact reference model of Lagoon-DDC
# ===========================================================================

from bisect import bisect_left, bisect_right
from collections import deque
from dataclasses import dataclass, field

# ---------------------------------------------------------------------------
# Sizes and formats
# ---------------------------------------------------------------------------
TAPS          = 9
COLUMNS       = 512
BLOCK_COLUMNS = 64
BLOCKS        = COLUMNS // BLOCK_COLUMNS
TILES         = 8
COEF_BITS     = 16
BANK_WORDS    = TILES * BLOCKS
UPDATE_DELAY  = 7

# Settings written through AHB from a stim index are assumed active by this
# many cycles later. Swaths that start inside the window are refused.
SETTING_DELAY = 100

# (row, column) offset of each tap from the centre
TAP_OFFSETS = (
    (0, 0), (0, -1), (0, 1), (-1, 0), (1, 0),
    (-1, -1), (-1, 1), (1, -1), (1, 1),
)


# ===========================================================================
# Arithmetic
# ===========================================================================
def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def residual(kernel, pixels, measured):
    total = sum(kernel[i] * pixels[i] for i in range(TAPS))
    accumulator = measured * (1 << 14) - total + (1 << 13)
    return saturate(accumulator >> 14, 12)


def quantized_error(r):
    return min((r + 32) >> 6, 31)


def kernel_deltas(e, pixels, step):
    return [(e * pixel) >> step for pixel in pixels]


def sobel_gradient(window):
    def w(row, column):
        return window[row + 1][column + 1]

    gx = (w(-1, 1) + 2 * w(0, 1) + w(1, 1)) - (w(-1, -1) + 2 * w(0, -1) + w(1, -1))
    gy = (w(1, -1) + 2 * w(1, 0) + w(1, 1)) - (w(-1, -1) + 2 * w(-1, 0) + w(-1, 1))
    return abs(gx) + abs(gy)


def tap_pixels(window):
    return [window[row + 1][column + 1] for row, column in TAP_OFFSETS[:TAPS]]


def build_window(above, centre, below, column):
    # A row given as None is replaced by the centre row, a column outside the
    # strip by the centre column.
    rows = [above if above is not None else centre, centre, below if below is not None else centre]
    columns = [column - 1 if column > 0 else column, column, column + 1 if column < COLUMNS - 1 else column]
    return [[row[x] for x in columns] for row in rows]


# ===========================================================================
# Records and bank words
# ===========================================================================
def pack_record(tile, column, line, swath, r, noise):
    return (
        (tile & 0x7) << 61
        | (column & 0x1FF) << 52
        | (line & 0xFFFF) << 36
        | (swath & 0xFF) << 28
        | (r & 0xFFF) << 16
        | min(noise, 0xFFFF)
    )


def unpack_record(record):
    r = (record >> 16) & 0xFFF
    return {
        "tile":   record >> 61,
        "column": (record >> 52) & 0x1FF,
        "line":   (record >> 36) & 0xFFFF,
        "swath":  (record >> 28) & 0xFF,
        "r":      r - 0x1000 if r & 0x800 else r,
        "noise":  record & 0xFFFF,
    }


def pack_kernel(kernel):
    word = 0
    for i, coefficient in enumerate(kernel[:TAPS]):
        word |= (coefficient & 0xFFFF) << (COEF_BITS * i)
    return word


def unpack_kernel(word):
    kernel = []
    for i in range(TAPS):
        coefficient = (word >> (COEF_BITS * i)) & 0xFFFF
        kernel.append(coefficient - 0x10000 if coefficient & 0x8000 else coefficient)
    return kernel


# ===========================================================================
# Settings
# ===========================================================================
@dataclass(frozen=True)
class Settings:
    step:      int
    adapt:     bool
    grad_gain: int
    thresh:    int

    @classmethod
    def from_registers(cls, adapt_register, noise_register):
        return cls(
            step=adapt_register & 0xF,
            adapt=bool(adapt_register >> 4 & 1),
            grad_gain=noise_register & 0xFF,
            thresh=noise_register >> 8 & 0xFF,
        )


# ===========================================================================
# Tile: filter, LMS, detector
# ===========================================================================
@dataclass
class Evaluation:
    tile:    int
    cycle:   int
    trigger: int
    swath:   int
    line:    int
    column:  int
    window:  list
    r:       int
    e:       int
    noise:   int
    defect:  bool
    flush:   bool


class Tile:
    def __init__(self, number, kernels, delay=UPDATE_DELAY):
        self.number = number
        self.kernels = [list(kernel) for kernel in kernels]
        self.delay = delay
        self.pending = deque()
        self.mean_last = 0
        self.mean_before_last = 0

    def land(self, cycle):
        while self.pending and self.pending[0][0] <= cycle:
            _, block, deltas = self.pending.popleft()
            kernel = self.kernels[block]
            for i, delta in enumerate(deltas):
                kernel[i] = saturate(kernel[i] + delta, COEF_BITS)

    def drain(self):
        self.land(float("inf"))

    def evaluate(self, cycle, window, measured, column, settings):
        self.land(cycle)
        block = column // BLOCK_COLUMNS
        pixels = tap_pixels(window)

        # filter and residual
        r = residual(self.kernels[block], pixels, measured)
        e = quantized_error(r)

        # delayed LMS
        if settings.adapt:
            self.pending.append((cycle + self.delay, block, kernel_deltas(e, pixels, settings.step)))

        # detector
        gradient = sobel_gradient(window)
        noise = self.mean_before_last + (settings.grad_gain * gradient >> 2)
        defect = 256 * abs(r) > settings.thresh * noise

        # running mean
        mean = self.mean_last + abs(r) - (self.mean_last >> 4)
        assert 0 <= mean < 1 << 16
        self.mean_before_last = self.mean_last
        self.mean_last = mean
        return r, e, noise, defect


# ===========================================================================
# Stream, framing and evaluation order
# ===========================================================================
@dataclass
class StimCycle:
    valid:       bool
    line_start:  bool
    swath_start: bool
    meas:        tuple
    ref:         tuple


@dataclass
class Swath:
    mark_index: int
    ref:        list = field(default_factory=list)
    meas:       list = field(default_factory=list)
    settings:   Settings = None
    number:     int = None


@dataclass
class Record:
    tile:    int
    trigger: int
    value:   int
    flush:   bool
    lone:    bool = False


class LagoonDdc:
    def __init__(self, bank, adapt_register, noise_register, change=None,
                 delay=UPDATE_DELAY, keep_log=False):
        # start: settings copied, means cleared, kernels loaded from the bank
        # change: (stim index, ADAPT, NOISE) written during the stream, or None
        self.tiles = [
            Tile(k, [unpack_kernel(bank[TILES * k + b]) for b in range(BLOCKS)], delay)
            for k in range(TILES)
        ]
        self.initial_settings = Settings.from_registers(adapt_register, noise_register)
        self.change = change
        self.keep_log = keep_log
        self.log = []
        self.records = []
        self.pix_drop = 0
        self.frame_err = 0
        self.flushed = False
        self.swath_count = 0
        self.synced = False
        self.column = 0
        self.current = None
        self.previous = None
        self.last_column_due = None
        self.last_column_index = None
        self.contested = []

    # -----------------------------------------------------------------------
    # Settings of a swath at its first evaluation
    # -----------------------------------------------------------------------
    def _settings_for(self, swath, cycle):
        if self.change is None:
            return self.initial_settings
        index, adapt_register, noise_register = self.change
        late = cycle >= index + SETTING_DELAY
        if index <= cycle < index + SETTING_DELAY:
            raise ValueError(f"first evaluation at {cycle} within the setting window at {index}")
        if late != (swath.mark_index >= index + SETTING_DELAY):
            raise ValueError(f"swath marked at {swath.mark_index} straddles the setting change at {index}")
        return Settings.from_registers(adapt_register, noise_register) if late else self.initial_settings

    # -----------------------------------------------------------------------
    # One evaluation in every tile
    # -----------------------------------------------------------------------
    def _evaluate(self, swath, line, column, replicate_bottom, cycle, trigger, flush=False):
        if swath.number is None:
            swath.settings = self._settings_for(swath, cycle)
            swath.number = self.swath_count
            self.swath_count += 1

        for tile in self.tiles:
            k = tile.number
            above = swath.ref[line - 1][k] if line > 0 else None
            below = None if replicate_bottom else swath.ref[line + 1][k]
            window = build_window(above, swath.ref[line][k], below, column)
            measured = swath.meas[line][k][column]
            r, e, noise, defect = tile.evaluate(cycle, window, measured, column, swath.settings)

            if defect:
                value = pack_record(k, column, line, swath.number, r, noise)
                self.records.append(Record(k, trigger, value, flush))
            if self.keep_log:
                self.log.append(Evaluation(k, cycle, trigger, swath.number, line, column,
                                           window, r, e, noise, defect, flush))

    # -----------------------------------------------------------------------
    # Centre line that the incoming line y evaluates
    # -----------------------------------------------------------------------
    def _centre_of(self, y):
        if y > 0:
            return self.current, y - 1, False
        if self.previous is not None:
            return self.previous, len(self.previous.ref) - 1, True
        return None, None, None

    def _framing_error(self, index):
        # The column-511 centre is issued in the cycle of this pixel, as the
        # evaluation order requires, although the framing rules abandon the
        # line. Cases should avoid the conflict, so it is recorded.
        if self.last_column_index == index:
            self.contested.append(index)
        self.frame_err += 1
        self.synced = False
        self.current = None
        self.previous = None

    def _start_swath(self, index, keep_previous):
        self.previous = self.current if keep_previous else None
        self.current = Swath(mark_index=index)
        self.synced = True
        self.column = 0

    def step(self, index, cycle):
        # column-511 centre of the previous line, whatever arrives now
        if self.last_column_due is not None and self.last_column_due[0] == index:
            _, swath, line, replicate_bottom, trigger = self.last_column_due
            self._evaluate(swath, line, COLUMNS - 1, replicate_bottom, index, trigger)
            self.last_column_due = None
            self.last_column_index = index

        if not cycle.valid:
            return

        line_start = cycle.line_start
        swath_start = cycle.swath_start

        # acceptance and framing
        if not self.synced:
            if not (line_start and swath_start):
                self.pix_drop += 1
                return
            self._start_swath(index, keep_previous=False)
        elif line_start and self.column != 0:
            self._framing_error(index)
            if not swath_start:
                self.pix_drop += 1
                return
            self._start_swath(index, keep_previous=False)
        elif (not line_start and self.column == 0) or (swath_start and not line_start):
            self._framing_error(index)
            self.pix_drop += 1
            return
        elif swath_start:
            self._start_swath(index, keep_previous=True)

        # store the pixel
        x = self.column
        swath = self.current
        if x == 0:
            swath.ref.append([[0] * COLUMNS for _ in range(TILES)])
            swath.meas.append([[0] * COLUMNS for _ in range(TILES)])
        y = len(swath.ref) - 1
        for k in range(TILES):
            swath.ref[y][k][x] = cycle.ref[k]
            swath.meas[y][k][x] = cycle.meas[k]

        # evaluation triggered by this pixel
        centre_swath, centre_line, replicate_bottom = self._centre_of(y)
        if centre_swath is not None:
            if x > 0:
                self._evaluate(centre_swath, centre_line, x - 1, replicate_bottom, index, index)
            if x == COLUMNS - 1:
                self.last_column_due = (index + 1, centre_swath, centre_line, replicate_bottom, index)

        self.column = (x + 1) % COLUMNS

    # -----------------------------------------------------------------------
    # Stop: flush of the last stored line and write-back
    # -----------------------------------------------------------------------
    def stop(self, length):
        if self.last_column_due is not None:
            _, swath, line, replicate_bottom, trigger = self.last_column_due
            self._evaluate(swath, line, COLUMNS - 1, replicate_bottom, length, trigger)
            self.last_column_due = None

        for tile in self.tiles:
            tile.drain()

        # The flush needs only that every update of the stream has landed, so
        # its first cycle is arbitrary.
        self.flushed = self.synced and self.column == 0 and len(self.current.ref) > 0
        if self.flushed:
            start = length + 16
            line = len(self.current.ref) - 1
            for x in range(COLUMNS):
                self._evaluate(self.current, line, x, True, start + x, length, flush=True)

        for tile in self.tiles:
            tile.drain()

    def run(self, stim):
        for index, cycle in enumerate(stim):
            self.step(index, cycle)
        self.stop(len(stim))
        mark_lone(self.records)
        return self

    # -----------------------------------------------------------------------
    # Results
    # -----------------------------------------------------------------------
    def bank(self):
        return [pack_kernel(self.tiles[w // BLOCKS].kernels[w % BLOCKS]) for w in range(BANK_WORDS)]

    def records_of(self, tile):
        return [record for record in self.records if record.tile == tile]

    def sorted_records(self):
        return sorted(self.records, key=lambda record: (record.trigger, record.tile))


def mark_lone(records, distance=20):
    # Any other record within the distance, from any tile, can delay this one
    # in the merge tree.
    triggers = sorted(record.trigger for record in records)
    for record in records:
        low = bisect_left(triggers, record.trigger - distance)
        high = bisect_right(triggers, record.trigger + distance)
        record.lone = not record.flush and high - low == 1

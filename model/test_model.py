# ===========================================================================
# test_model.py : hand-computed checks of the reference model
# ===========================================================================

import ddc_model as model
from ddc_model import COLUMNS, TAPS, TILES, LagoonDdc, Settings, StimCycle, Tile

ZERO_KERNEL = [0] * TAPS
QUIET = Settings(step=0, adapt=False, grad_gain=0, thresh=0)


def flat_window(value):
    return [[value] * 3 for _ in range(3)]


def idle_tile(kernel=ZERO_KERNEL):
    return Tile(0, [kernel] * model.BLOCKS)


# ---------------------------------------------------------------------------
# Filter and residual
# ---------------------------------------------------------------------------
def test_residual_rounding_and_saturation():
    half = [8192] + [0] * (TAPS - 1)
    assert model.residual(half, [3] * TAPS, 0) == -1        # -1.5 rounds up
    assert model.residual(half, [1] * TAPS, 0) == 0         # -0.5 rounds up
    assert model.residual(half, [1] * TAPS, 1) == 1         # +0.5 rounds up

    unity = [16384] + [0] * (TAPS - 1)
    assert model.residual(unity, [700] * TAPS, 705) == 5

    # 1023 + 2 x 1023 = 3069 saturates high
    assert model.residual([-32768] + [0] * (TAPS - 1), [1023] * TAPS, 1023) == 2047
    # nine taps of 1.99994 x 1023 saturate low
    assert model.residual([32767] * TAPS, [1023] * TAPS, 0) == -2048


def test_quantized_error():
    expected = {2047: 31, 1023: 16, 96: 2, 95: 1, 32: 1, 31: 0, 0: 0,
                -32: 0, -33: -1, -96: -1, -97: -2, -2048: -32}
    for r, e in expected.items():
        assert model.quantized_error(r) == e, r


# ---------------------------------------------------------------------------
# LMS update
# ---------------------------------------------------------------------------
def test_update_floor_and_saturation():
    assert model.kernel_deltas(-1, [1, 16, 17], 4) == [-1, -1, -2]
    assert model.kernel_deltas(31, [1023], 0) == [31713]
    settings = Settings(step=0, adapt=True, grad_gain=0, thresh=0)

    # r = 1021, e = 16, so the centre tap passes 32767
    tile = idle_tile([32760] + [0] * (TAPS - 1))
    tile.evaluate(0, flat_window(1), 1023, 0, settings)
    tile.drain()
    assert tile.kernels[0][:3] == [32767, 16, 16]

    # r = -2044, e = -32, so tap 1 passes -32768
    tile = idle_tile([32767, -32760] + [0] * (TAPS - 2))
    tile.evaluate(0, [[0, 0, 0], [1, 1023, 0], [0, 0, 0]], 0, 0, settings)
    tile.drain()
    assert tile.kernels[0][:3] == [31, -32768, 0]


def test_saturated_coefficients_keep_adapting():
    settings = Settings(step=0, adapt=True, grad_gain=0, thresh=0)

    # The centre tap is clamped to 32767 from 32776, and the next update of
    # e = -32, d = -32736 starts from the clamped value
    tile = idle_tile([32760] + [0] * (TAPS - 1))
    tile.evaluate(0, flat_window(1), 1023, 0, settings)
    assert tile.evaluate(7, flat_window(1023), 0, 0, settings)[:2] == (-2048, -32)
    tile.drain()
    assert tile.kernels[0][:2] == [31, -32720]

    # From -32768, r = 100 and e = 2 move tap 1 up by exactly 2
    tile = idle_tile([31, -32768] + [0] * (TAPS - 2))
    assert tile.evaluate(0, [[0, 0, 0], [1, 1023, 0], [0, 0, 0]], 100, 0, settings)[:2] == (100, 2)
    tile.drain()
    assert tile.kernels[0][:3] == [2077, -32766, 0]


def test_update_delay_seven_cycles():
    # The first evaluation gives r = 1023, e = 16 and d = 16368, so every
    # tap becomes 16368 >> 4 = 1023 and the residual drops to 448.
    settings = Settings(step=4, adapt=True, grad_gain=0, thresh=0)
    window = flat_window(1023)

    tile = idle_tile()
    assert tile.evaluate(0, window, 1023, 10, settings)[0] == 1023
    assert tile.evaluate(6, window, 1023, 11, settings)[0] == 1023
    assert tile.evaluate(7, window, 1023, 12, settings)[0] == 448
    assert tile.kernels[0] == [1023] * TAPS

    # the delay counts cycles, and another block never sees the update
    tile = idle_tile()
    tile.evaluate(0, window, 1023, 10, settings)
    assert tile.evaluate(7, window, 1023, 64, settings)[0] == 1023
    assert tile.evaluate(8, window, 1023, 13, settings)[0] == 448


# ---------------------------------------------------------------------------
# Windows at strip and swath edges
# ---------------------------------------------------------------------------
def edge_stream():
    # Swath 0 has two lines and swath 1 one. Lane k of swath 0 carries
    # (x + 37k) mod 512 on line 0 and 1023 minus that on line 1, swath 1
    # carries 1000.
    stim = []
    for swath, lines in ((0, 2), (1, 1)):
        for y in range(lines):
            for x in range(COLUMNS):
                if swath == 1:
                    ref = (1000,) * TILES
                else:
                    base = [(x + 37 * k) % 512 for k in range(TILES)]
                    ref = tuple(base if y == 0 else [1023 - value for value in base])
                stim.append(StimCycle(True, x == 0, x == 0 and y == 0, (0,) * TILES, ref))
    return LagoonDdc([0] * model.BANK_WORDS, 0, 0, keep_log=True).run(stim)


def test_edge_replication():
    result = edge_stream()
    log = {(e.tile, e.swath, e.line, e.column, e.flush): e for e in result.log}

    # first line of the swath, strip column 0
    first = log[(2, 0, 0, 0, False)]
    assert first.window == [[74, 74, 75], [74, 74, 75], [949, 949, 948]]
    assert (first.trigger, first.cycle) == (513, 513)

    # column 511 of the same line
    last = log[(2, 0, 0, 511, False)]
    assert last.window == [[72, 73, 73], [72, 73, 73], [951, 950, 950]]
    assert (last.trigger, last.cycle) == (1023, 1024)

    # last line of swath 0, evaluated by the first line of swath 1
    bottom = log[(2, 0, 1, 511, False)]
    assert bottom.window == [[72, 73, 73], [951, 950, 950], [951, 950, 950]]
    assert (bottom.trigger, bottom.cycle) == (1535, 1536)
    assert log[(0, 0, 1, 0, False)].window == [[0, 0, 1], [1023, 1023, 1022], [1023, 1023, 1022]]

    # the one line of swath 1, flushed at stop
    assert result.flushed
    assert log[(5, 1, 0, 0, True)].window == flat_window(1000)
    assert len(result.log) == TILES * COLUMNS * 3


# ---------------------------------------------------------------------------
# Detector
# ---------------------------------------------------------------------------
def test_sobel_on_ramp():
    horizontal = [[45, 50, 55]] * 3
    assert model.sobel_gradient(horizontal) == 40

    both = [[50 + 5 * column + 3 * row for column in (-1, 0, 1)] for row in (-1, 0, 1)]
    assert model.sobel_gradient(both) == 64

    falling = [[55, 50, 45]] * 3
    assert model.sobel_gradient(falling) == 40

    ramp = [2 * x for x in range(COLUMNS)]
    assert model.sobel_gradient(model.build_window(None, ramp, None, 0)) == 8
    assert model.sobel_gradient(model.build_window(None, ramp, None, 511)) == 8
    assert model.sobel_gradient(model.build_window(ramp, ramp, ramp, 200)) == 16


def test_mean_two_evaluations_back():
    # With a zero kernel and a flat window, r = m and g = 0.
    # M_0 = 100, M_1 = 100 + 200 - 6 = 294, M_2 = 294 + 300 - 18 = 576
    tile = idle_tile()
    noises = []
    for n, measured in enumerate((100, 200, 300, 400, 500)):
        noises.append(tile.evaluate(n, flat_window(100), measured, 0, QUIET)[2])
    assert noises == [0, 0, 100, 294, 576]
    assert tile.mean_last == 940 + 500 - 58


def test_threshold_is_strict():
    # g = 40 and GRAD_GAIN 24 give noise16 = 240, so THRESH 16 needs |r| > 15
    ramp = [[45, 50, 55]] * 3
    settings = Settings(step=0, adapt=False, grad_gain=24, thresh=16)
    assert idle_tile().evaluate(0, ramp, 15, 0, settings)[2:] == (240, False)
    assert idle_tile().evaluate(0, ramp, 16, 0, settings)[2:] == (240, True)


def test_threshold_tie_with_a_full_product():
    # THRESH 3.0 and GRAD_GAIN 85 give T * G = 4080. With g = 64 the noise is
    # floor(85 x 64 / 4) = 1360, and T x 1360 = 65280 = 256 x 255 is a tie.
    both = [[50 + 5 * column + 3 * row for column in (-1, 0, 1)] for row in (-1, 0, 1)]
    settings = Settings(step=0, adapt=False, grad_gain=85, thresh=48)
    assert idle_tile().evaluate(0, both, 255, 0, settings)[2:] == (1360, False)
    assert idle_tile().evaluate(0, both, 256, 0, settings)[2:] == (1360, True)


def test_record_layout():
    record = model.pack_record(5, 511, 0x1234, 0x1AB, -3, 70000)
    assert record == 0xBFF1_234A_BFFD_FFFF
    assert model.unpack_record(record) == {
        "tile": 5, "column": 511, "line": 0x1234, "swath": 0xAB, "r": -3, "noise": 0xFFFF,
    }
    assert model.pack_record(0, 0, 0x10000, 256, -2048, 7) == 0x0000_0000_0800_0007


# ---------------------------------------------------------------------------
# Framing
# ---------------------------------------------------------------------------
def test_framing_counts():
    def pixel(line_start=False, swath_start=False):
        return StimCycle(True, line_start, swath_start, (0,) * TILES, (0,) * TILES)

    # three pixels before the swath mark, a full line, a line mark at
    # column 300, ten more pixels, then a new swath at column 0
    stim = [pixel(line_start=True), pixel(), pixel()]
    stim += [pixel(x == 0, x == 0) for x in range(COLUMNS)]
    stim += [pixel(x == 0) for x in range(300)]
    stim += [pixel(line_start=True)] + [pixel() for _ in range(10)]
    stim += [pixel(x == 0, x == 0) for x in range(COLUMNS)]
    result = LagoonDdc([0] * model.BANK_WORDS, 0, 0, keep_log=True).run(stim)

    assert (result.pix_drop, result.frame_err) == (3 + 1 + 10, 1)
    evaluated = sorted({(e.swath, e.line, e.column) for e in result.log})
    assert evaluated[0] == (0, 0, 0) and evaluated[298] == (0, 0, 298)
    assert evaluated[299] == (1, 0, 0)
    assert result.flushed and len(evaluated) == 299 + COLUMNS

# Hand-worked cases for the reference model

import random
import time

import pytest

from czc import (Czc, angle_out_of_range, angle_weight, apply_gain, blend, filter_frame, gain_row, pixel_gain,
                 slot_pair, window_sum, zone_select)


# Table encoders, written from the storage layouts

def kernel_word(red, green, blue):
    word = 0
    for color, taps in enumerate((red, green, blue)):
        for t, coefficient in enumerate(taps):
            word |= (coefficient & 0x1FF) << ((9 * color + t) * 9)
    return word


def luminance_words(gain):
    words = [0] * 256
    for slot in range(3):
        for k in range(40):
            for j in range(17):
                first = 10 if j >= 10 else 0
                value = (gain(slot, j, k, 0) << 16) | (gain(slot, j, k, 1) << 8) | gain(slot, j, k, 2)
                words[80 * slot + 2 * k + (j >= 10)] |= value << ((j - first) * 24)
    return words


def zone_words(zones, default=0):
    words = []
    for ty in range(256):
        word = 0
        for tx in range(64):
            word |= zones.get((tx, ty), default) << (4 * tx)
        words.append(word)
    return words


def pack(red, green, blue):
    return (red << 20) | (green << 10) | blue


def unpack(data):
    return (data >> 20) & 1023, (data >> 10) & 1023, data & 1023


IDENTITY = [0, 0, 0, 0, 128, 0, 0, 0, 0]
TOP = [0, 128, 0, 0, 0, 0, 0, 0, 0]
BOTTOM = [0, 0, 0, 0, 0, 0, 0, 128, 0]
UNITY_GAINS = luminance_words(lambda slot, j, k, color: 128)


def load(block, table, words):
    for address, word in enumerate(words):
        assert block.write_table(table, address, word)


def unity_block(kernels=None, gains=UNITY_GAINS):
    # Zone 0 everywhere and gains of 1.0, so with the identity kernel an output
    # pixel is its centre input pixel.
    block = Czc()
    kernels = kernels or {0: IDENTITY}
    for bank, taps in kernels.items():
        block.write_table(1, 16 * bank, kernel_word(taps, taps, taps))
    load(block, 2, gains)
    return block


def tagged(x, y, tag):
    return pack(x, y, tag)


def feed_row(block, y, width, tag, sof=False):
    outputs = []
    for x in range(width):
        outputs.append(block.pixel(tagged(x, y, tag), sof and x == 0, x == 0))
    return outputs


def feed_frame(block, width, height, tag):
    outputs = []
    for y in range(height):
        for result in feed_row(block, y, width, tag, sof=(y == 0)):
            outputs.extend(result)
    return outputs


def expected_frame(width, height, tag, source_row=lambda r: r):
    expected = []
    for r in range(height):
        for k in range(width - 2):
            expected.append((tagged(k + 1, source_row(r), tag), int(k == 0), int(k == 0 and r == 0)))
    return expected


# Coefficient blend

def test_blend_ties_round_up():
    assert blend(0, 8, 4) == 1        # (0 + 32 + 32) >> 6, 0.5 -> 1
    assert blend(0, -8, 4) == 0       # (-32 + 32) >> 6, -0.5 -> 0
    assert blend(0, 7, 4) == 0        # (28 + 32) >> 6, 0.4375 -> 0


def test_blend_negative_floors():
    assert blend(-3, 0, 4) == -3      # (-180 + 32) >> 6 = -148 >> 6, floor(-2.3125)
    assert blend(-256, 255, 28) == -32    # (-9216 + 7140 + 32) >> 6 = -2044 >> 6
    assert blend(100, -100, 28) == 13     # (3600 - 2800 + 32) >> 6 = 832 >> 6


def test_blend_zero_weight_is_own():
    assert blend(-256, 255, 0) == -256    # (-16384 + 32) >> 6 = -16352 >> 6
    assert blend(255, -256, 0) == 255


# Window sum and gain

def test_window_sum_full_width():
    assert window_sum([1023] * 9, [-256] * 9) == -2356992
    assert window_sum([1023] * 9, [255] * 9) == 2347785
    assert window_sum(range(1, 10), [1, -2, 3, -4, 5, -6, 7, -8, 9]) == 45


def test_apply_gain_rounding():
    assert apply_gain(64, 128) == 1       # 8192 + 8192 = 16384 >> 14, 0.5 -> 1
    assert apply_gain(63, 128) == 0       # 8064 + 8192 = 16256 >> 14
    assert apply_gain(-64, 128) == 0      # -8192 + 8192 = 0, -0.5 -> 0
    # rounded once: 65*192 = 12480, (12480 + 8192) >> 14 = 1; rounding S first would give 2
    assert apply_gain(65, 192) == 1


def test_apply_gain_saturation():
    assert apply_gain(-65, 128) == 0          # (-8320 + 8192) >> 14 = -1 -> 0
    assert apply_gain(-2356992, 255) == 0
    assert apply_gain(130944, 128) == 1023    # 1023*128*128 + 8192 = 16769024 >> 14
    assert apply_gain(131072, 128) == 1023    # 1024 -> 1023
    assert apply_gain(2347785, 255) == 1023


# Angle weight and slots

def test_slot_pairs():
    assert [slot_pair(s) for s in range(4)] == [(0, 1), (1, 2), (2, 0), (0, 0)]


def test_angle_weight_rising():
    assert angle_weight(150, 100, 300) == 64      # 256*50/200
    assert angle_weight(101, 100, 300) == 1       # 256/200 = 1.28
    assert angle_weight(299, 100, 300) == 254     # 256*199/200 = 254.72
    assert angle_weight(2048, 0, 4095) == 128     # 524288/4095 = 128.03
    assert angle_weight(1, 0, 4095) == 0


def test_angle_weight_clamps():
    assert angle_weight(100, 100, 300) == 0
    assert angle_weight(50, 100, 300) == 0
    assert angle_weight(300, 100, 300) == 256
    assert angle_weight(4095, 100, 300) == 256


def test_angle_weight_falling():
    # den < 0: num and den negated
    assert angle_weight(250, 300, 100) == 64      # 50/200
    assert angle_weight(299, 300, 100) == 1       # 1/200 -> 1.28
    assert angle_weight(101, 300, 100) == 254     # 199/200
    assert angle_weight(350, 300, 100) == 0       # num -50 after negation
    assert angle_weight(300, 300, 100) == 0
    assert angle_weight(100, 300, 100) == 256
    assert angle_weight(0, 300, 100) == 256


def test_angle_weight_equal_anchors():
    assert angle_weight(500, 100, 100) == 0
    assert angle_weight(100, 100, 100) == 0
    assert angle_weight(0, 0, 0) == 0


# Gain row

def graded(slot, j, k, color):
    if slot == 0:
        return 10 + 2 * k + j + 40 * color
    if slot == 1:
        return 250 - 3 * k - j - 20 * color
    return 30 + k + 5 * j + color


GRADED_GAINS = luminance_words(graded)


@pytest.mark.parametrize("row, expected", [
    # (j, color) = (0, R), (1, R), (10, G), (16, B); slots (0, 1), a = 64
    # row 0: k 0, f 0, G = (3*P0 + P1)/4 half up, (30 + 250)/4 = 70, (33 + 249)/4 = 70.5 -> 71
    (0, [70, 71, 100, 128]),
    # row 63: f 63, t0 = 10*1 + 12*63 = 766, t1 = 250*1 + 247*63 = 15811,
    # (766*192 + 15811*64 + 8192) >> 14 = 1167168 >> 14 = 71
    (63, [71, 71, 101, 129]),
    # row 64: k 1, f 0, (36 + 247)/4 = 70.75 -> 71
    (64, [71, 71, 101, 129]),
    # row 2495: k 38, f 63, t0 = 86 + 88*63 = 5630, t1 = 136 + 133*63 = 8515,
    # (5630*192 + 8515*64 + 8192) >> 14 = 1634112 >> 14 = 99
    (2495, [99, 100, 129, 157]),
    # row 2496 and beyond: k 39, f 0, (3*88 + 133)/4 = 99.25 -> 99, (3*184 + 77)/4 = 157.25 -> 157
    (2496, [99, 100, 129, 157]),
    (2559, [99, 100, 129, 157]),
    (2560, [99, 100, 129, 157]),
    (4094, [99, 100, 129, 157]),
])
def test_gain_row(row, expected):
    gains = gain_row(GRADED_GAINS, 0, 1, 64, row)
    assert len(gains) == 17 and all(len(column) == 3 for column in gains)
    assert [gains[0][0], gains[1][0], gains[10][1], gains[16][2]] == expected


def test_gain_row_slot_two_and_unused_bits():
    # a = 0, f = 0: G is the stored gain, 30 + 0 + 5*16 + 2 = 112 at the last column of slot 2
    words = []
    for address, word in enumerate(GRADED_GAINS):
        used = 240 if address % 2 == 0 else 168
        words.append(word | ((1 << 256) - (1 << used)))
    gains = gain_row(words, 2, 0, 0, 0)
    assert gains[16] == (110, 111, 112)
    assert gains[9] == (75, 76, 77)
    assert gains[0] == (30, 31, 32)


def test_gain_row_weight_full():
    # a = 256 takes slot s1 alone: row 0 of slot 1 at (0, R) is 250
    assert gain_row(GRADED_GAINS, 0, 1, 256, 0)[0][0] == 250


def test_pixel_gain():
    row = [(0, 100, 255), (32, 200, 0)] + [(0, 0, 0)] * 13 + [(10, 0, 0), (20, 0, 0)]
    assert pixel_gain(row, 0, 2) == 255
    assert pixel_gain(row, 1, 0) == 1        # (0*63 + 32*1 + 32) >> 6, 0.5 -> 1
    assert pixel_gain(row, 63, 1) == 198     # (100 + 200*63 + 32) >> 6 = 12732 >> 6
    assert pixel_gain(row, 64, 1) == 200
    assert pixel_gain(row, 1022, 0) == 20    # j 15, f 62: (10*2 + 20*62 + 32) >> 6 = 1292 >> 6


# Zones and seams

def test_horizontal_seam():
    zones = zone_words({(1, 0): 1, (2, 0): 1})
    assert zone_select(zones, 16, 8) == (1, 0, 28)
    assert zone_select(zones, 17, 8) == (1, 0, 20)
    assert zone_select(zones, 19, 8) == (1, 0, 4)
    assert zone_select(zones, 20, 8) == (1, 1, 0)
    assert zone_select(zones, 15, 8) == (0, 1, 28)
    assert zone_select(zones, 12, 8) == (0, 1, 4)
    assert zone_select(zones, 11, 8) == (0, 0, 0)
    # equal neighbours make no seam
    assert zone_select(zones, 31, 8) == (1, 1, 0)
    assert zone_select(zones, 32, 8) == (1, 1, 0)


def test_vertical_seam():
    zones = zone_words({(1, 0): 1, (2, 0): 1, (1, 1): 2})
    assert zone_select(zones, 24, 15) == (1, 2, 28)
    assert zone_select(zones, 24, 12) == (1, 2, 4)
    assert zone_select(zones, 24, 16) == (2, 1, 28)
    assert zone_select(zones, 24, 19) == (2, 1, 4)
    assert zone_select(zones, 24, 20) == (2, 2, 0)
    # horizontal candidate equal to own, so rule 2 decides
    assert zone_select(zones, 31, 15) == (1, 2, 28)


def test_four_zone_corner():
    # A (top left) 3, B (top right) 4, C (bottom left) 5, D (bottom right) 6 around pixel (80, 48)
    zones = zone_words({(4, 2): 3, (5, 2): 4, (4, 3): 5, (5, 3): 6})
    assert zone_select(zones, 79, 47) == (3, 4, 28)
    assert zone_select(zones, 80, 47) == (4, 3, 28)
    assert zone_select(zones, 79, 48) == (5, 6, 28)
    assert zone_select(zones, 80, 48) == (6, 5, 28)
    assert zone_select(zones, 76, 44) == (3, 4, 4)
    # the remaining step down column 77, between rows 47 and 48
    assert zone_select(zones, 77, 47) == (3, 4, 12)
    assert zone_select(zones, 77, 48) == (5, 6, 12)
    # outside the corner square the vertical ramp is back
    assert zone_select(zones, 75, 47) == (3, 5, 28)


def test_corner_with_equal_rows():
    # A = B and C = D: rule 2 gives the full vertical ramp
    zones = zone_words({(4, 2): 3, (5, 2): 3, (4, 3): 5, (5, 3): 5})
    assert zone_select(zones, 79, 47) == (3, 5, 28)
    assert zone_select(zones, 80, 48) == (5, 3, 28)
    assert zone_select(zones, 78, 45) == (3, 5, 12)


def test_map_edges():
    # different zones on the far side of each edge catch a wrapped index
    zones = zone_words({(0, 0): 7, (0, 1): 7, (63, 0): 9, (63, 1): 9, (2, 0): 4, (2, 255): 8, (5, 255): 2})
    assert zone_select(zones, 2, 8) == (7, 7, 0)
    assert zone_select(zones, 1020, 8) == (9, 9, 0)
    assert zone_select(zones, 1023, 8) == (9, 9, 0)
    assert zone_select(zones, 40, 2) == (4, 4, 0)
    assert zone_select(zones, 88, 4094) == (2, 2, 0)
    # the left tile still takes part at the top edge
    assert zone_select(zones, 16, 0) == (0, 7, 28)


# Whole frames

def test_worked_pixel():
    # W 3, H 2, bank 2, anchors equal (a = 0), unused kernel bits set
    red = [1, 2, 3, 4, 128, -4, -3, -2, -1]
    green = [0, -32, 0, -32, 192, -32, 0, -32, 0]
    blue = [-256, 0, 0, 0, 255, 0, 0, 0, 0]
    kernels = [0] * 64
    kernels[32] = kernel_word(red, green, blue) | (0x1FFF << 243)
    grid = {(0, 0): (128, 160, 200), (1, 0): (192, 96, 255), (0, 1): (64, 64, 64), (1, 1): (0, 255, 10)}
    gains = luminance_words(lambda slot, j, k, color: grid.get((j, k), (0, 0, 0))[color] if slot == 0 else 99)
    rows = [[pack(100, 200, 300), pack(400, 500, 600), pack(700, 800, 900)],
            [pack(1023, 0, 512), pack(10, 300, 30), pack(0, 5, 1)]]
    output = filter_frame(rows, 3, 2, 2, 0, 0, (0, 0, 0), [[0] * 256, kernels, gains])

    # row 0, window rows 0 0 1, x 1, f 1:
    #   g = ((128*63 + 192 + 32) >> 6, (160*63 + 96 + 32) >> 6, (200*63 + 255 + 32) >> 6) = (129, 159, 201)
    #   S_R = 100 + 800 + 2100 + 400 + 51200 - 2800 - 3069 - 20 = 48711, (48711*129 + 8192) >> 14 = 384
    #   S_G = -16000 - 6400 + 96000 - 25600 - 9600 = 38400, (38400*159 + 8192) >> 14 = 373
    #   S_B = -76800 + 153000 = 76200, (76200*201 + 8192) >> 14 = 935
    # row 1, window rows 0 1 1, grid row 0 to 1 with f 1:
    #   G(0) = ((128*63 + 64 + 32) >> 6, ...) = (127, 159, 198), G(1) = (189, 98, 251), g = (128, 158, 199)
    #   S_R = 3000 + 4092 + 1280 - 3069 - 20 = 5283, (5283*128 + 8192) >> 14 = 41
    #   S_G = -16000 + 57600 - 160 - 9600 = 31840, (31840*158 + 8192) >> 14 = 307
    #   S_B = -76800 + 7650 = -69150 -> 0
    assert output == [[pack(384, 373, 935)], [pack(41, 307, 0)]]


def test_seam_ramp_in_frame():
    # zone 0 identity, zone 1 half, uniform 400: output (400*c + 64) >> 7 with c blended
    kernels = [0] * 64
    kernels[0] = kernel_word(IDENTITY, IDENTITY, IDENTITY)
    half = [0, 0, 0, 0, 64, 0, 0, 0, 0]
    kernels[1] = kernel_word(half, half, half)
    zones = zone_words({(1, 0): 1})
    rows = [[pack(400, 400, 400)] * 24] * 2
    output = filter_frame(rows, 24, 2, 0, 0, 0, (0, 0, 0), [zones, kernels, UNITY_GAINS])
    # x 12..15: c = 124, 116, 108, 100; x 16..19: c = 92, 84, 76, 68; x 20..22: c = 64
    ramp = [400] * 11 + [388, 363, 338, 313, 288, 263, 238, 213] + [200] * 3
    assert output == [[pack(v, v, v) for v in ramp]] * 2


def test_tile_beyond_width():
    # W 128 ends in tile 7, whose right neighbour (tile 8) is inside the map
    kernels = [0] * 64
    kernels[0] = kernel_word(IDENTITY, IDENTITY, IDENTITY)
    kernels[1] = kernel_word([0, 0, 0, 0, 64, 0, 0, 0, 0], [0] * 9, [0] * 9)
    zones = zone_words({(8, 0): 1})
    rows = [[pack(400, 400, 400)] * 128] * 2
    output = filter_frame(rows, 128, 2, 0, 0, 0, (0, 0, 0), [zones, kernels, UNITY_GAINS])
    # x 124 (k 123) w 4 -> R 388; x 126 (k 125) w 20 -> R 338; G and B own 128*(64-w)/64
    assert output[0][122] == pack(400, 400, 400)
    assert output[0][123] == pack(388, 375, 375)   # G: c = 120, (400*120 + 64) >> 7 = 375
    assert output[0][125] == pack(338, 275, 275)   # G: c = 88, (400*88 + 64) >> 7 = 275


def test_window_borders_two_rows():
    kernels = [0] * 64
    kernels[16] = kernel_word(TOP, TOP, TOP)
    kernels[48] = kernel_word(BOTTOM, BOTTOM, BOTTOM)
    rows = [[pack(1, 2, 3), pack(4, 5, 6), pack(7, 8, 9)],
            [pack(10, 11, 12), pack(13, 14, 15), pack(16, 17, 18)]]
    tables = [[0] * 256, kernels, UNITY_GAINS]
    # top tap: row max(r-1, 0) is row 0 for both; bottom tap: row min(r+1, 1) is row 1 for both
    assert filter_frame(rows, 3, 2, 1, 0, 0, (0, 0, 0), tables) == [[pack(4, 5, 6)], [pack(4, 5, 6)]]
    assert filter_frame(rows, 3, 2, 3, 0, 0, (0, 0, 0), tables) == [[pack(13, 14, 15)], [pack(13, 14, 15)]]


def test_window_borders_in_stream():
    block = unity_block({1: TOP, 3: BOTTOM})
    assert block.commit(128, 2, 1, (0, 0, 0))
    assert feed_frame(block, 128, 2, 1) == expected_frame(128, 2, 1, lambda r: 0)
    assert block.commit(128, 2, 3, (0, 0, 0))
    assert feed_frame(block, 128, 2, 2) == expected_frame(128, 2, 2, lambda r: 1)


# Pixel stream

def test_stream_order_and_drain():
    block = unity_block()
    assert block.commit(128, 3, 0, (0, 0, 0))
    counts = []
    outputs = []
    for y in range(3):
        for result in feed_row(block, y, 128, 5, sof=(y == 0)):
            counts.append(len(result))
            outputs.extend(result)
    # row 0 and columns 0, 1 complete nothing; the last pixel also brings row 2
    assert counts[:130] == [0] * 130
    assert counts[130:256] == [1] * 126
    assert counts[256:258] == [0, 0]
    assert counts[258:383] == [1] * 125
    assert counts[383] == 127
    assert outputs == expected_frame(128, 3, 5)
    assert block.status() == {"early_sof": 0, "long_frame": 0, "framing": 0, "angle_range": 0}


def test_early_sof():
    block = unity_block()
    assert block.commit(128, 4, 0, (0, 0, 0))
    outputs = []
    for y in range(2):
        for result in feed_row(block, y, 128, 1, sof=(y == 0)):
            outputs.extend(result)
    for x in range(60):
        outputs.extend(block.pixel(tagged(x, 2, 1), 0, x == 0))
    # row 0 whole, row 1 up to k 57 (from input x 2..59)
    assert outputs == expected_frame(128, 4, 1)[:126 + 58]

    # the new frame takes the height committed before its start of frame
    assert block.commit(128, 3, 0, (0, 0, 0))
    outputs = []
    for y in range(3):
        for result in feed_row(block, y, 128, 2, sof=(y == 0)):
            outputs.extend(result)
    assert outputs == expected_frame(128, 3, 2)
    assert block.status() == {"early_sof": 1, "long_frame": 0, "framing": 0, "angle_range": 0}


def test_early_sof_returns_nothing():
    block = unity_block()
    assert block.commit(128, 4, 0, (0, 0, 0))
    feed_row(block, 0, 128, 1, sof=True)
    feed_row(block, 1, 128, 1)
    assert block.pixel(tagged(0, 0, 2), 1, 1) == []
    assert block.status()["early_sof"] == 1


def test_long_frame():
    block = unity_block()
    assert block.commit(128, 2, 0, (0, 0, 0))
    assert feed_frame(block, 128, 2, 1) == expected_frame(128, 2, 1)
    for n in range(300):
        assert block.pixel(tagged(n % 128, 9, 9), 0, n % 128 == 0) == []
    assert block.status() == {"early_sof": 0, "long_frame": 1, "framing": 0, "angle_range": 0}
    # discarded pixels leave the next frame alone
    assert feed_frame(block, 128, 2, 3) == expected_frame(128, 2, 3)


def test_framing():
    block = unity_block()
    assert block.commit(128, 3, 0, (0, 0, 0))
    outputs = []
    for y in range(3):
        for x in range(128):
            sor = x == 0
            if (x, y) == (5, 1):
                sor = True
            if (x, y) == (0, 2):
                sor = False
            outputs.extend(block.pixel(tagged(x, y, 4), x == 0 and y == 0, sor))
            if (x, y) == (4, 1):
                assert block.status()["framing"] == 0
            if (x, y) == (5, 1):
                assert block.status()["framing"] == 1
                block.clear_status()
            if (x, y) == (127, 1):
                assert block.status()["framing"] == 0
    # pixels used at their counted positions
    assert outputs == expected_frame(128, 3, 4)
    assert block.status() == {"early_sof": 0, "long_frame": 0, "framing": 1, "angle_range": 0}


def test_sof_without_sor():
    block = unity_block()
    assert block.commit(128, 2, 0, (0, 0, 0))
    block.pixel(tagged(0, 0, 1), 1, 0)
    assert block.status() == {"early_sof": 0, "long_frame": 0, "framing": 1, "angle_range": 0}


def test_pixels_before_first_sof():
    block = unity_block()
    assert block.commit(128, 2, 0, (0, 0, 0))
    assert block.pixel(tagged(0, 0, 1), 0, 1) == []
    assert block.status() == {"early_sof": 0, "long_frame": 1, "framing": 0, "angle_range": 0}
    block.clear_status()
    assert block.status() == {"early_sof": 0, "long_frame": 0, "framing": 0, "angle_range": 0}
    assert feed_frame(block, 128, 2, 2) == expected_frame(128, 2, 2)


# Configuration and chain

def test_commit_refused():
    block = unity_block()
    assert block.commit(128, 2, 0, (0, 0, 0))
    assert not block.commit(127, 2, 1, (5, 5, 5))
    assert not block.commit(1025, 2, 1, (5, 5, 5))
    assert not block.commit(128, 1, 1, (5, 5, 5))
    assert not block.commit(128, 4096, 1, (5, 5, 5))
    assert block.commit(1024, 4095, 0, (0, 0, 0))
    assert block.commit(128, 2, 0, (0, 0, 0))
    assert feed_frame(block, 128, 2, 1) == expected_frame(128, 2, 1)


def test_config_taken_at_sof():
    block = unity_block({0: IDENTITY, 1: TOP})
    assert block.commit(128, 2, 0, (0, 0, 0))
    outputs = []
    outputs += sum(feed_row(block, 0, 128, 1, sof=True), [])
    # new width, height and bank wait for the next frame, drained row included
    assert block.commit(130, 3, 1, (0, 0, 0))
    outputs += sum(feed_row(block, 1, 128, 1), [])
    assert outputs == expected_frame(128, 2, 1)
    assert feed_frame(block, 130, 3, 2) == expected_frame(130, 3, 2, lambda r: max(r - 1, 0))


CHAIN_GAINS = luminance_words(lambda slot, j, k, color: (128, 0, 64)[slot])


def flat_frame(block, width, height, value):
    outputs = []
    for y in range(height):
        for x in range(width):
            outputs.extend(block.pixel(pack(value, value, value), x == 0 and y == 0, x == 0))
    return {data for data, _, _ in outputs}


def test_chain_capture():
    # slots hold 128, 0 and 64; input 100
    block = unity_block(gains=CHAIN_GAINS)
    # anchors committed but not yet captured: a = 0, G = 128, output 100
    assert block.commit(128, 2, 0, (100, 300, 0))
    assert flat_frame(block, 128, 2, 100) == {pack(100, 100, 100)}

    # a = 64: G = (8192*192 + 8192) >> 14 = 96, (100*128*96 + 8192) >> 14 = 75
    block.chain_sync(150, 0)
    assert flat_frame(block, 128, 2, 100) == {pack(75, 75, 75)}

    # slots (2, 0), A0 0, A1 100, angle 25: a = 64,
    # G = (4096*192 + 8192*64 + 8192) >> 14 = 80, (100*128*80 + 8192) >> 14 = 63
    block.chain_sync(25, 2)
    assert flat_frame(block, 128, 2, 100) == {pack(63, 63, 63)}

    # select 3: slots (0, 0), den 0, a = 0
    block.chain_sync(150, 3)
    assert flat_frame(block, 128, 2, 100) == {pack(100, 100, 100)}


def test_chain_sync_during_frame():
    block = unity_block(gains=CHAIN_GAINS)
    assert block.commit(128, 2, 0, (100, 300, 0))
    block.chain_sync(150, 0)
    outputs = []
    for y in range(2):
        for x in range(128):
            if (x, y) == (64, 1):
                # a = 256: G = 0 from the next frame on
                block.chain_sync(300, 0)
            outputs.extend(block.pixel(pack(100, 100, 100), x == 0 and y == 0, x == 0))
    assert {data for data, _, _ in outputs} == {pack(75, 75, 75)}
    assert flat_frame(block, 128, 2, 100) == {0}


def test_anchors_need_sync():
    block = unity_block(gains=CHAIN_GAINS)
    assert block.commit(128, 2, 0, (100, 300, 0))
    block.chain_sync(150, 0)
    # anchors (100, 150) committed without a sync: still a = 64
    assert block.commit(128, 2, 0, (100, 150, 0))
    assert flat_frame(block, 128, 2, 100) == {pack(75, 75, 75)}
    block.chain_sync(150, 0)
    assert flat_frame(block, 128, 2, 100) == {0}


def test_core_reset():
    block = unity_block(gains=CHAIN_GAINS)
    assert block.commit(128, 4, 0, (100, 300, 0))
    block.chain_sync(150, 0)
    feed_row(block, 0, 128, 1, sof=True)
    block.pixel(tagged(0, 9, 1), 1, 0)
    assert block.status() == {"early_sof": 1, "long_frame": 0, "framing": 1, "angle_range": 0}
    block.core_reset()
    assert block.status() == {"early_sof": 0, "long_frame": 0, "framing": 0, "angle_range": 0}
    assert block.read_table(2, 0) == CHAIN_GAINS[0]

    # W 1024 and a = 0 after reset: the first output comes with input (2, 1), gain 1.0
    counts = []
    values = set()
    for y in range(2):
        for x in range(1024):
            result = block.pixel(pack(100, 100, 100), x == 0 and y == 0, x == 0)
            counts.append(len(result))
            values.update(data for data, _, _ in result)
    assert counts.index(1) == 1024 + 2
    assert values == {pack(100, 100, 100)}
    assert block.status()["framing"] == 0


# Angle range flag

def normalized_out_of_range(angle, anchor0, anchor1):
    num = angle - anchor0
    den = anchor1 - anchor0
    if den < 0:
        num, den = -num, -den
    return den != 0 and (num < 0 or num > den)


def test_angle_range_against_num_den():
    values = (0, 1, 99, 100, 101, 199, 200, 201, 4095)
    for angle in values:
        for anchor0 in values:
            for anchor1 in values:
                assert angle_out_of_range(angle, anchor0, anchor1) == normalized_out_of_range(angle, anchor0, anchor1)


def test_angle_range_means_saturated_weight():
    for angle in range(0, 4096, 7):
        if angle_out_of_range(angle, 1000, 3000):
            assert angle_weight(angle, 1000, 3000) in (0, 256)
            assert angle_weight(angle, 3000, 1000) in (0, 256)


# anchors 1000, 2000 and 3000: select 0 rises, select 2 falls from 3000 to 1000
@pytest.mark.parametrize("angle, select, anchors, expected", [
    (999, 0, (1000, 2000, 3000), 1),
    (2001, 0, (1000, 2000, 3000), 1),
    (999, 2, (1000, 2000, 3000), 1),
    (3001, 2, (1000, 2000, 3000), 1),
    (0, 1, (1000, 2000, 3000), 1),
    (4095, 1, (1000, 2000, 3000), 1),
    (1000, 0, (1000, 2000, 3000), 0),
    (2000, 0, (1000, 2000, 3000), 0),
    (3000, 2, (1000, 2000, 3000), 0),
    (1000, 2, (1000, 2000, 3000), 0),
    (1500, 0, (1000, 2000, 3000), 0),
    (2500, 2, (1000, 2000, 3000), 0),
    (4095, 3, (1000, 2000, 3000), 0),
    (0, 3, (1000, 2000, 3000), 0),
    (4095, 0, (1500, 1500, 3000), 0),
    (0, 0, (1500, 1500, 3000), 0),
])
def test_angle_range_by_frame(angle, select, anchors, expected):
    block = unity_block()
    assert block.commit(128, 2, 0, anchors)
    block.chain_sync(angle, select)
    feed_frame(block, 128, 2, 1)
    assert block.status() == {"early_sof": 0, "long_frame": 0, "framing": 0, "angle_range": expected}


def test_angle_range_sticky_clear_and_reset():
    block = unity_block()
    assert block.commit(128, 2, 0, (1000, 2000, 3000))
    block.chain_sync(500, 0)
    feed_frame(block, 128, 2, 1)
    block.chain_sync(1500, 0)
    feed_frame(block, 128, 2, 2)
    assert block.status()["angle_range"] == 1
    block.clear_status()
    assert block.status()["angle_range"] == 0
    feed_frame(block, 128, 2, 3)
    assert block.status()["angle_range"] == 0

    # set again, then a core reset in mid-frame
    block.chain_sync(2500, 0)
    feed_frame(block, 128, 2, 4)
    feed_row(block, 0, 128, 5, sof=True)
    assert block.status()["angle_range"] == 1
    block.core_reset()
    assert block.status()["angle_range"] == 0

    # the reset's captured values (angle 0, anchors 0) never set it
    feed_frame(block, 1024, 2, 6)
    assert block.status()["angle_range"] == 0


def test_angle_range_sync_during_frame():
    block = unity_block()
    assert block.commit(128, 2, 0, (1000, 2000, 3000))
    block.chain_sync(1500, 0)
    for y in range(2):
        for x in range(128):
            if (x, y) == (10, 0):
                block.chain_sync(3500, 0)
            block.pixel(tagged(x, y, 1), x == 0 and y == 0, x == 0)
    assert block.status()["angle_range"] == 0
    feed_frame(block, 128, 2, 2)
    assert block.status()["angle_range"] == 1


def test_angle_range_cut_frame():
    block = unity_block()
    assert block.commit(128, 3, 0, (1000, 2000, 3000))
    block.chain_sync(2100, 0)
    feed_row(block, 0, 128, 1, sof=True)
    block.chain_sync(1500, 0)
    assert block.status()["angle_range"] == 1
    block.clear_status()

    # an in-range frame cut by one outside
    feed_row(block, 0, 128, 2, sof=True)
    block.chain_sync(900, 0)
    feed_frame(block, 128, 3, 3)
    assert block.status() == {"early_sof": 1, "long_frame": 0, "framing": 0, "angle_range": 1}


def test_table_access():
    block = Czc()
    assert block.write_table(1, 63, 5)
    assert block.read_table(1, 63) == 5
    assert not block.write_table(1, 64, 5)
    assert block.read_table(1, 64) is None
    assert not block.write_table(3, 0, 5)
    assert block.read_table(3, 0) is None
    assert block.write_table(0, 255, (1 << 256) - 1)
    assert block.read_table(0, 255) == (1 << 256) - 1


# Cross-check and speed

def test_stream_matches_filter_frame():
    random.seed(7)
    block = Czc()
    for table, words in ((0, 256), (1, 64), (2, 256)):
        load(block, table, [random.getrandbits(256) for _ in range(words)])
    assert block.commit(160, 5, 3, (1000, 200, 3000))
    block.chain_sync(700, 1)
    rows = [[random.getrandbits(30) for _ in range(160)] for _ in range(5)]
    outputs = []
    for y, row in enumerate(rows):
        for x, data in enumerate(row):
            outputs.extend(block.pixel(data, x == 0 and y == 0, x == 0))
    expected = filter_frame(rows, 160, 5, 3, 700, 1, (1000, 200, 3000), block)
    assert [data for data, _, _ in outputs] == [data for row in expected for data in row]


def test_full_width_frame_speed():
    random.seed(3)
    block = Czc()
    for table, words in ((0, 256), (1, 64), (2, 256)):
        load(block, table, [random.getrandbits(256) for _ in range(words)])
    assert block.commit(1024, 32, 0, (0, 4095, 0))
    block.chain_sync(2000, 0)
    start = time.perf_counter()
    count = 0
    for y in range(32):
        for x in range(1024):
            count += len(block.pixel(random.getrandbits(30), x == 0 and y == 0, x == 0))
    assert count == 1022 * 32
    assert time.perf_counter() - start < 10

# ============================================================================
# test_cla_model.py
# Hand-worked checks of the reference model
# ============================================================================

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cla_model import (ClaModel, LoopEntry, Template, camera_lines, geometry_packet, loop_packet,
                       program_packet, template_packet)

COLUMNS    = 128
WIDTH      = 512
LINE_BEATS = 16
FULL       = 0x1FF

# Combine tables, indexed by {rf_b, rf_a, center, match}
MATCH          = 0xAAAA
NOT_MATCH      = 0x5555
CENTER         = 0xCCCC
NOT_CENTER     = 0x3333
RF_A           = 0xF0F0
CENTER_OR_RF_A = 0xFCFC


# ----------------------------------------------------------------------------
# Images and output beats
# ----------------------------------------------------------------------------
def image_of(height, points):
    rows = [0] * height
    for r, c in points:
        rows[r] |= 1 << c
    return rows


def block(top, left, height, width):
    return {(r, c) for r in range(top, top + height) for c in range(left, left + width)}


def points_of(rows):
    return {(r, c) for r, row in enumerate(rows) for c in range(WIDTH) if (row >> c) & 1}


def split(output, offset=0):
    """Result rows, undoing the word rotation, and the count words."""
    rows = []
    counts = []
    for start in range(0, len(output), LINE_BEATS):
        beats = output[start:start + LINE_BEATS]
        if beats[0][2]:
            counts = [data for data, _, _ in output[start:]]
            assert all(user for _, _, user in output[start:]) and output[-1][1]
            break
        assert [last for _, last, _ in beats] == [0] * (LINE_BEATS - 1) + [1]
        row = 0
        for i, (data, _, _) in enumerate(beats):
            row |= data << (32 * ((i + offset) % LINE_BEATS))
        rows.append(row)
    return rows, counts


def single(model, hit, miss, table, image, border=0, offset=0, **fields):
    model.feed(template_packet(0, hit, miss))
    model.feed(loop_packet(0, LoopEntry(table=table, template=0, **fields)))
    model.feed(geometry_packet(len(image), border, offset))
    model.feed(program_packet(0))
    return split(model.feed(camera_lines(image, COLUMNS)), offset)


# ----------------------------------------------------------------------------
# Operations
# ----------------------------------------------------------------------------
def test_erosion_of_block():
    image = image_of(8, block(2, 10, 4, 5) | {(1, 40)})
    rows, counts = single(ClaModel(COLUMNS), FULL, 0, MATCH, image)
    assert points_of(rows) == block(3, 11, 2, 3)
    assert counts == [6, 0xF0000001]


def test_dilation_at_corners():
    image = image_of(8, {(0, 0), (7, 511)})
    rows, counts = single(ClaModel(COLUMNS), 0, FULL, NOT_MATCH, image, count_changed=1)
    assert points_of(rows) == block(0, 0, 2, 2) | block(6, 510, 2, 2)
    assert counts == [6, 0xF0000001]


def test_border_at_array_edge():
    full = [(1 << WIDTH) - 1] * 8
    rows, counts = single(ClaModel(COLUMNS), FULL, 0, MATCH, full, border=1)
    assert rows == full and counts == [4096, 0xF0000001]

    rows, counts = single(ClaModel(COLUMNS), FULL, 0, MATCH, full, border=0)
    assert points_of(rows) == block(1, 1, 6, 510)
    assert counts == [3060, 0xF0000001]

    rows, counts = single(ClaModel(COLUMNS), 0, FULL, NOT_MATCH, [0] * 8, border=1)
    assert points_of(rows) == block(0, 0, 8, 512) - block(1, 1, 6, 510)
    assert counts == [1036, 0xF0000001]


def test_partition_boundaries():
    image = image_of(8, {(0, 127), (1, 255), (2, 383), (3, 31), (4, 511), (5, 0)})
    rows, _ = single(ClaModel(COLUMNS), 1 << 3, 0, MATCH, image, border=0)
    assert points_of(rows) == {(0, 128), (1, 256), (2, 384), (3, 32), (5, 1)}

    image = image_of(8, {(0, 128), (1, 256), (2, 384), (3, 32), (5, 0)})
    rows, _ = single(ClaModel(COLUMNS), 1 << 5, 0, MATCH, image, border=1)
    assert points_of(rows) == {(0, 127), (1, 255), (2, 383), (3, 31)} | {(r, 511) for r in range(8)}


def test_subfields():
    rows, counts = single(ClaModel(COLUMNS), 0, 0, NOT_CENTER, [0] * 8,
                          row_enable=1, row_parity=0, col_enable=1, col_parity=1)
    assert points_of(rows) == {(r, c) for r in range(0, 8, 2) for c in range(1, WIDTH, 2)}
    assert counts == [1024, 0xF0000001]


# ----------------------------------------------------------------------------
# Bit-plane registers
# ----------------------------------------------------------------------------
def test_bit_plane_register_carried_row_to_row():
    model = ClaModel(COLUMNS)
    fill_down = LoopEntry(table=CENTER_OR_RF_A, template=0, rf_a_select=2, rf_dest=2, rf_write=1)
    model.feed(template_packet(0, 0, 0))
    model.feed(loop_packet(0, fill_down))
    model.feed(geometry_packet(8))
    image = image_of(8, {(2, 5), (5, 300)})
    rows, counts = split(model.feed(camera_lines(image, COLUMNS)))
    assert points_of(rows) == {(r, 5) for r in range(2, 8)} | {(r, 300) for r in range(5, 8)}
    assert counts == [9, 0xF0000001]

    # register cleared at the next pass
    model.feed(loop_packet(1, LoopEntry(table=RF_A, template=0, rf_a_select=2)))
    model.feed(program_packet(1))
    rows, counts = split(model.feed(camera_lines(image, COLUMNS)))
    assert points_of(rows) == set()
    assert counts == [9, 0x1000000, 0xF0000001]


def test_bit_plane_register_written_outside_subfield():
    image = image_of(8, {(0, 7)})
    rows, counts = single(ClaModel(COLUMNS), 0, 0, CENTER_OR_RF_A, image, rf_a_select=1, rf_dest=1,
                          rf_write=1, row_enable=1, row_parity=1)
    assert points_of(rows) == {(0, 7), (1, 7), (3, 7), (5, 7), (7, 7)}
    assert counts == [5, 0xF0000001]


# ----------------------------------------------------------------------------
# Packets and geometry
# ----------------------------------------------------------------------------
def test_malformed_packets_discarded():
    model = ClaModel(COLUMNS)
    model.feed(template_packet(0, 1 << 3))
    model.feed(loop_packet(0, LoopEntry(table=MATCH, template=0)))
    model.feed(geometry_packet(8))

    model.feed([(0x10000000, 0, 1), (1 << 5, 0, 1), (0, 1, 1)])
    model.feed([(0x60000000, 0, 1), (1 << 5, 1, 1)])
    model.feed(geometry_packet(7))
    model.feed(program_packet(1, iterations=0))

    lines = camera_lines(image_of(8, {(0, 100), (7, 200)}), COLUMNS)
    short = [(0xFFFFFFFF, int(i == 9), 0) for i in range(10)]
    assert model.feed(lines[:3 * LINE_BEATS] + short + lines[3 * LINE_BEATS:-1]) == []
    rows, counts = split(model.feed(lines[-1:]))
    assert points_of(rows) == {(0, 101), (7, 201)}
    assert counts == [2, 0xF0000601]


def test_geometry_latched_per_strip():
    model = ClaModel(COLUMNS)
    model.feed(template_packet(0, 1 << 4))
    model.feed(loop_packet(0, LoopEntry(table=MATCH, template=0)))
    model.feed(geometry_packet(8, offset=0))
    lines = camera_lines(image_of(9, {(0, 32)}), COLUMNS)

    # later geometry applies to the next strip
    model.feed(lines[:LINE_BEATS])
    model.feed(geometry_packet(9, offset=1))
    output = model.feed(lines[LINE_BEATS:8 * LINE_BEATS])
    assert len(output) == 8 * LINE_BEATS + 2
    assert output[0][0] == 0 and output[1][0] == 1

    output = model.feed(lines)
    assert len(output) == 9 * LINE_BEATS + 2
    assert output[0][0] == 1 and output[LINE_BEATS - 1][0] == 0

    # a discarded first line leaves the strip empty, so geometry is taken again
    model.feed(lines[:5])
    model.feed([(0, 1, 0)])
    model.feed(geometry_packet(10, border=0, offset=2))
    output = model.feed(lines + lines[:LINE_BEATS])
    assert len(output) == 10 * LINE_BEATS + 2
    assert output[LINE_BEATS - 2][0] == 0 and output[LINE_BEATS - 1][0] == 1


def test_reset_keeps_tables():
    model = ClaModel(COLUMNS)
    model.feed(template_packet(0, 1 << 4))
    model.feed(loop_packet(0, LoopEntry(table=NOT_MATCH, template=0)))
    model.feed(geometry_packet(8, border=1, offset=3))
    model.feed(program_packet(0, iterations=3))
    model.feed(camera_lines([(1 << WIDTH) - 1] * 5, COLUMNS))
    model.feed(template_packet(0, 1 << 5)[:1])
    model.reset()

    rows, counts = split(model.feed(camera_lines([0] * 256, COLUMNS)))
    assert len(rows) == 256 and rows[0] == (1 << WIDTH) - 1
    assert counts == [256 * WIDTH, 0xF0000001]


# ----------------------------------------------------------------------------
# Count words and stop rule
# ----------------------------------------------------------------------------
def test_count_words():
    image = image_of(8, block(1, 1, 5, 5))

    def program(entries, last_entry, iterations, until_no_change):
        model = ClaModel(COLUMNS)
        model.feed(template_packet(0, FULL))
        for index, entry in enumerate(entries):
            model.feed(loop_packet(index, entry))
        model.feed(geometry_packet(8))
        model.feed(program_packet(last_entry, iterations, until_no_change))
        return split(model.feed(camera_lines(image, COLUMNS)))[1]

    erosion = LoopEntry(table=MATCH, template=0)
    unchanged = LoopEntry(table=CENTER, template=0, count_changed=1)
    assert program([erosion, unchanged], 1, 5, True) == [0, 0x1000000, 0xF0000104]
    assert program([erosion, unchanged], 1, 2, True) == [1, 0x1000000, 0xF0000002]
    assert program([erosion, unchanged], 1, 3, False) == [0, 0x1000000, 0xF0000003]

    keep = LoopEntry(table=NOT_CENTER, template=0, image_keep=1)
    assert program([keep], 0, 3, False) == [25, 0xF0000003]
    assert program([keep], 0, 3, True) == [25, 0xF0000101]
    assert program([keep] * 3, 2, 1, False) == [25, 0x1000019, 0x2000019, 0xF0000001]


# ----------------------------------------------------------------------------
# Discard flags
# ----------------------------------------------------------------------------
CLEAN_STATUS = 0xF0000001
LINE_FLAG    = 0x200
CONFIG_FLAG  = 0x400

LINES        = camera_lines(image_of(8, block(2, 10, 4, 5)), COLUMNS)
SHORT_LINE   = [(0xFFFFFFFF, int(i == 4), 0) for i in range(5)]
LONG_LINE    = [(0xFFFFFFFF, int(i == LINE_BEATS), 0) for i in range(LINE_BEATS + 1)]
UNKNOWN_KIND = [(0x50000000, 0, 1), (1 << 5, 1, 1)]


def erosion_model():
    model = ClaModel(COLUMNS)
    model.feed(template_packet(0, FULL))
    model.feed(loop_packet(0, LoopEntry(table=MATCH, template=0)))
    model.feed(geometry_packet(8))
    return model


def status_words(output):
    return [data for data, last, user in output if user and last]


def test_line_discards_set_bit_9():
    # the unterminated line swallows the copy of line 0 that follows it
    unterminated = [(0xFFFFFFFF, 0, 0)] * LINE_BEATS + LINES[:LINE_BEATS]
    for bad in (SHORT_LINE, [(0, 1, 0)], LONG_LINE, unterminated):
        model = erosion_model()
        output = model.feed(LINES[:2 * LINE_BEATS] + bad + LINES[2 * LINE_BEATS:])
        assert split(output)[1] == [6, CLEAN_STATUS | LINE_FLAG]
        assert model.programs[-1].line_discarded and not model.programs[-1].config_discarded


def test_config_discards_set_bit_10():
    faults = {
        "unknown kind":         UNKNOWN_KIND,
        "template too long":    template_packet(1, 0)[:1] + [(0, 0, 1), (0, 1, 1)],
        "loop entry too short": [(0x20000000, 0, 1), (NOT_MATCH, 1, 1)],
        "height below 8":       geometry_packet(7),
        "height above 256":     geometry_packet(257),
        "offset of 16":         geometry_packet(8, offset=LINE_BEATS),
        "zero iterations":      program_packet(0, iterations=0),
    }
    for name, packet in faults.items():
        model = erosion_model()
        output = model.feed(LINES[:3 * LINE_BEATS] + packet + LINES[3 * LINE_BEATS:])
        assert split(output)[1] == [6, CLEAN_STATUS | CONFIG_FLAG], name


def test_packets_at_range_limits_set_no_flag():
    model = erosion_model()
    model.feed(geometry_packet(256))
    model.feed(geometry_packet(8, border=1, offset=LINE_BEATS - 1))
    model.feed(program_packet(0, iterations=255, until_no_change=True))
    model.feed(program_packet(0, iterations=1))
    assert status_words(model.feed(LINES)) == [CLEAN_STATUS]


def test_flags_cleared_at_next_strip():
    model = erosion_model()
    flagged = SHORT_LINE + UNKNOWN_KIND + LINES
    output = model.feed(flagged + LINES + LONG_LINE + LINES + LINES)
    assert status_words(output) == [CLEAN_STATUS | LINE_FLAG | CONFIG_FLAG, CLEAN_STATUS,
                                    CLEAN_STATUS | LINE_FLAG, CLEAN_STATUS]


def test_discard_owed_to_strip_in_load():
    # the short line follows strip 0's last line in the same feed, before
    # strip 0's count packet has gone
    model = erosion_model()
    output = model.feed(LINES + SHORT_LINE + UNKNOWN_KIND + LINES)
    assert status_words(output) == [CLEAN_STATUS, CLEAN_STATUS | LINE_FLAG | CONFIG_FLAG]
    assert [program.line_discarded for program in model.programs] == [False, True]


def test_reset_clears_flags_and_rest_flags_next_strip():
    # line flag lost with the reset, header's payload taken as a short line
    model = erosion_model()
    model.feed(SHORT_LINE + LINES[:3 * LINE_BEATS] + template_packet(1, FULL)[:1])
    model.reset()
    model.feed(template_packet(1, FULL)[1:] + geometry_packet(8))
    assert status_words(model.feed(LINES)) == [CLEAN_STATUS | LINE_FLAG]

    # config flag lost with the reset, half a line taken as a short line
    model = erosion_model()
    model.feed(UNKNOWN_KIND + LINES[:LINE_BEATS // 2])
    model.reset()
    model.feed(LINES[LINE_BEATS // 2:LINE_BEATS] + geometry_packet(8))
    assert status_words(model.feed(LINES)) == [CLEAN_STATUS | LINE_FLAG]


def with_user(beats):
    return [(data, last, 1) for data, last, _ in beats]


def test_late_tuser_discards_packet():
    model = erosion_model()
    output = model.feed(with_user(template_packet(0, 0, 0)) + LINES)
    assert status_words(output) == [CLEAN_STATUS | CONFIG_FLAG]
    assert model.templates[0] == Template(hit=FULL, miss=0)

    late_line = LINES[:LINE_BEATS - 1] + with_user(LINES[LINE_BEATS - 1:LINE_BEATS])
    output = model.feed(LINES[:7 * LINE_BEATS] + late_line + LINES[7 * LINE_BEATS:])
    assert status_words(output) == [CLEAN_STATUS | LINE_FLAG]


def test_rest_of_cut_loop_entry_discarded():
    # tuser high on every beat of the cut packet, its beat 1 shaped like a
    # template header for template 5
    model = erosion_model()
    model.feed(template_packet(5, 0x010, 0))
    cut = with_user(loop_packet(1, LoopEntry(table=0x0005, count_changed=1)))
    model.feed(cut[:1])
    model.reset()
    model.feed(cut[1:] + geometry_packet(8))
    assert status_words(model.feed(LINES)) == [CLEAN_STATUS | CONFIG_FLAG]
    assert model.templates[5] == Template(hit=0x010, miss=0)


def test_entry_totals_keep_bits_9_and_10():
    # 1,701 pixels kept, so bits 9 and 10 of the entry total are set
    points = random.Random(3).sample(sorted(block(0, 0, 8, WIDTH)), 0x6A5)
    lines = camera_lines(image_of(8, points), COLUMNS)
    model = ClaModel(COLUMNS)
    model.feed(template_packet(0, 0, 0))
    model.feed(loop_packet(0, LoopEntry(table=CENTER, template=0)))
    model.feed(geometry_packet(8))
    assert split(model.feed(lines))[1] == [0x6A5, CLEAN_STATUS]
    assert split(model.feed(SHORT_LINE + lines))[1] == [0x6A5, CLEAN_STATUS | LINE_FLAG]
    assert split(model.feed(UNKNOWN_KIND + lines))[1] == [0x6A5, CLEAN_STATUS | CONFIG_FLAG]


# ----------------------------------------------------------------------------
# Whole-row evaluation against the pixel rule
# ----------------------------------------------------------------------------
def pixel_pass(rows, template, entry, border, width):
    height = len(rows)

    def pixel(r, c):
        if r < 0 or r >= height or c < 0 or c >= width:
            return border
        return (rows[r] >> c) & 1

    registers = [[0] * width for _ in range(4)]
    results = []
    for r in range(height):
        result_row = 0
        written = [0] * width
        for c in range(width):
            window = [pixel(r + v - 1, c + u - 1) for v in range(3) for u in range(3)]
            match = all(window[n] for n in range(9) if (template.hit >> n) & 1) \
                and not any(window[n] for n in range(9) if (template.miss >> n) & 1)
            index = (registers[entry.rf_b_select][c] << 3) | (registers[entry.rf_a_select][c] << 2) \
                | (window[4] << 1) | int(match)
            combine = (entry.table >> index) & 1
            in_subfield = (not entry.row_enable or (r & 1) == entry.row_parity) \
                and (not entry.col_enable or (c & 1) == entry.col_parity)
            result = combine if in_subfield and not entry.image_keep else window[4]
            written[c] = combine
            result_row |= result << c
        if entry.rf_write:
            registers[entry.rf_dest] = written
        results.append(result_row)
    return results


def test_rows_match_pixel_rule():
    rng = random.Random(7)
    model = ClaModel(96)
    width = 384
    for _ in range(12):
        template = Template(hit=rng.getrandbits(9) & rng.getrandbits(9), miss=rng.getrandbits(9) & rng.getrandbits(9))
        entry = LoopEntry(table=rng.getrandbits(16), rf_a_select=rng.randrange(4), rf_b_select=rng.randrange(4),
                          rf_dest=rng.randrange(4), rf_write=rng.getrandbits(1), image_keep=int(rng.random() < 0.2),
                          row_enable=rng.getrandbits(1), row_parity=rng.getrandbits(1),
                          col_enable=rng.getrandbits(1), col_parity=rng.getrandbits(1))
        rows = [rng.getrandbits(width) for _ in range(8)]
        border = rng.getrandbits(1)
        results, _, _ = model.evaluate_pass(rows, template, entry, border)
        assert results == pixel_pass(rows, template, entry, border, width)

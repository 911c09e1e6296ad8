# ============================================================================
# gen_cases.py
# Writes the generated bench cases from the reference model
# ============================================================================

# Every file under tests/cases/c<COLUMNS>/ is generated here and is rewritten
# on each run. Change this script or the model, never a case file.

import os
import random
import sys
from dataclasses import replace

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cla_model import (ClaModel, LoopEntry, CONFIG_DISCARD_BIT, HEADER_USED_BITS, PAYLOAD_USED_BITS,
                       KIND_GEOMETRY, KIND_LOOP, KIND_PROGRAM, LINE_DISCARD_BIT, WORD_BITS, WORD_MASK,
                       camera_lines, combine_table, geometry_packet, loop_packet, program_packet, sizes,
                       template_packet)

REPOSITORY    = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_ROOT     = os.path.join(REPOSITORY, "tests", "cases")
BUILD_COLUMNS = (96, 128, 160)
MAX_LINES     = 65536
END_MARKER    = 0x800000000

# Rough cycles per strip outside the passes (pipeline fill, decision, FIFO)
STRIP_OVERHEAD  = 40
DECISION_CYCLES = 12

# ----------------------------------------------------------------------------
# Combine tables, indexed by {rf_b, rf_a, center, match}
# ----------------------------------------------------------------------------
MATCH             = combine_table(lambda match, center, rf_a, rf_b: match)
CENTER            = combine_table(lambda match, center, rf_a, rf_b: center)
NOT_MATCH         = combine_table(lambda match, center, rf_a, rf_b: 1 - match)
NOT_CENTER        = combine_table(lambda match, center, rf_a, rf_b: 1 - center)
DELETE_MATCH      = combine_table(lambda match, center, rf_a, rf_b: center & (1 - match))
CENTER_OR_MATCH   = combine_table(lambda match, center, rf_a, rf_b: center | match)
CENTER_XOR_MATCH  = combine_table(lambda match, center, rf_a, rf_b: center ^ match)
CENTER_OR_RF_A    = combine_table(lambda match, center, rf_a, rf_b: center | rf_a)
CENTER_XOR_RF_A   = combine_table(lambda match, center, rf_a, rf_b: center ^ rf_a)
CENTER_XOR_RF_B   = combine_table(lambda match, center, rf_a, rf_b: center ^ rf_b)
CENTER_XOR_EITHER = combine_table(lambda match, center, rf_a, rf_b: center ^ (rf_a | rf_b))
CENTER_AND_NOT_RF = combine_table(lambda match, center, rf_a, rf_b: center & (1 - rf_a))
MATCH_XOR_RF_A    = combine_table(lambda match, center, rf_a, rf_b: match ^ rf_a)
MATCH_OR_RF_A     = combine_table(lambda match, center, rf_a, rf_b: match | rf_a)
SELECT_BY_RF_B    = combine_table(lambda match, center, rf_a, rf_b: match if rf_b else center)
MAJORITY          = combine_table(lambda match, center, rf_a, rf_b: int(match + center + rf_a >= 2))

USEFUL_TABLES = (MATCH, NOT_MATCH, DELETE_MATCH, CENTER_OR_MATCH, CENTER_XOR_MATCH, CENTER_OR_RF_A,
                 CENTER_XOR_RF_B, CENTER_AND_NOT_RF, MATCH_XOR_RF_A, MATCH_OR_RF_A, SELECT_BY_RF_B,
                 MAJORITY, NOT_CENTER)

# ----------------------------------------------------------------------------
# Templates, positions 3v+u with 4 the center
# ----------------------------------------------------------------------------
def positions(*indices):
    mask = 0
    for n in indices:
        mask |= 1 << n
    return mask


ALL_POSITIONS = positions(*range(9))
CENTER_ONLY   = positions(4)
NEIGHBOURS    = ALL_POSITIONS & ~CENTER_ONLY

# Thinning elements, one side clear and the center and opposite side set
THIN_NORTH = (positions(4, 6, 7, 8), positions(0, 1, 2))
THIN_EAST  = (positions(0, 3, 4, 6), positions(2, 5, 8))
THIN_SOUTH = (positions(0, 1, 2, 4), positions(6, 7, 8))
THIN_WEST  = (positions(2, 4, 5, 8), positions(0, 3, 6))


# ----------------------------------------------------------------------------
# Case record and file writer
# ----------------------------------------------------------------------------
class Case:

    def __init__(self, name, columns, seed):
        self.name = name
        self.columns = columns
        self.sizes = sizes(columns)
        self.width = self.sizes.image_columns
        self.model = ClaModel(columns)
        self.rng = random.Random(seed * 1000 + columns)
        self.beats_in = []
        self.beats_out = []

    def send(self, beats):
        self.beats_in += beats
        self.beats_out += self.model.feed(beats)

    def strip(self, image):
        self.send(camera_lines(image, self.columns))

    def last_program(self):
        return self.model.programs[-1]

    def estimated_cycles(self):
        step = self.sizes.step_cycles
        cycles = len(self.beats_in) + len(self.beats_out)
        for program in self.model.programs:
            passes = program.entries * program.iterations
            cycles += passes * (program.height + 1) * step + STRIP_OVERHEAD
            if program.until_no_change:
                cycles += program.iterations * DECISION_CYCLES
        return cycles


def encode(beats):
    lines = [f"{(user << 33) | (last << 32) | data:09x}" for data, last, user in beats]
    lines.append(f"{END_MARKER:09x}")
    return "\n".join(lines) + "\n"


def write_case(case, folder):
    if case.model.rows or case.model.packet:
        raise RuntimeError(f"{case.name} ends inside a strip or a packet")
    for suffix, beats in (("in", case.beats_in), ("out", case.beats_out)):
        if len(beats) + 1 > MAX_LINES:
            raise RuntimeError(f"{case.name}.{suffix}.hex has {len(beats) + 1} lines")
        with open(os.path.join(folder, f"{case.name}.{suffix}.hex"), "w") as handle:
            handle.write(encode(beats))


# ----------------------------------------------------------------------------
# Images
# ----------------------------------------------------------------------------
def random_image(rng, height, width, density=0.5):
    if density == 0.5:
        return [rng.getrandbits(width) for _ in range(height)]
    image = []
    for _ in range(height):
        row = 0
        for c in range(width):
            if rng.random() < density:
                row |= 1 << c
        image.append(row)
    return image


def fill(image, top, left, height, width, value=1):
    bits = ((1 << width) - 1) << left
    for r in range(top, min(top + height, len(image))):
        image[r] = image[r] | bits if value else image[r] & ~bits


def blob_image(rng, height, width, blobs, noise=0.0):
    image = random_image(rng, height, width, noise) if noise else [0] * height
    for _ in range(blobs):
        blob_height = rng.randint(2, min(12, height))
        blob_width = rng.randint(2, 24)
        fill(image, rng.randrange(height - 1), rng.randrange(width - blob_width), blob_height, blob_width)
    return [row & ((1 << width) - 1) for row in image]


def boundary_pattern(case):
    """Eight rows of pixels on both sides of every word seam and at both array edges."""
    width = case.width
    seams = [32 * k for k in range(1, case.sizes.line_beats)]
    image = [0] * 8
    for b in seams:
        image[0] |= 1 << (b - 1)
        image[1] |= 1 << b
        image[2] |= 3 << (b - 1)
        image[3] |= (3 << (b - 2)) | (1 << (b + 1))
        fill(image, 4, b - 1, 3, 3)
        image[7] |= 1 << (b + 2)
    for r in (0, 2, 5, 7):
        image[r] |= 1 | (1 << (width - 1))
    fill(image, 4, 0, 3, 2)
    fill(image, 4, width - 2, 3, 2)
    image[7] |= 0b1011 | (0b1101 << (width - 4))
    return image


def complement(image, width):
    mask = (1 << width) - 1
    return [row ^ mask for row in image]


# ----------------------------------------------------------------------------
# Packet scrambling in ignored bits
# ----------------------------------------------------------------------------
def scramble_config(rng, beats):
    kind = beats[0][0] >> 28
    header_free = ~HEADER_USED_BITS
    if kind in (KIND_GEOMETRY, KIND_PROGRAM):
        header_free |= 0xF
    scrambled = [((beats[0][0] | (rng.getrandbits(32) & header_free)) & WORD_MASK, beats[0][1], 1)]
    for position, (data, last, _) in enumerate(beats[1:]):
        free = ~PAYLOAD_USED_BITS[kind][position]
        scrambled.append(((data | (rng.getrandbits(32) & free)) & WORD_MASK, last, 0))
    return scrambled


# ----------------------------------------------------------------------------
# Case: directed
# ----------------------------------------------------------------------------
def directed(columns):
    case = Case("directed", columns, seed=1)
    rng = case.rng
    width = case.width
    line_beats = case.sizes.line_beats
    partition = case.sizes.columns

    # erosion over MAX_ROWS with geometry and program left at reset
    case.send(template_packet(0, ALL_POSITIONS))
    case.send(loop_packet(0, LoopEntry(table=MATCH, template=0)))
    case.strip(blob_image(rng, case.sizes.max_rows, width, blobs=400, noise=0.05))
    assert case.last_program().height == case.sizes.max_rows

    # dilation, two counted iterations
    case.send(template_packet(1, 0, ALL_POSITIONS))
    case.send(loop_packet(0, LoopEntry(table=NOT_MATCH, template=1, count_changed=1)))
    case.send(geometry_packet(12, border=0, offset=1))
    case.send(program_packet(0, iterations=2))
    case.strip(random_image(rng, 12, width, 1 / 32))

    # isolated points
    case.send(template_packet(2, CENTER_ONLY, NEIGHBOURS))
    case.send(loop_packet(0, LoopEntry(table=MATCH, template=2)))
    case.send(geometry_packet(8, border=1, offset=line_beats - 1))
    case.send(program_packet(0))
    case.strip(random_image(rng, 8, width, 1 / 8))

    # thinning, four subfields for each of four sides
    for side, (hit, miss) in enumerate((THIN_NORTH, THIN_EAST, THIN_SOUTH, THIN_WEST)):
        case.send(template_packet(3 + side, hit, miss))
        for subfield in range(4):
            entry = LoopEntry(table=DELETE_MATCH, template=3 + side, count_changed=subfield & 1,
                              row_enable=1, row_parity=subfield >> 1, col_enable=1, col_parity=subfield & 1)
            case.send(loop_packet(4 * side + subfield, entry))
    case.send(geometry_packet(24, border=0, offset=3))
    case.send(program_packet(15, iterations=10, until_no_change=True))
    image = [0] * 24
    fill(image, 2, partition - 20, 11, 50)
    fill(image, 14, 2 * partition - 30, 8, 60)
    fill(image, 16, 2 * partition - 22, 4, 44, value=0)
    fill(image, 1, 3 * partition - 3, 22, 7)
    fill(image, 9, 3 * partition - 25, 6, 50)
    fill(image, 0, 0, 6, 9)
    fill(image, 18, width - 12, 6, 12)
    for r in range(24):
        fill(image, r, 40 + r, 1, 6)
    case.strip(image)
    thinning = case.last_program()
    assert thinning.settled and thinning.iterations < 10

    # bit-plane registers carried down each column
    case.send(template_packet(7, 0, 0))
    case.send(loop_packet(0, LoopEntry(table=CENTER_OR_RF_A, template=7, rf_a_select=1, rf_dest=1, rf_write=1)))
    case.send(loop_packet(1, LoopEntry(table=CENTER_AND_NOT_RF, template=7, rf_a_select=2, rf_dest=2,
                                       rf_write=1, count_changed=1)))
    case.send(geometry_packet(20, border=0, offset=0))
    case.send(program_packet(1))
    case.strip(random_image(rng, 20, width, 1 / 64))

    # register written in every row, result in odd rows only
    case.send(loop_packet(0, LoopEntry(table=CENTER_XOR_RF_B, template=7, rf_b_select=3, rf_dest=3,
                                       rf_write=1, row_enable=1, row_parity=1)))
    case.send(loop_packet(1, LoopEntry(table=MATCH_OR_RF_A, template=0, rf_a_select=0, rf_dest=0,
                                       rf_write=1, image_keep=1)))
    case.send(loop_packet(2, LoopEntry(table=SELECT_BY_RF_B, template=2, rf_b_select=2, rf_dest=2,
                                       rf_write=1, col_enable=1, col_parity=0, count_changed=1)))
    case.send(geometry_packet(16, border=1, offset=line_beats // 2))
    case.send(program_packet(2, iterations=2))
    case.strip(random_image(rng, 16, width, 1 / 4))

    # every position alone, as a hit and as a miss, in every column
    case.send(geometry_packet(16, border=0, offset=0))
    case.send(program_packet(0))
    for position in range(9):
        for as_miss in (0, 1):
            hit, miss = (0, 1 << position) if as_miss else (1 << position, 0)
            case.send(template_packet(8, hit, miss))
            case.send(loop_packet(0, LoopEntry(table=MATCH, template=8)))
            case.strip(random_image(rng, 16, width))

    # every register written and read as either operand in every column
    for register in range(4):
        for operand_b in (0, 1):
            entry = LoopEntry(table=CENTER_XOR_RF_B if operand_b else CENTER_XOR_RF_A, template=7,
                              rf_a_select=register, rf_b_select=register, rf_dest=register, rf_write=1)
            case.send(loop_packet(0, entry))
            case.strip(random_image(rng, 16, width))

    # the registers that an entry does not write read 0 through its pass
    for register in range(4):
        entry = LoopEntry(table=CENTER_XOR_EITHER, template=7, rf_a_select=(register + 1) % 4,
                          rf_b_select=(register + 2) % 4, rf_dest=register, rf_write=1)
        case.send(loop_packet(0, entry))
        case.strip(random_image(rng, 16, width))
    return case


# ----------------------------------------------------------------------------
# Case: edges
# ----------------------------------------------------------------------------
def edges(columns):
    case = Case("edges", columns, seed=2)
    width = case.width
    line_beats = case.sizes.line_beats
    max_rows = case.sizes.max_rows
    pattern = boundary_pattern(case)
    holes = complement(pattern, width)

    case.send(template_packet(0, ALL_POSITIONS))
    case.send(template_packet(1, 0, ALL_POSITIONS))
    case.send(template_packet(2, positions(3)))
    case.send(template_packet(3, positions(5)))
    case.send(template_packet(4, positions(0)))
    case.send(template_packet(5, positions(8)))
    erosion = LoopEntry(table=MATCH, template=0)
    dilation = LoopEntry(table=NOT_MATCH, template=1)

    # eight-row strips, one operation each
    strips = (
        (dilation,                                  pattern, 0, 1),
        (erosion,                                   pattern, 1, line_beats // 2 + 1),
        (erosion,                                   holes,   0, 3),
        (dilation,                                  holes,   1, 5),
        (LoopEntry(table=MATCH, template=2),        pattern, 1, 2),
        (LoopEntry(table=MATCH, template=3),        pattern, 0, 7),
        (LoopEntry(table=MATCH, template=4),        pattern, 1, line_beats - 1),
        (LoopEntry(table=CENTER_OR_MATCH, template=5, count_changed=1), holes, 0, 4),
    )
    for entry, image, border, offset in strips:
        case.send(loop_packet(0, entry))
        case.send(geometry_packet(8, border=border, offset=offset))
        case.send(program_packet(0))
        case.strip(image)

    # MAX_ROWS strips, tiled pattern
    tiled = [pattern[r % 8] for r in range(max_rows)]
    case.send(loop_packet(0, erosion))
    case.send(loop_packet(1, dilation))
    case.send(geometry_packet(max_rows, border=1, offset=line_beats - 1))
    case.send(program_packet(1))
    case.strip(complement(tiled, width))

    # dilation fills the array, so entry 0 counts every pixel
    case.send(loop_packet(0, dilation))
    case.send(loop_packet(1, erosion))
    case.send(geometry_packet(max_rows, border=0, offset=2))
    case.send(program_packet(1))
    case.strip(complement([pattern[r % 8] if r % 8 < 4 else 0 for r in range(max_rows)], width))
    return case


# ----------------------------------------------------------------------------
# Random programs
# ----------------------------------------------------------------------------
def random_template(rng):
    hit = miss = 0
    for n in range(9):
        draw = rng.random()
        if draw < 0.3:
            hit |= 1 << n
        elif draw < 0.55:
            miss |= 1 << n
    if rng.random() < 0.05:
        miss |= hit & rng.getrandbits(9)
    if rng.random() < 0.05:
        hit = miss = 0
    return hit, miss


def random_entry(rng):
    table = rng.choice(USEFUL_TABLES) if rng.random() < 0.6 else rng.getrandbits(16)
    rf_dest = rng.randrange(4)
    return LoopEntry(
        table=table,
        template=rng.randrange(16),
        rf_a_select=rf_dest if rng.random() < 0.5 else rng.randrange(4),
        rf_b_select=rf_dest if rng.random() < 0.3 else rng.randrange(4),
        rf_dest=rf_dest,
        rf_write=int(rng.random() < 0.6),
        image_keep=int(rng.random() < 0.1),
        count_changed=rng.getrandbits(1),
        row_enable=int(rng.random() < 0.3),
        row_parity=rng.getrandbits(1),
        col_enable=int(rng.random() < 0.3),
        col_parity=rng.getrandbits(1),
    )


def random_program(rng):
    if rng.random() < 0.15:
        return program_packet(rng.randrange(8, 16), 1, rng.random() < 0.5)
    return program_packet(rng.randrange(6), rng.randint(1, 4), rng.random() < 0.5)


def random_config(rng):
    draw = rng.random()
    if draw < 0.45:
        return template_packet(rng.randrange(16), *random_template(rng))
    if draw < 0.9:
        return loop_packet(rng.randrange(16), random_entry(rng))
    return random_program(rng)


def random_case(columns, seed):
    case = Case(f"random_{seed}", columns, seed=100 + seed)
    rng = case.rng
    width = case.width
    line_beats = case.sizes.line_beats

    for index in range(16):
        case.send(scramble_config(rng, template_packet(index, *random_template(rng))))
        case.send(scramble_config(rng, loop_packet(index, random_entry(rng))))

    geometry_sent = False
    for _ in range(14):
        for _ in range(rng.randint(0, 4)):
            case.send(scramble_config(rng, random_config(rng)))
        if not geometry_sent:
            case.send(scramble_config(rng, geometry_packet(rng.randint(8, 64), rng.getrandbits(1),
                                                           rng.randrange(line_beats))))
        case.send(scramble_config(rng, random_program(rng)))

        height = case.model.height
        density = rng.choice((1 / 16, 1 / 4, 0.5, 0.5, 3 / 4, 15 / 16))
        image = random_image(rng, height, width, density)
        geometry_sent = False
        for r, row in enumerate(image):
            case.send(camera_lines([row], columns))
            if r == height - 1:
                break
            if rng.random() < 0.04:
                case.send(scramble_config(rng, random_config(rng)))
            if not geometry_sent and rng.random() < 0.02:
                case.send(scramble_config(rng, geometry_packet(rng.randint(8, 64), rng.getrandbits(1),
                                                               rng.randrange(line_beats))))
                geometry_sent = True
    return case


# ----------------------------------------------------------------------------
# Case: stalls
# ----------------------------------------------------------------------------
def stalls(columns):
    case = Case("stalls", columns, seed=3)
    rng = case.rng
    width = case.width
    line_beats = case.sizes.line_beats

    case.send(template_packet(0, ALL_POSITIONS))
    case.send(template_packet(1, 0, ALL_POSITIONS))
    case.send(template_packet(2, positions(1, 4), positions(7)))
    case.send(loop_packet(0, LoopEntry(table=MATCH, template=0)))
    case.send(loop_packet(1, LoopEntry(table=NOT_MATCH, template=1, count_changed=1)))
    case.send(loop_packet(2, LoopEntry(table=CENTER_XOR_MATCH, template=2, rf_dest=1, rf_write=1,
                                       rf_a_select=1)))
    case.send(loop_packet(3, LoopEntry(table=MATCH_XOR_RF_A, template=2, rf_a_select=1, rf_dest=1,
                                       rf_write=1, col_enable=1, col_parity=1)))

    programs = ((0, 1, 0), (1, 2, 0), (3, 1, 5), (2, 2, line_beats - 1), (0, 1, 1))
    for last_entry, iterations, offset in programs:
        case.send(geometry_packet(16, border=rng.getrandbits(1), offset=offset))
        case.send(program_packet(last_entry, iterations))
        case.strip(random_image(rng, 16, width))
    return case


# ----------------------------------------------------------------------------
# Case: malformed
# ----------------------------------------------------------------------------
def malformed(columns):
    case = Case("malformed", columns, seed=4)
    rng = case.rng
    width = case.width
    line_beats = case.sizes.line_beats
    max_rows = case.sizes.max_rows

    def header(kind, index=0, last=0):
        return [((kind << 28) | index, last, 1)]

    def payload(*words):
        return [(word, int(i == len(words) - 1), 0) for i, word in enumerate(words)]

    def line(row, last_at=None, beats=None, user_at=()):
        count = line_beats if beats is None else beats
        stop = count - 1 if last_at is None else last_at
        return [((row >> (32 * (i % line_beats))) & WORD_MASK, int(i == stop), int(i in user_at))
                for i in range(count)]

    def rows(count):
        return random_image(rng, count, width, 0.25)

    # good configuration, template 0 shifting east and template 1 west
    case.send(template_packet(0, positions(3)))
    case.send(template_packet(1, positions(5)))
    case.send(loop_packet(0, LoopEntry(table=MATCH, template=0)))
    case.send(loop_packet(1, LoopEntry(table=MATCH, template=1, count_changed=1)))
    case.send(geometry_packet(8, border=1, offset=2))
    case.send(program_packet(0))

    # unknown kinds
    case.send(header(0) + payload(positions(5)))
    case.send(header(5) + payload(positions(5), 0))
    case.send(header(15) + payload(0x00080008))
    case.send(header(7, last=1))
    case.strip(rows(8))

    # template and loop packets of the wrong length
    case.send(header(1) + payload(positions(5), 0))
    case.send(header(1, last=1))
    case.send(header(2) + payload(NOT_MATCH | (1 << 16)))
    case.send(header(2) + payload(NOT_MATCH, 0, 0))
    case.strip(rows(8))

    # geometry of the wrong length or out of range
    case.send(header(3) + payload(16, 0))
    case.send(geometry_packet(7, border=0, offset=0))
    case.send(geometry_packet(max_rows + 1, border=0, offset=0))
    case.send(geometry_packet(511, border=0, offset=0))
    case.send(geometry_packet(0, border=0, offset=0))
    case.send(geometry_packet(8, border=0, offset=line_beats))
    case.send(geometry_packet(8, border=0, offset=31))
    case.send(header(3, last=1))
    case.strip(rows(8))

    # program with zero iterations or of the wrong length
    case.send(program_packet(1, iterations=0, until_no_change=True))
    case.send(header(4) + payload(0x0201, 0))
    case.send(header(4, last=1))
    case.strip(rows(8))

    # short, long and unterminated camera lines between good lines
    good = rows(8)
    case.send(line(good[0]))
    case.send(line(good[1], last_at=line_beats - 2, beats=line_beats - 1))
    case.send(line(good[1]))
    case.send(line(good[2], last_at=0, beats=1))
    case.send(line(good[2]))
    case.send(line(good[3], beats=line_beats + 1))
    case.send(line(good[3]))
    case.send(line(good[4], beats=2 * line_beats + 3))
    case.send(line(good[4]))
    case.send(line(rows(1)[0], last_at=-1))
    case.send(line(good[5]))
    case.send(line(good[5]))
    case.send(line(good[6], user_at=(3,)))
    case.send(line(good[6]))
    case.send(line(good[7], user_at=(line_beats - 1,)))
    case.send(line(good[7]))
    assert case.last_program().height == 8

    # discarded first line, then new geometry before the strip holds a line
    case.send(line(rows(1)[0], last_at=4, beats=5))
    case.send(geometry_packet(10, border=0, offset=5))
    case.strip(rows(10))
    assert case.last_program().height == 10

    # configuration packets that lose their tlast
    case.send(template_packet(0, positions(5))[:1] + [(positions(5), 0, 0)])
    case.send(template_packet(0, positions(1)))
    case.send(line(rows(1)[0], last_at=-1))
    case.send(program_packet(1))
    case.strip(rows(10))

    # tuser high after the first beat discards the packet, geometry for the
    # next strip
    first, second = rows(2)
    late = [(data, last, 1) for data, last, _ in template_packet(0, positions(5))]
    case.send(late)
    case.send(line(first, user_at=(1, 2)))
    case.send(line(first))
    case.send(header(2, index=1) + payload(NOT_MATCH, 0)[:1] + [(0, 1, 1)])
    case.send(program_packet(1))
    case.send([(data, last, 1) for data, last, _ in geometry_packet(9)])
    case.send(geometry_packet(8, border=1, offset=line_beats - 1))
    case.strip([second] + rows(8))
    assert case.last_program().height == 10 and case.last_program().entries == 2

    # ignored header and payload bits
    case.send(scramble_config(rng, loop_packet(1, LoopEntry(table=CENTER_XOR_MATCH, template=1))))
    case.send(scramble_config(rng, program_packet(1, iterations=2, until_no_change=True)))
    case.strip(rows(8))
    assert case.last_program().height == 8
    return case


# ----------------------------------------------------------------------------
# Cases: reset_pre and reset_post
# ----------------------------------------------------------------------------
def reset_pre(columns):
    case = Case("reset_pre", columns, seed=5)
    rng = case.rng
    width = case.width

    case.send(template_packet(0, ALL_POSITIONS))
    case.send(template_packet(1, 0, ALL_POSITIONS))
    case.send(template_packet(2, positions(4, 7), positions(1)))
    case.send(template_packet(3, positions(3, 5)))
    case.send(loop_packet(0, LoopEntry(table=NOT_MATCH, template=1)))
    case.send(loop_packet(1, LoopEntry(table=MATCH, template=0, count_changed=1)))
    case.send(loop_packet(2, LoopEntry(table=CENTER_XOR_MATCH, template=2, rf_write=1, rf_dest=2)))
    case.send(loop_packet(3, LoopEntry(table=MATCH_OR_RF_A, template=3, rf_a_select=2, rf_dest=2,
                                       rf_write=1)))
    case.send(geometry_packet(32, border=0, offset=3))
    case.send(program_packet(3))
    case.strip(random_image(rng, 32, width, 0.25))

    case.send(geometry_packet(32, border=1, offset=0))
    case.send(program_packet(1, iterations=2, until_no_change=True))
    case.strip(random_image(rng, 32, width))

    case.send(program_packet(3, iterations=1))
    case.strip(random_image(rng, 32, width, 0.75))
    return case


def reset_post(columns):
    case = Case("reset_post", columns, seed=6)
    rng = case.rng
    width = case.width
    line_beats = case.sizes.line_beats

    case.send(template_packet(0, positions(1, 4)))
    case.send(template_packet(1, ALL_POSITIONS))
    case.send(loop_packet(0, LoopEntry(table=CENTER_OR_MATCH, template=1)))
    case.send(loop_packet(1, LoopEntry(table=DELETE_MATCH, template=0, count_changed=1)))
    case.send(geometry_packet(16, border=1, offset=line_beats - 3))
    case.send(program_packet(1, iterations=3))
    case.strip(random_image(rng, 16, width))

    case.send(loop_packet(0, LoopEntry(table=NOT_CENTER, template=1, row_enable=1, row_parity=0)))
    case.send(geometry_packet(16, border=0, offset=1))
    case.send(program_packet(0, iterations=2, until_no_change=True))
    case.strip(random_image(rng, 16, width, 0.25))
    return case


def rest_of_packet(beats, cut):
    """Beats that the bench still sends after a reset cuts the input at beat cut."""
    if cut == 0 or beats[cut - 1][1]:
        return []
    end = cut
    while not beats[end][1]:
        end += 1
    return beats[cut:end + 1]


def with_first_status(beats, bits):
    """Output beats with bits set in the first status word, as the bench expects after a reset."""
    marked = list(beats)
    for i, (data, last, user) in enumerate(marked):
        if user and last:
            marked[i] = (data | bits, last, user)
            break
    return marked


def output_after_reset(pre, post, cut):
    """Output of post after a reset at beat cut of pre, and the flags of the rest of the cut packet."""
    model = ClaModel(pre.columns)
    model.feed(pre.beats_in[:cut])
    model.reset()
    model.feed(rest_of_packet(pre.beats_in, cut))
    bits = model.discard_bits()
    return model.feed(post.beats_in), bits


# The rest of a packet cut by the reset is discarded in the first strip of
# the case sent after it. The bench adds the flag to that strip's status word,
# so every other beat must stay as generated.
def check_reset_independence(pre, post):
    """Expected output of reset_post must not depend on where reset_pre was cut."""
    step = max(1, len(pre.beats_in) // 40)
    for cut in list(range(0, len(pre.beats_in), step)) + [len(pre.beats_in)]:
        output, bits = output_after_reset(pre, post, cut)
        if output != with_first_status(post.beats_out, bits):
            raise RuntimeError(f"{post.name} depends on {pre.name} cut at beat {cut}")


# ----------------------------------------------------------------------------
# Case: stop_rule
# ----------------------------------------------------------------------------
def stop_rule(columns):
    case = Case("stop_rule", columns, seed=7)
    rng = case.rng
    width = case.width
    partition = case.sizes.columns

    case.send(template_packet(0, ALL_POSITIONS))
    case.send(template_packet(1, 0, ALL_POSITIONS))
    case.send(template_packet(2, 0, 0))
    erosion = LoopEntry(table=MATCH, template=0)
    dilation = LoopEntry(table=NOT_MATCH, template=1)
    invert = LoopEntry(table=NOT_CENTER, template=2)
    keep = LoopEntry(table=MATCH, template=2, image_keep=1)

    def bars(height, thickness):
        image = [0] * height
        fill(image, 1, partition - 30, thickness, 60)
        fill(image, 1, 3 * partition - 2, thickness, 40)
        return image

    # entries, iterations, until, image, expected (iterations, settled)
    runs = (
        ((dilation,),        3,   False, random_image(rng, 16, width, 1 / 64), (3, False)),
        ((erosion,),         10,  True,  bars(16, 5),                          (4, True)),
        ((erosion,),         3,   True,  bars(16, 3),                          (3, True)),
        ((invert,),          7,   True,  random_image(rng, 8, width),          (7, False)),
        ((keep,),            5,   True,  random_image(rng, 8, width),          (1, True)),
        ((keep,),            4,   False, random_image(rng, 8, width),          (4, False)),
        ((invert, invert),   5,   True,  random_image(rng, 8, width),          (5, False)),
        ((erosion, keep),    6,   True,  bars(16, 7),                          (5, True)),
        ((invert,),          255, True,  random_image(rng, 8, width),          (255, False)),
    )
    for entries, iterations, until, image, expected in runs:
        for e, entry in enumerate(entries):
            case.send(loop_packet(e, replace(entry, count_changed=e & 1)))
        case.send(geometry_packet(len(image), border=0, offset=rng.randrange(case.sizes.line_beats)))
        case.send(program_packet(len(entries) - 1, iterations, until))
        case.strip(image)
        program = case.last_program()
        assert (program.iterations, program.settled) == expected, (columns, program, expected)
    return case


# ----------------------------------------------------------------------------
# Case: workload
# ----------------------------------------------------------------------------
def workload(columns):
    case = Case("workload", columns, seed=8)
    rng = case.rng

    # geometry stays at reset, so the strip is MAX_ROWS rows
    case.send(template_packet(0, positions(3), positions(5)))
    case.send(template_packet(1, positions(0, 8)))
    case.send(loop_packet(0, LoopEntry(table=CENTER_XOR_MATCH, template=0)))
    case.send(loop_packet(1, LoopEntry(table=combine_table(lambda match, center, rf_a, rf_b: center ^ match ^ rf_a),
                                       template=1, rf_a_select=0, rf_dest=0, rf_write=1, count_changed=1)))
    case.send(program_packet(1, iterations=4))
    case.strip(random_image(rng, case.sizes.max_rows, case.width))
    program = case.last_program()
    assert program.height == case.sizes.max_rows and program.entries * program.iterations == 8
    return case


# ----------------------------------------------------------------------------
# Cases: discard flags
# ----------------------------------------------------------------------------
# The bench resets discard_reset in the middle of this camera line, counting
# full lines from the start of the case.
DISCARD_RESET_LINE = 11


def discard_case(name, columns, seed):
    """Case with an erosion and a dilation entry over strips of height 8."""
    case = Case(name, columns, seed)
    case.send(template_packet(0, ALL_POSITIONS))
    case.send(template_packet(1, 0, ALL_POSITIONS))
    case.send(loop_packet(0, LoopEntry(table=MATCH, template=0)))
    case.send(loop_packet(1, LoopEntry(table=NOT_MATCH, template=1, count_changed=1)))
    case.send(geometry_packet(8, border=0, offset=1))
    case.send(program_packet(1))
    return case


def camera_packet(case, row, beats):
    """Camera line of any length, words taken from row in turn, tlast on its last beat."""
    line_beats = case.sizes.line_beats
    return [((row >> (WORD_BITS * (i % line_beats))) & WORD_MASK, int(i == beats - 1), 0)
            for i in range(beats)]


def config_beats(words):
    return [(word & WORD_MASK, int(i == len(words) - 1), int(i == 0)) for i, word in enumerate(words)]


def packet_words(beats):
    return [data for data, _, _ in beats]


def flagged_strip(case, inserts=None, line=False, config=False, image=None):
    """Strip of height 8, inserts sent before the lines they name, and the flags it must raise."""
    inserts = inserts or {}
    if image is None:
        image = random_image(case.rng, 8, case.width, 0.75)
    for r, row in enumerate(image):
        if r in inserts:
            case.send(inserts[r])
        case.send(camera_lines([row], case.columns))
    program = case.last_program()
    assert program.height == 8, (case.name, case.columns, program)
    assert (program.line_discarded, program.config_discarded) == (line, config), \
        (case.name, case.columns, len(case.model.programs), program)


def counted_image(rng, height, width, count):
    image = [0] * height
    for cell in rng.sample(range(height * width), count):
        image[cell // width] |= 1 << (cell % width)
    return image


def discard_short_line(columns):
    case = discard_case("discard_short_line", columns, seed=11)
    row = case.rng.getrandbits(case.width)
    line_beats = case.sizes.line_beats

    flagged_strip(case, {3: camera_packet(case, row, line_beats - 1)}, line=True)
    flagged_strip(case, {0: camera_packet(case, row, 1)}, line=True)
    return case


def discard_long_line(columns):
    case = discard_case("discard_long_line", columns, seed=12)
    rng = case.rng
    row = rng.getrandbits(case.width)
    line_beats = case.sizes.line_beats

    # a line without tlast runs into the next one
    unterminated = [(data, 0, user) for data, _, user in camera_packet(case, row, line_beats)]
    flagged_strip(case, {5: camera_packet(case, row, line_beats + 1)}, line=True)
    flagged_strip(case, {2: unterminated + camera_packet(case, rng.getrandbits(case.width), line_beats)},
                  line=True)
    flagged_strip(case, {0: camera_packet(case, row, 2 * line_beats + 3)}, line=True)
    return case


def discard_unknown_kind(columns):
    case = discard_case("discard_unknown_kind", columns, seed=13)
    template = packet_words(template_packet(0, positions(4)))

    for kind, length, before in ((0, 2, 0), (15, 1, 4), (5, 3, 7)):
        words = [(kind << 28) | 1] + template[1:] + [0] * (length - 2)
        flagged_strip(case, {before: config_beats(words[:length])}, config=True)
    return case


def discard_wrong_length(columns):
    case = discard_case("discard_wrong_length", columns, seed=14)
    template = packet_words(template_packet(0, positions(4)))
    loop = packet_words(loop_packet(1, LoopEntry(table=NOT_CENTER, template=0)))
    geometry = packet_words(geometry_packet(9, border=1, offset=2))
    program = packet_words(program_packet(0, iterations=3))

    flagged_strip(case, {0: config_beats(template + [0])}, config=True)
    flagged_strip(case, {3: config_beats(loop[:2])}, config=True)
    flagged_strip(case, {0: config_beats(geometry[:1])}, config=True)
    flagged_strip(case, {6: config_beats(program + [program[1]])}, config=True)
    return case


def discard_height_low(columns):
    case = discard_case("discard_height_low", columns, seed=15)
    flagged_strip(case, {0: geometry_packet(7, border=0, offset=1)}, config=True)
    flagged_strip(case, {5: geometry_packet(0, border=1, offset=1)}, config=True)
    flagged_strip(case)
    return case


def discard_height_high(columns):
    case = discard_case("discard_height_high", columns, seed=16)
    flagged_strip(case, {0: geometry_packet(case.sizes.max_rows + 1, border=0, offset=1)}, config=True)
    flagged_strip(case, {6: geometry_packet(511, border=0, offset=1)}, config=True)
    flagged_strip(case)
    return case


def discard_offset(columns):
    case = discard_case("discard_offset", columns, seed=17)
    flagged_strip(case, {0: geometry_packet(8, border=0, offset=case.sizes.line_beats)}, config=True)
    flagged_strip(case, {3: geometry_packet(8, border=1, offset=31)}, config=True)
    flagged_strip(case)
    return case


def discard_zero_iterations(columns):
    case = discard_case("discard_zero_iterations", columns, seed=18)
    flagged_strip(case, {0: program_packet(0, iterations=0, until_no_change=True)}, config=True)
    flagged_strip(case, {7: program_packet(1, iterations=0)}, config=True)
    return case


def discard_clean(columns):
    case = discard_case("discard_clean", columns, seed=19)
    rng = case.rng
    line_beats = case.sizes.line_beats

    # well-formed packets at the limits of their ranges, with ignored bits
    # scrambled
    limits = []
    for packet in (geometry_packet(case.sizes.max_rows, border=0, offset=0),
                   geometry_packet(8, border=1, offset=line_beats - 1),
                   program_packet(1, iterations=255, until_no_change=True),
                   program_packet(1, iterations=1),
                   template_packet(15, ALL_POSITIONS, ALL_POSITIONS)):
        limits += scramble_config(rng, packet)
    flagged_strip(case, {0: limits})
    flagged_strip(case, {4: scramble_config(rng, loop_packet(15, LoopEntry(table=MAJORITY, template=15)))})

    # one step out of range
    flagged_strip(case, {0: geometry_packet(7, border=0, offset=line_beats - 1)}, config=True)
    return case


def discard_both(columns):
    case = discard_case("discard_both", columns, seed=20)
    row = case.rng.getrandbits(case.width)
    line_beats = case.sizes.line_beats

    flagged_strip(case, {2: camera_packet(case, row, 3) + config_beats([0x60000000, 0])},
                  line=True, config=True)
    flagged_strip(case, {0: geometry_packet(case.sizes.max_rows + 1),
                         7: camera_packet(case, row, line_beats + 2)}, line=True, config=True)
    return case


def discard_then_clean(columns):
    case = discard_case("discard_then_clean", columns, seed=21)
    row = case.rng.getrandbits(case.width)
    line_beats = case.sizes.line_beats

    flagged_strip(case, {1: program_packet(0, iterations=0) + camera_packet(case, row, line_beats - 2)},
                  line=True, config=True)
    flagged_strip(case)
    flagged_strip(case, {7: config_beats([0x00000003, 0])}, config=True)
    flagged_strip(case)
    return case


def discard_stall(columns):
    case = discard_case("discard_stall", columns, seed=22)
    row = case.rng.getrandbits(case.width)

    # three entries, so that the count packet cannot slip into the FIFO
    # behind the last rows
    case.send(template_packet(2, positions(1, 4), positions(7)))
    case.send(loop_packet(2, LoopEntry(table=CENTER_XOR_MATCH, template=2, count_changed=1)))
    case.send(program_packet(2))

    # the bench holds the output from strip 0's read-out until strip 1 has
    # loaded, so the short line falls in strip 1's load with strip 0's
    # status word still waiting
    flagged_strip(case)
    flagged_strip(case, {0: camera_packet(case, row, 2), 4: config_beats([0xF0000000, 0, 0])},
                  line=True, config=True)
    return case


def discard_reset(columns):
    case = discard_case("discard_reset", columns, seed=23)
    row = case.rng.getrandbits(case.width)

    # the reset falls in line 3 of the second strip, after its unknown kind
    # and before its short line
    flagged_strip(case, {3: config_beats([0x80000000, 0])}, config=True)
    flagged_strip(case, {1: config_beats([0x90000000, 0]), 5: camera_packet(case, row, 4)},
                  line=True, config=True)
    return case


def discard_reset_post(columns):
    case = discard_case("discard_reset_post", columns, seed=24)
    flagged_strip(case)
    flagged_strip(case)
    return case


def check_discard_reset(pre, post):
    """The rest of the cut line must flag the first strip after the reset, and nothing else."""
    line_beats = pre.sizes.line_beats
    starts = [i for i in range(len(pre.beats_in) - line_beats + 1)
              if (i == 0 or pre.beats_in[i - 1][1]) and not pre.beats_in[i][2]
              and [last for _, last, _ in pre.beats_in[i:i + line_beats]] == [0] * (line_beats - 1) + [1]]
    cut = starts[DISCARD_RESET_LINE] + line_beats // 2

    model = ClaModel(pre.columns)
    model.feed(pre.beats_in[:cut])
    assert model.config_discarded and not model.line_discarded
    output, bits = output_after_reset(pre, post, cut)
    assert bits == 1 << LINE_DISCARD_BIT
    if output != with_first_status(post.beats_out, bits):
        raise RuntimeError(f"{post.name} after a reset in line {DISCARD_RESET_LINE} of {pre.name}")


def discard_alternate(columns):
    case = discard_case("discard_alternate", columns, seed=25)
    row = case.rng.getrandbits(case.width)
    line_beats = case.sizes.line_beats

    long_and_header = camera_packet(case, row, line_beats + 1) + config_beats([0x10000000])
    faults = (
        ({0: camera_packet(case, row, line_beats - 1)}, True,  False),
        ({7: geometry_packet(8, offset=line_beats)},    False, True),
        ({3: long_and_header},                          True,  True),
    )
    for inserts, line, config in faults:
        flagged_strip(case)
        flagged_strip(case, inserts, line, config)
    return case


def late_user(beats, positions):
    """Beats with tuser raised at the given positions."""
    return [(data, last, int(user or i in positions)) for i, (data, last, user) in enumerate(beats)]


def discard_late_user(columns):
    case = discard_case("discard_late_user", columns, seed=27)
    row = case.rng.getrandbits(case.width)
    line_beats = case.sizes.line_beats
    whole_line = camera_packet(case, row, line_beats)

    # each packet would change the strip's result if it took effect
    dilation_as_0 = late_user(template_packet(0, 0, ALL_POSITIONS), (1,))
    flagged_strip(case, {2: dilation_as_0}, config=True)
    flagged_strip(case, {5: late_user(loop_packet(1, LoopEntry(table=MATCH, template=0)), (2,))}, config=True)
    flagged_strip(case, {0: late_user(program_packet(0), (1,))}, config=True)
    flagged_strip(case, {3: late_user(whole_line, (1,))}, line=True)

    # a late tuser on the last beat of line H-1 must not end the load phase
    flagged_strip(case, {7: late_user(whole_line, (line_beats - 1,))}, line=True)
    flagged_strip(case)
    return case


def discard_totals(columns):
    case = Case("discard_totals", columns, seed=26)
    rng = case.rng

    # entry 0 counts every pixel, entry 1 none
    case.send(template_packet(0, 0, 0))
    case.send(loop_packet(0, LoopEntry(table=CENTER, template=0)))
    case.send(loop_packet(1, LoopEntry(table=CENTER, template=0, count_changed=1)))
    case.send(geometry_packet(8, border=1, offset=0))
    case.send(program_packet(1))

    # totals with bits 9 and 10 in every combination
    short = camera_packet(case, 0, 2)
    unknown = config_beats([0x70000000, 0])
    strips = (
        (0x6A5, {2: unknown},           False, True),
        (0x9A5, {0: short, 6: unknown}, True,  True),
        (0x600, {7: short},             True,  False),
        (0x7FF, {},                     False, False),
        (0x4F0, {4: short},             True,  False),
        (0xA5A, {1: unknown},           False, True),
    )
    for total, inserts, line, config in strips:
        flagged_strip(case, inserts, line, config, image=counted_image(rng, 8, case.width, total))
        assert case.beats_out[-3] == (total, 0, 1) and case.beats_out[-2] == (1 << 24, 0, 1)
    return case


# ----------------------------------------------------------------------------
# Cases: resets next to a packet's last beat
# ----------------------------------------------------------------------------
# The bench holds back the last packet of each case until the case's output
# is in, and resets in the cycle after that packet's last beat, or after the
# header for discard_loop_rest. It then sends the rest of the cut packet and
# the case of the same name and _post.
def case_after_reset(pre, name, seed, cut):
    """Case that follows a reset at beat cut of pre, its model left without the rest of the cut packet."""
    case = Case(name, pre.columns, seed)
    case.model.feed(pre.beats_in[:cut])
    case.model.reset()

    # strips of pre stay out of the printed figures
    case.model.programs.clear()
    return case


def check_rest_flag(pre, post, cut, bits):
    """The rest of the packet cut at beat cut adds bits to post's first status word and nothing else."""
    output, rest_bits = output_after_reset(pre, post, cut)
    assert rest_bits == bits, (post.name, post.columns, rest_bits)
    if output != with_first_status(post.beats_out, bits):
        raise RuntimeError(f"{post.name} after a reset at beat {cut} of {pre.name}")


def center_strip(case, invert):
    """Strip of height 8 whose result rows must be its camera rows, or their complement."""
    image = random_image(case.rng, 8, case.width)
    case.strip(image)
    rows = complement(image, case.width) if invert else image
    line_beats = case.sizes.line_beats
    assert case.beats_out[-(8 * line_beats + 2):-2] == camera_lines(rows, case.columns), \
        (case.name, case.columns)


def center_case(name, columns, seed, template):
    """Entry 0 passes the center pixel through the given template, and one strip shows it."""
    case = Case(name, columns, seed)
    case.send(template_packet(template, CENTER_ONLY))
    case.send(loop_packet(0, LoopEntry(table=MATCH, template=template)))
    case.send(geometry_packet(8))
    case.send(program_packet(0))
    center_strip(case, invert=False)
    return case


def reset_after(columns, name, seed, packet):
    """The packet inverts entry 0's result and must take effect, reset or not."""
    pre = center_case(f"reset_after_{name}", columns, seed, template=0)
    pre.send(packet)
    post = case_after_reset(pre, f"reset_after_{name}_post", seed + 1, len(pre.beats_in))
    post.send(geometry_packet(8))
    post.send(program_packet(0))
    center_strip(post, invert=True)
    return [pre, post]


def discard_loop_rest(columns):
    pre = center_case("discard_loop_rest", columns, seed=32, template=5)

    # loop entry 1 with tuser on every beat, whose beats 1 and 2 read as a
    # template packet that swaps template 5's hit and miss
    rest = packet_words(template_packet(5, 0, CENTER_ONLY))
    pre.send(late_user(config_beats([(KIND_LOOP << 28) | 1] + rest), (1, 2)))

    # reset after the header, the rest discarded for its tuser
    cut = len(pre.beats_in) - 2
    post = case_after_reset(pre, "discard_loop_rest_post", 33, cut)
    post.send(geometry_packet(8))
    center_strip(post, invert=False)
    check_rest_flag(pre, post, cut, 1 << CONFIG_DISCARD_BIT)
    return [pre, post]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def build_cases(columns):
    pre = reset_pre(columns)
    post = reset_post(columns)
    check_reset_independence(pre, post)
    discard_pre = discard_reset(columns)
    discard_post = discard_reset_post(columns)
    check_discard_reset(discard_pre, discard_post)
    after_template = reset_after(columns, "template", 28, template_packet(0, 0, CENTER_ONLY))
    after_loop = reset_after(columns, "loop", 30, loop_packet(0, LoopEntry(table=NOT_MATCH, template=0)))
    loop_rest = discard_loop_rest(columns)
    return [directed(columns), random_case(columns, 1), random_case(columns, 2), edges(columns),
            stalls(columns), malformed(columns), pre, post, stop_rule(columns), workload(columns),
            discard_short_line(columns), discard_long_line(columns), discard_unknown_kind(columns),
            discard_wrong_length(columns), discard_height_low(columns), discard_height_high(columns),
            discard_offset(columns), discard_zero_iterations(columns), discard_clean(columns),
            discard_both(columns), discard_then_clean(columns), discard_stall(columns), discard_pre,
            discard_post, discard_alternate(columns), discard_totals(columns),
            discard_late_user(columns)] + after_template + after_loop + loop_rest


def main():
    print(f"{'case':<30} {'in':>7} {'out':>7} {'strips':>6} {'passes':>6} {'cycles':>8}")
    for columns in BUILD_COLUMNS:
        folder = os.path.join(CASE_ROOT, f"c{columns}")
        os.makedirs(folder, exist_ok=True)
        for case in build_cases(columns):
            write_case(case, folder)
            passes = sum(program.entries * program.iterations for program in case.model.programs)
            print(f"c{columns}/{case.name:<25} {len(case.beats_in):>7} {len(case.beats_out):>7} "
                  f"{len(case.model.programs):>6} {passes:>6} {case.estimated_cycles():>8}")


if __name__ == "__main__":
    main()

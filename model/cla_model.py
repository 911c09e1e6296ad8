# ============================================================================
# cla_model.py
# Packet-level reference model of cla_top
# ============================================================================

from dataclasses import dataclass
from typing import NamedTuple

# ----------------------------------------------------------------------------
# Fixed sizes and packet kinds
# ----------------------------------------------------------------------------
PARTITIONS    = 4
WORD_BITS     = 32
WORD_MASK     = 0xFFFFFFFF
BANK_DEPTH    = 512
TABLE_DEPTH   = 16
TOTAL_BITS    = 18

KIND_TEMPLATE = 1
KIND_LOOP     = 2
KIND_GEOMETRY = 3
KIND_PROGRAM  = 4

PACKET_BEATS = {
    KIND_TEMPLATE: 2,
    KIND_LOOP:     3,
    KIND_GEOMETRY: 2,
    KIND_PROGRAM:  2,
}

# Bits that each beat uses. The parser ignores every other bit, and a
# generator may fill them freely.
HEADER_USED_BITS  = 0xF000000F
PAYLOAD_USED_BITS = {
    KIND_TEMPLATE: (0x01FF01FF,),
    KIND_LOOP:     (0x1FFFFFFF, 0x0000000F),
    KIND_GEOMETRY: (0x001F11FF,),
    KIND_PROGRAM:  (0x0001FF0F,),
}

MIN_ROWS = 8

# Status word bits of the discard flags
LINE_DISCARD_BIT   = 9
CONFIG_DISCARD_BIT = 10


class Sizes(NamedTuple):
    columns: int
    words: int
    step_cycles: int
    max_rows: int
    line_beats: int
    image_columns: int


def sizes(columns=128):
    if columns % WORD_BITS or not 96 <= columns <= 160:
        raise ValueError(f"COLUMNS {columns} is not a multiple of 32 from 96 to 160")
    words = columns // WORD_BITS
    step_cycles = (words + 1) // 2
    return Sizes(columns, words, step_cycles, BANK_DEPTH // step_cycles,
                 PARTITIONS * words, PARTITIONS * columns)


# ----------------------------------------------------------------------------
# Configuration records
# ----------------------------------------------------------------------------
@dataclass(frozen=True)
class Template:
    hit: int = 0
    miss: int = 0


@dataclass(frozen=True)
class LoopEntry:
    table: int = 0
    template: int = 0
    rf_a_select: int = 0
    rf_b_select: int = 0
    rf_dest: int = 0
    rf_write: int = 0
    image_keep: int = 0
    count_changed: int = 0
    row_enable: int = 0
    row_parity: int = 0
    col_enable: int = 0
    col_parity: int = 0


class ProgramRecord(NamedTuple):
    height: int
    entries: int
    iterations: int
    until_no_change: bool
    settled: bool
    line_discarded: bool
    config_discarded: bool


def combine_table(function):
    """Combine table from function(match, center, rf_a, rf_b) -> 0 or 1."""
    table = 0
    for index in range(16):
        bits = [(index >> bit) & 1 for bit in range(4)]
        if function(*bits) & 1:
            table |= 1 << index
    return table


def operation_word(template, entry):
    fields = [
        (template.hit,        0),
        (template.miss,       9),
        (entry.table,         18),
        (entry.rf_a_select,   34),
        (entry.rf_b_select,   36),
        (entry.rf_dest,       38),
        (entry.rf_write,      40),
        (entry.image_keep,    41),
        (entry.row_enable,    42),
        (entry.row_parity,    43),
        (entry.col_enable,    44),
        (entry.col_parity,    45),
        (entry.count_changed, 46),
    ]
    word = 0
    for value, position in fields:
        word |= value << position
    return word


# ----------------------------------------------------------------------------
# Packet builders
# ----------------------------------------------------------------------------
def _config_packet(kind, index, payload):
    beats = [((kind << 28) | (index & 0xF), 0, 1)]
    for position, data in enumerate(payload):
        beats.append((data & WORD_MASK, int(position == len(payload) - 1), 0))
    return beats


def template_packet(index, hit, miss=0):
    return _config_packet(KIND_TEMPLATE, index, [(hit & 0x1FF) | ((miss & 0x1FF) << 16)])


def loop_packet(index, entry):
    first = (entry.table & 0xFFFF) \
        | (entry.template & 0xF) << 16 \
        | (entry.rf_a_select & 3) << 20 \
        | (entry.rf_b_select & 3) << 22 \
        | (entry.rf_dest & 3) << 24 \
        | (entry.rf_write & 1) << 26 \
        | (entry.image_keep & 1) << 27 \
        | (entry.count_changed & 1) << 28
    second = (entry.row_enable & 1) \
        | (entry.row_parity & 1) << 1 \
        | (entry.col_enable & 1) << 2 \
        | (entry.col_parity & 1) << 3
    return _config_packet(KIND_LOOP, index, [first, second])


def geometry_packet(height, border=0, offset=0):
    return _config_packet(KIND_GEOMETRY, 0,
                          [(height & 0x1FF) | (border & 1) << 12 | (offset & 0x1F) << 16])


def program_packet(last_entry, iterations=1, until_no_change=False):
    return _config_packet(KIND_PROGRAM, 0,
                          [(last_entry & 0xF) | (iterations & 0xFF) << 8 | int(until_no_change) << 16])


def camera_lines(image, columns=128):
    """Beats of one camera line for every row of image (bit c of a row is column c)."""
    line_beats = sizes(columns).line_beats
    beats = []
    for row in image:
        for i in range(line_beats):
            beats.append(((row >> (WORD_BITS * i)) & WORD_MASK, int(i == line_beats - 1), 0))
    return beats


# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------
class ClaModel:

    def __init__(self, columns=128):
        self.sizes = sizes(columns)
        self.mask = (1 << self.sizes.image_columns) - 1
        self.even_columns = int("01" * (self.sizes.image_columns // 2), 2)
        self.templates = [None] * TABLE_DEPTH
        self.loop_store = [None] * TABLE_DEPTH
        self.programs = []
        self.reset()

    def reset(self):
        """Reset state: the template table and loop store keep their contents."""
        self.height = self.sizes.max_rows
        self.border = 0
        self.offset = 0
        self.last_entry = 0
        self.iterations = 1
        self.until_no_change = False
        self.packet = []
        self.packet_is_config = False
        self.packet_late_user = False
        self.rows = []
        self.strip_geometry = (self.height, self.border, self.offset)
        self.line_discarded = False
        self.config_discarded = False

    def feed(self, beats):
        output = []
        for data, last, user in beats:
            output += self._accept(data & WORD_MASK, bool(last), bool(user))
        return output

    # ------------------------------------------------------------------------
    # Input parser
    # ------------------------------------------------------------------------
    def _accept(self, data, last, user):
        if not self.packet:
            self.packet_is_config = user
            self.packet_late_user = False
            if not user and not self.rows:
                self.strip_geometry = (self.height, self.border, self.offset)
        elif user:
            self.packet_late_user = True
        self.packet.append(data)
        if not last:
            return []

        packet = self.packet
        self.packet = []
        if self.packet_is_config:
            if self.packet_late_user or not self._configure(packet):
                self.config_discarded = True
            return []

        # A long line is decided at its beat LINE_BEATS-1 rather than here,
        # but a reset in between drops the flag either way.
        if self.packet_late_user or len(packet) != self.sizes.line_beats:
            self.line_discarded = True
            return []

        row = 0
        for i, word in enumerate(packet):
            row |= word << (WORD_BITS * i)
        self.rows.append(row)
        if len(self.rows) < self.strip_geometry[0]:
            return []

        # The next strip's load starts here. Every later beat, and so every
        # later discard, is owed to it, however long this strip's count
        # packet waits at the output.
        output = self._run_program()
        self.rows = []
        self.line_discarded = False
        self.config_discarded = False
        return output

    def discard_bits(self):
        """Status word bits of the discards in the strip in load."""
        return int(self.line_discarded) << LINE_DISCARD_BIT | int(self.config_discarded) << CONFIG_DISCARD_BIT

    def _configure(self, packet):
        header = packet[0]
        kind = header >> 28
        index = header & 0xF
        if PACKET_BEATS.get(kind) != len(packet):
            return False
        payload = packet[1]

        if kind == KIND_TEMPLATE:
            self.templates[index] = Template(hit=payload & 0x1FF, miss=(payload >> 16) & 0x1FF)

        elif kind == KIND_LOOP:
            flags = packet[2]
            self.loop_store[index] = LoopEntry(
                table=payload & 0xFFFF,
                template=(payload >> 16) & 0xF,
                rf_a_select=(payload >> 20) & 3,
                rf_b_select=(payload >> 22) & 3,
                rf_dest=(payload >> 24) & 3,
                rf_write=(payload >> 26) & 1,
                image_keep=(payload >> 27) & 1,
                count_changed=(payload >> 28) & 1,
                row_enable=flags & 1,
                row_parity=(flags >> 1) & 1,
                col_enable=(flags >> 2) & 1,
                col_parity=(flags >> 3) & 1,
            )

        elif kind == KIND_GEOMETRY:
            height = payload & 0x1FF
            offset = (payload >> 16) & 0x1F
            if not (MIN_ROWS <= height <= self.sizes.max_rows and offset < self.sizes.line_beats):
                return False
            self.height = height
            self.border = (payload >> 12) & 1
            self.offset = offset

        elif kind == KIND_PROGRAM:
            iterations = (payload >> 8) & 0xFF
            if iterations == 0:
                return False
            self.last_entry = payload & 0xF
            self.iterations = iterations
            self.until_no_change = bool((payload >> 16) & 1)
        return True

    # ------------------------------------------------------------------------
    # Program
    # ------------------------------------------------------------------------
    def _run_program(self):
        height, border, offset = self.strip_geometry

        # Neither table is reset, so an entry never written has no defined
        # content and the model refuses it rather than guess.
        operations = []
        for e in range(self.last_entry + 1):
            entry = self.loop_store[e]
            if entry is None:
                raise ValueError(f"program reads loop-store entry {e}, which was never written")
            template = self.templates[entry.template]
            if template is None:
                raise ValueError(f"loop-store entry {e} names template {entry.template}, which was never written")
            operations.append((template, entry))

        # Iterations
        rows = self.rows
        totals = [0] * len(operations)
        ran = 0
        settled = False
        while ran < self.iterations:
            changed = False
            for e, (template, entry) in enumerate(operations):
                rows, totals[e], pass_changed = self.evaluate_pass(rows, template, entry, border)
                changed |= pass_changed
            ran += 1
            if self.until_no_change and not changed:
                settled = True
                break

        self.programs.append(ProgramRecord(height, len(operations), ran, self.until_no_change, settled,
                                           self.line_discarded, self.config_discarded))
        return self._read_out(rows, offset) + self._count_packet(totals, ran, settled)

    def evaluate_pass(self, rows, template, entry, border):
        """One pass over the rows, giving the new rows, the pass total and the changed flag."""
        mask = self.mask
        edge_row = mask if border else 0
        west_fill = border
        east_fill = border << (self.sizes.image_columns - 1)
        if not entry.col_enable:
            column_field = mask
        elif entry.col_parity:
            column_field = mask ^ self.even_columns
        else:
            column_field = self.even_columns

        registers = [0, 0, 0, 0]
        results = []
        total = 0
        changed_any = False
        height = len(rows)

        for r in range(height):
            north = rows[r - 1] if r > 0 else edge_row
            center = rows[r]
            south = rows[r + 1] if r + 1 < height else edge_row

            # window positions 3v+u, u = 0 west
            window = []
            for line in (north, center, south):
                window += [((line << 1) & mask) | west_fill, line, (line >> 1) | east_fill]

            match = mask
            for n in range(9):
                if (template.hit >> n) & 1:
                    match &= window[n]
                if (template.miss >> n) & 1:
                    match &= ~window[n]

            planes = (match, center, registers[entry.rf_a_select], registers[entry.rf_b_select])
            combine = 0
            for index in range(16):
                if (entry.table >> index) & 1:
                    term = mask
                    for bit, plane in enumerate(planes):
                        term &= plane if (index >> bit) & 1 else ~plane
                    combine |= term

            in_row = not entry.row_enable or (r & 1) == entry.row_parity
            subfield = column_field if in_row and not entry.image_keep else 0
            result = (combine & subfield) | (center & ~subfield)
            if entry.rf_write:
                registers[entry.rf_dest] = combine

            changed = result ^ center
            total += (changed if entry.count_changed else result).bit_count()
            changed_any |= changed != 0
            results.append(result)

        return results, total, changed_any

    # ------------------------------------------------------------------------
    # Read-out
    # ------------------------------------------------------------------------
    def _read_out(self, rows, offset):
        line_beats = self.sizes.line_beats
        beats = []
        for row in rows:
            for i in range(line_beats):
                word = (i + offset) % line_beats
                beats.append(((row >> (WORD_BITS * word)) & WORD_MASK, int(i == line_beats - 1), 0))
        return beats

    def _count_packet(self, totals, ran, settled):
        beats = []
        for e, total in enumerate(totals):
            if total >> TOTAL_BITS:
                raise ValueError(f"pass total {total} does not fit the count word")
            beats.append(((e << 24) | total, 0, 1))
        beats.append(((0xF << 28) | self.discard_bits() | (int(settled) << 8) | ran, 1, 1))
        return beats

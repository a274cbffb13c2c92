# ==========================================================================
# packets.py: CRC-32, configuration packets and status beats
# ==========================================================================

from dataclasses import dataclass

from bitmap import FRAME_WORDS, ROWS

MASK64 = (1 << 64) - 1

OP_WRITE = 1
OP_READ  = 2
OP_START = 3

CODE_DONE          = 0
CODE_HEADER_CRC    = 1
CODE_RESERVED      = 2
CODE_OPERATION     = 3
CODE_FRAME         = 4
CODE_COUNT         = 5
CODE_EARLY_LAST    = 6
CODE_MISSING_LAST  = 7
CODE_PACKET_CRC    = 8
CODE_START_REFUSED = 9
CODE_ABORTED       = 15

# --------------------------------------------------------------------------
# CRC-32
# --------------------------------------------------------------------------


def _crc_table():
    table = []
    for byte in range(256):
        value = byte
        for _ in range(8):
            value = (value >> 1) ^ (0xEDB88320 if value & 1 else 0)
        table.append(value)
    return table


CRC_TABLE = _crc_table()


def crc32_words(words):
    """CRC-32 over 64-bit words, each as eight bytes, low byte first."""
    crc = 0xFFFFFFFF
    for word in words:
        for shift in range(0, 64, 8):
            crc = (crc >> 8) ^ CRC_TABLE[(crc ^ (word >> shift)) & 0xFF]
    return crc ^ 0xFFFFFFFF

# --------------------------------------------------------------------------
# Header
# --------------------------------------------------------------------------


@dataclass
class Header:
    op: int
    frame: int = 0
    count: int = 0
    drain: int = 0
    tag: int = 0
    reserved0: int = 0
    reserved1: int = 0
    reserved2: int = 0
    crc: int = None

    def word0(self):
        return ((self.op & 0xF)
                | (self.reserved0 & 0xF) << 4
                | (self.frame & 0xF) << 8
                | (self.reserved1 & 0xF) << 12
                | (self.count & 0xFFFF) << 16
                | (self.drain & 0xFFFF) << 32
                | (self.tag & 0xFFFF) << 48)

    def word1(self):
        crc = crc32_words([self.word0()]) if self.crc is None else self.crc
        return (crc & 0xFFFFFFFF) | (self.reserved2 & 0xFFFFFFFF) << 32

    def words(self):
        return [self.word0(), self.word1()]


def header_for(op, frame=0, drain=0, tag=0):
    count = FRAME_WORDS if op in (OP_WRITE, OP_READ) else 0
    return Header(op=op, frame=frame, count=count, drain=drain, tag=tag)


def parse_header(word0, word1):
    return Header(op=word0 & 0xF,
                  reserved0=(word0 >> 4) & 0xF,
                  frame=(word0 >> 8) & 0xF,
                  reserved1=(word0 >> 12) & 0xF,
                  count=(word0 >> 16) & 0xFFFF,
                  drain=(word0 >> 32) & 0xFFFF,
                  tag=(word0 >> 48) & 0xFFFF,
                  crc=word1 & 0xFFFFFFFF,
                  reserved2=(word1 >> 32) & 0xFFFFFFFF)


def header_code(header, header_has_last=False):
    """Status code of the header checks, 0 if every check passes."""
    if crc32_words([header.word0()]) != header.crc:
        return CODE_HEADER_CRC
    if header.reserved0 or header.reserved1 or header.reserved2:
        return CODE_RESERVED
    if header.op not in (OP_WRITE, OP_READ, OP_START):
        return CODE_OPERATION
    if header.frame > 7:
        return CODE_FRAME
    expected = FRAME_WORDS if header.op in (OP_WRITE, OP_READ) else 0
    if header.count != expected:
        return CODE_COUNT
    if header_has_last:
        return CODE_EARLY_LAST
    return CODE_DONE

# --------------------------------------------------------------------------
# Rows and words
# --------------------------------------------------------------------------


def rows_to_words(rows):
    words = []
    for row in rows:
        words.append(row & MASK64)
        words.append(row >> 64 & MASK64)
    return words


def words_to_rows(words):
    if len(words) != FRAME_WORDS:
        raise ValueError(f"a frame has {FRAME_WORDS} words, got {len(words)}")
    return [words[2 * r] | words[2 * r + 1] << 64 for r in range(ROWS)]

# --------------------------------------------------------------------------
# Packets as beats of (data, last, user)
# --------------------------------------------------------------------------


def header_beat(header):
    return header.word0() | header.word1() << 64


def write_packet(frame, rows, drain=0, tag=0):
    header = header_for(OP_WRITE, frame, drain, tag)
    crc = crc32_words(header.words() + rows_to_words(rows))
    beats = [(header_beat(header), 0, 1)]
    beats += [(row, 0, 1) for row in rows]
    beats.append((crc, 1, 1))
    return beats


def read_packet(frame, drain=0, tag=0):
    header = header_for(OP_READ, frame, drain, tag)
    return [(header_beat(header), 0, 1), (crc32_words(header.words()), 1, 1)]


def start_packet(drain=0, tag=0):
    header = header_for(OP_START, 0, drain, tag)
    return [(header_beat(header), 0, 1), (crc32_words(header.words()), 1, 1)]


def fabric_load(frames_rows, tag=0):
    """Write every frame, then start."""
    beats = []
    for frame, rows in enumerate(frames_rows):
        beats += write_packet(frame, rows, tag=tag + frame)
    beats += start_packet(tag=tag + len(frames_rows))
    return beats

# --------------------------------------------------------------------------
# Status beat
# --------------------------------------------------------------------------


@dataclass
class Status:
    op: int
    code: int
    frame: int
    tag: int
    valid_flags: int
    running: int
    dropped: int = 0
    read_crc: int = 0
    discarded: int = 0


def encode_status(status):
    return ((status.op & 0xF)
            | (status.code & 0xF) << 4
            | (status.frame & 0xF) << 8
            | (status.tag & 0xFFFF) << 16
            | (status.valid_flags & 0xFF) << 32
            | (status.running & 1) << 40
            | min(status.dropped, 0xFFFF) << 48
            | (status.read_crc & 0xFFFFFFFF) << 64
            | min(status.discarded, 0xFFFF) << 96)


def decode_status(beat):
    """Fields of a status beat; raises ValueError if a zero field is set."""
    zero_fields = (beat >> 12 & 0xF) | (beat >> 41 & 0x7F) | (beat >> 112)
    if zero_fields:
        raise ValueError(f"status beat {beat:032x} has a nonzero reserved field")
    return Status(op=beat & 0xF,
                  code=beat >> 4 & 0xF,
                  frame=beat >> 8 & 0xF,
                  tag=beat >> 16 & 0xFFFF,
                  valid_flags=beat >> 32 & 0xFF,
                  running=beat >> 40 & 1,
                  dropped=beat >> 48 & 0xFFFF,
                  read_crc=beat >> 64 & 0xFFFFFFFF,
                  discarded=beat >> 96 & 0xFFFF)


def aborted_beat():
    return encode_status(Status(op=0, code=CODE_ABORTED, frame=0, tag=0, valid_flags=0,
                                running=0))

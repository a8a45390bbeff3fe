from dataclasses import dataclass, field
from math import isqrt

LINE_PIXELS = 512
LINE_BEATS = 256
BACKGROUND = 10
EDGE_WORD = 0xFFFFFF
T_MAX = 0xFFFFFF
STATUS_LINE_ERROR = 1 << 8
STATUS_FRAME_ERROR = 1 << 9


@dataclass
class Config:
    guard: int = 3
    recip: int = 0
    floor: int = 0xFFFF
    table: list = field(default_factory=lambda: [0] * 64)


def null_config():
    return Config(guard=3, recip=0, floor=0xFFFF, table=[0] * 64)


def reciprocal(guard):
    return round((1 << 18) / (441 - guard * guard))


# ARITHMETIC

def level(value):
    position = value.bit_length() - 1
    fraction = ((value << 4) >> position) & 0xF
    return 16 * position + fraction


def table_index(sigma, mean):
    if sigma == 0 or mean == 0:
        return 0
    return min(max(level(sigma) - level(mean) + 96, 0), 63)


def threshold(s1, s2, config):
    mean = (s1 * config.recip) >> 10
    moment = (s2 * config.recip) >> 10
    variance = max(moment - ((mean * mean) >> 8), 0)
    sigma = isqrt(variance)
    scale = config.table[table_index(sigma, mean)]
    return min(mean + ((scale * sigma) >> 8), T_MAX)


def decision(pixel, s1, s2, config):
    t = threshold(s1, s2, config)
    flag = pixel * 256 > t and pixel > config.floor
    return (int(flag) << 24) | t


def hollow_sums(rows, row, guard):
    """Ring sums S1, S2 for every column of one row; rows r-10..r+10 must exist."""
    half = guard // 2
    column_s1 = [0] * LINE_PIXELS
    column_s2 = [0] * LINE_PIXELS
    guard_s1 = [0] * LINE_PIXELS
    guard_s2 = [0] * LINE_PIXELS
    for offset in range(-BACKGROUND, BACKGROUND + 1):
        line = rows[row + offset]
        inner = abs(offset) <= half
        for column, pixel in enumerate(line):
            square = pixel * pixel
            column_s1[column] += pixel
            column_s2[column] += square
            if inner:
                guard_s1[column] += pixel
                guard_s2[column] += square
    s1 = [0] * LINE_PIXELS
    s2 = [0] * LINE_PIXELS
    for column in range(BACKGROUND, LINE_PIXELS - BACKGROUND):
        outer = range(column - BACKGROUND, column + BACKGROUND + 1)
        inner = range(column - half, column + half + 1)
        s1[column] = sum(column_s1[i] for i in outer) - sum(guard_s1[i] for i in inner)
        s2[column] = sum(column_s2[i] for i in outer) - sum(guard_s2[i] for i in inner)
    return s1, s2


def row_decisions(rows, row, config, interior_row):
    if not interior_row:
        return [EDGE_WORD] * LINE_PIXELS
    s1, s2 = hollow_sums(rows, row, config.guard)
    words = [EDGE_WORD] * LINE_PIXELS
    for column in range(BACKGROUND, LINE_PIXELS - BACKGROUND):
        words[column] = decision(rows[row][column], s1[column], s2[column], config)
    return words


def frame_decisions(image, config):
    """Decision words of a whole frame given as a list of 512-pixel rows."""
    height = len(image)
    return [row_decisions(image, row, config, BACKGROUND <= row < height - BACKGROUND)
            for row in range(height)]


# STREAM MODEL

@dataclass
class OutputBeat:
    data: int
    last: bool
    first: bool
    frame: int
    row: int
    beat: int
    release: tuple         # (segment, line, beat) whose transfer releases this beat


@dataclass
class Frame:
    number: int
    config: Config
    first_line: int
    rows: list = field(default_factory=list)
    emitted: int = 0


class CfarModel:
    """Feed stimulus events in order; read segments and status afterwards.

    A segment is the output between two core resets. Within a segment the
    block must deliver the listed beats exactly and in order; a core reset
    cuts the segment, so the block may have delivered only a prefix of it.
    """

    def __init__(self):
        self.segments = [[]]
        self.segment_lines = [[]]  # per line: 256 stimulus indices, None for pad or flush
        self.lines = self.segment_lines[-1]
        self.active = null_config()
        self.pending = None
        self.frame = None
        self.frame_count = 0
        self.line = []
        self.sources = []
        self.status = 0
        self.pixels = 0
        self.detections = 0

    # stimulus events

    def beat(self, data, last, user, index):
        if user and self.frame is not None and self.line:
            self.status |= STATUS_FRAME_ERROR
            self._pad_line()
        if user and (self.frame is None or not self.line):
            self._start_frame()
        if self.frame is None:
            return
        column = len(self.line) // 2
        if bool(last) != (column == LINE_BEATS - 1):
            self.status |= STATUS_LINE_ERROR
        self.line += [data & 0xFFFF, (data >> 16) & 0xFFFF]
        self.sources.append(index)
        self.pixels += 2
        if len(self.line) == LINE_PIXELS:
            self._end_line()

    def flush(self):
        if self.frame is None:
            return
        if self.line:
            self._pad_line()
        self._close_frame()
        for _ in range(BACKGROUND):
            self.lines.append(None)
        self.frame = None

    def commit(self, config):
        if self.pending is None:
            self.pending = config

    def core_reset(self):
        if self.frame is not None and self.line:
            # decisions of the partial line may have left before the reset
            partial = self.line + [0] * (LINE_PIXELS - len(self.line))
            self.frame.rows.append(partial)
            self.lines.append(self.sources + [None] * (LINE_BEATS - len(self.sources)))
            self._emit_ready()
        self.frame = None
        self.line = []
        self.sources = []
        self.segment_lines.append([])
        self.lines = self.segment_lines[-1]
        self.active = null_config()
        self.segments.append([])
        self.pixels = 0
        self.detections = 0

    def fabric_reset(self):
        self.pending = None
        self.status = 0

    def clear_status(self, bits):
        self.status &= ~bits

    # internals

    def _start_frame(self):
        if self.frame is not None:
            self._close_frame()
        if self.pending is not None:
            self.active = self.pending
            self.pending = None
        self.frame = Frame(self.frame_count, self.active, len(self.lines))
        self.frame_count += 1

    def _pad_line(self):
        missing = LINE_BEATS - len(self.sources)
        self.line += [0] * (LINE_PIXELS - len(self.line))
        self.sources += [None] * missing
        self._end_line()

    def _end_line(self):
        self.frame.rows.append(self.line)
        self.lines.append(self.sources)
        self.line = []
        self.sources = []
        self._emit_ready()

    def _emit_ready(self):
        frame = self.frame
        while frame.emitted + BACKGROUND < len(frame.rows):
            row = frame.emitted
            self._emit_row(frame, row, row >= BACKGROUND)
            frame.emitted += 1

    def _close_frame(self):
        frame = self.frame
        while frame.emitted < len(frame.rows):
            self._emit_row(frame, frame.emitted, False)
            frame.emitted += 1

    def _emit_row(self, frame, row, interior):
        words = row_decisions(frame.rows, row, frame.config, interior)
        segment = self.segments[-1]
        release_line = frame.first_line + row + BACKGROUND
        for beat in range(LINE_BEATS):
            low = words[2 * beat]
            high = words[2 * beat + 1]
            self.detections += (low >> 24) + (high >> 24)
            segment.append(OutputBeat(
                data=(high << 32) | low,
                last=beat == LINE_BEATS - 1,
                first=row == 0 and beat == 0,
                frame=frame.number,
                row=row,
                beat=beat,
                release=(len(self.segments) - 1, release_line, min(beat + 5, LINE_BEATS - 1)),
            ))

    def release_index(self, release):
        segment, line, beat = release
        lines = self.segment_lines[segment]
        if line >= len(lines) or lines[line] is None:
            return None
        return lines[line][beat]

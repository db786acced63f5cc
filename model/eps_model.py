"""Reference model of the Smiltene-EPS speckle smoother, at frame and at stream level."""

import math
from collections import namedtuple

import numpy as np

TAPS = 9
HALF = TAPS // 2
DIRECTIONS = 8
LATENCY = 8
LATENCY_BOUND = 14
BORDER_SLOTS = 4
MAX_PERIOD = 65535
WEIGHTS = (1, 8, 28, 56, 70, 56, 28, 8, 1)
MAX_LINE_LENGTH = 512
MAX_FRAME_LINES = 1024
MAX_GAIN = 63
RESET_REGISTERS = (512, 512, 0x10, 0, 0)

STATUS_BITS = {
    "SOF_IN_LINE": 1,
    "LINE_GAP": 2,
    "FRAME_SHORT": 3,
    "FLUSH_CUT": 4,
    "UNFRAMED": 5,
    "TLAST_ERR": 6,
}

# Tap table as printed in the specification, k = -4 .. 4, as (dx, dy)
PRINTED_TAPS = (
    ((-4, 0), (-3, 0), (-2, 0), (-1, 0), (0, 0), (1, 0), (2, 0), (3, 0), (4, 0)),
    ((-4, -2), (-3, -1), (-2, -1), (-1, 0), (0, 0), (1, 0), (2, 1), (3, 1), (4, 2)),
    ((-4, -4), (-3, -3), (-2, -2), (-1, -1), (0, 0), (1, 1), (2, 2), (3, 3), (4, 4)),
    ((-2, -4), (-1, -3), (-1, -2), (0, -1), (0, 0), (0, 1), (1, 2), (1, 3), (2, 4)),
    ((0, -4), (0, -3), (0, -2), (0, -1), (0, 0), (0, 1), (0, 2), (0, 3), (0, 4)),
    ((2, -4), (1, -3), (1, -2), (0, -1), (0, 0), (0, 1), (-1, 2), (-1, 3), (-2, 4)),
    ((4, -4), (3, -3), (2, -2), (1, -1), (0, 0), (-1, 1), (-2, 2), (-3, 3), (-4, 4)),
    ((4, -2), (3, -1), (2, -1), (1, 0), (0, 0), (-1, 0), (-2, 1), (-3, 1), (-4, 2)),
)

# Across taps (x_a, x_b) as printed
PRINTED_ACROSS = (
    ((0, 1), (0, -1)),
    ((0, 1), (0, -1)),
    ((-1, 1), (1, -1)),
    ((-1, 0), (1, 0)),
    ((1, 0), (-1, 0)),
    ((1, 0), (-1, 0)),
    ((1, 1), (-1, -1)),
    ((0, 1), (0, -1)),
)


def nearest(value):
    # A tie here would make the table depend on the rounding rule, so it is refused.
    if abs(abs(value - math.floor(value)) - 0.5) < 1e-9:
        raise ValueError(f"tap coordinate {value} is a rounding tie")
    return int(math.floor(value + 0.5))


def direction_taps(direction):
    angle = math.radians(180.0 * direction / DIRECTIONS)
    vx, vy = math.cos(angle), math.sin(angle)
    scale = max(abs(vx), abs(vy))
    return tuple((nearest(k * vx / scale), nearest(k * vy / scale)) for k in range(-HALF, HALF + 1))


TAP_TABLE = tuple(direction_taps(d) for d in range(DIRECTIONS))
ACROSS = tuple(
    (TAP_TABLE[(d + 4) % DIRECTIONS][HALF + 1], TAP_TABLE[(d + 4) % DIRECTIONS][HALF - 1])
    for d in range(DIRECTIONS)
)
POSITIONS = tuple(sorted(set(p for taps in TAP_TABLE for p in taps) | set(p for pair in ACROSS for p in pair)))

if TAP_TABLE != PRINTED_TAPS:
    raise RuntimeError("tap table from the angles differs from the printed table")
if ACROSS != PRINTED_ACROSS:
    raise RuntimeError("across taps from the angles differ from the printed list")
if len(POSITIONS) != 57:
    raise RuntimeError(f"{len(POSITIONS)} window positions in use, 57 expected")


# Frame level

def check_frame(pixels, gain):
    pixels = np.asarray(pixels)
    if pixels.ndim != 2:
        raise ValueError("a frame is a two-dimensional array of rows")
    rows, columns = pixels.shape
    if not (1 <= rows <= MAX_FRAME_LINES and 1 <= columns <= MAX_LINE_LENGTH):
        raise ValueError(f"frame of {rows} x {columns} is outside FRAME_LINES or LINE_LENGTH")
    if pixels.min() < 0 or pixels.max() > 255:
        raise ValueError("pixels must be 8-bit unsigned")
    if not 0 <= gain <= MAX_GAIN:
        raise ValueError(f"gain {gain} does not fit 6 bits")
    return pixels.astype(np.int64)


def filter_frame(pixels, gain, detail=False):
    """Output frame for one input frame (rows x LINE_LENGTH) at GAIN value gain."""
    pixels = check_frame(pixels, gain)
    rows, columns = pixels.shape

    # Window position (dx, dy) of every output pixel, border replicated
    padded = np.pad(pixels, HALF, mode="edge")

    def at(dx, dy):
        return padded[HALF - dy:HALF - dy + rows, HALF + dx:HALF + dx + columns]

    centre = at(0, 0)
    variance = np.empty((DIRECTIONS, rows, columns), np.int64)
    numerator = np.empty((DIRECTIONS, rows, columns), np.int64)
    for d, taps in enumerate(TAP_TABLE):
        values = [at(dx, dy) for dx, dy in taps]
        s1 = sum(values)
        s2 = sum(v * v for v in values)
        variance[d] = TAPS * s2 - s1 * s1
        smooth = sum(w * v for w, v in zip(WEIGHTS, values))
        across_a, across_b = (at(dx, dy) for dx, dy in ACROSS[d])
        numerator[d] = smooth + 16 * gain * (2 * centre - across_a - across_b)

    # np.argmin returns the first minimum, so ties go to the lower direction
    direction = np.argmin(variance, axis=0)
    chosen = np.take_along_axis(numerator, direction[None], axis=0)[0]
    output = np.clip((chosen + 128) // 256, 0, 255).astype(np.uint8)
    if detail:
        return output, {"variance": variance, "numerator": numerator, "direction": direction, "chosen": chosen}
    return output


def output_frame(pixels, gain, bypass=False):
    """Output frame of a frame that copied GAIN value gain and BYPASS value bypass."""
    if bypass:
        # The output register takes the centre tap, which is the input pixel at every border
        return check_frame(pixels, gain).astype(np.uint8)
    return filter_frame(pixels, gain)


# Stream level

Beat = namedtuple("Beat", "cycle data tuser tlast registers", defaults=(None,))
Beat.__doc__ = ("An accepted input transfer. registers, when given, is (LINE_LENGTH, FRAME_LINES, GAIN), "
                "(LINE_LENGTH, FRAME_LINES, GAIN, BYPASS) or (LINE_LENGTH, FRAME_LINES, GAIN, BYPASS, HOLD) "
                "from then on.")

Write = namedtuple("Write", "cycle address data strobe", defaults=(0xF,))
Write.__doc__ = ("A register write with its handshake at core edge cycle. An AXI reset is given as a Write "
                 "with address None at the edge after which its internal reset clears the registers.")

Output = namedtuple("Output", "cycle row column data tuser tlast slot")
Output.__doc__ = "A transferred output pixel. cycle is the edge where m_axis_tvalid is sampled high."

CUT_FLAGS = {"LINE": "SOF_IN_LINE", "BORDER": "LINE_GAP", "GAP": "FRAME_SHORT", "FLUSH": "FLUSH_CUT"}

OKAY = 0
SLVERR = 2


class Registers:
    """The register slave's writable fields and its answers, without the STATUS flags."""

    def __init__(self, settings=RESET_REGISTERS):
        self.reset()
        self.set(settings)

    def reset(self):
        self.line_length, self.frame_lines, self.gain, self.bypass, self.hold = RESET_REGISTERS

    def set(self, settings):
        values = tuple(settings) + self.settings()[len(settings):]
        self.line_length, self.frame_lines, self.gain, self.bypass, self.hold = values

    def settings(self):
        return (self.line_length, self.frame_lines, self.gain, self.bypass, self.hold)

    def read(self, address, status=0, core_in_reset=False):
        """(rdata, rresp) of a read; status is STATUS as the core holds it."""
        index = (address >> 2) & 0x3F
        if index == 0:
            return self.line_length, OKAY
        if index == 1:
            return self.frame_lines, OKAY
        if index == 2:
            return self.gain, OKAY
        if index == 3:
            return (0, SLVERR) if core_in_reset else (status & 0x7F, OKAY)
        if index == 4:
            return self.bypass, OKAY
        if index == 6:
            return self.hold, OKAY
        return 0, SLVERR

    def write(self, address, data, strobe=0xF, core_in_reset=False):
        """bresp of a write, which changes the register at once; a STATUS clear is not kept here."""
        index = (address >> 2) & 0x3F
        mask = sum(0xFF << (8 * lane) for lane in range(4) if strobe >> lane & 1)
        if index in (0, 1):
            old = self.line_length if index == 0 else self.frame_lines
            field = ((old & ~mask) | (data & mask)) & (0x3FF if index == 0 else 0x7FF)
            if not 1 <= field <= (MAX_LINE_LENGTH if index == 0 else MAX_FRAME_LINES):
                return SLVERR
            if index == 0:
                self.line_length = field
            else:
                self.frame_lines = field
            return OKAY
        if index == 2:
            self.gain = ((self.gain & ~mask) | (data & mask)) & MAX_GAIN
            return OKAY
        if index == 3:
            return SLVERR if core_in_reset else OKAY
        if index == 4:
            if strobe & 1:
                self.bypass = data & 1
            return OKAY
        if index == 6:
            if strobe & 1:
                self.hold = data & 1
            return OKAY
        return SLVERR


class Frame:
    def __init__(self, line_length, frame_lines, gain, bypass=0):
        check_frame(np.zeros((frame_lines, line_length)), gain)
        self.line_length = line_length
        self.frame_lines = frame_lines
        self.gain = gain
        self.bypass = int(bool(bypass))
        self.pixels = np.zeros((frame_lines, line_length), np.uint8)
        self.slots = []

    def slot(self, cycle, row, column):
        r, c = row - HALF, column - HALF
        if 0 <= r < self.frame_lines and 0 <= c < self.line_length:
            self.slots.append((cycle, r, c))

    def outputs(self):
        # Rows that never arrived stay 0, and no output that was produced depends on them
        if not self.slots:
            return []
        image = output_frame(self.pixels, self.gain, self.bypass)
        last = self.line_length - 1
        return [Output(cycle + LATENCY, r, c, int(image[r, c]), int(r == 0 and c == 0), int(c == last), cycle)
                for cycle, r, c in self.slots]


def expected_stream(beats, registers=RESET_REGISTERS, writes=()):
    """Output transfers and STATUS flag events (cycle, name) for a list of input beats.

    The stream starts after a core reset. writes are Write transfers that a start of frame at a later
    edge sees, as the registers of a beat do from its own cycle on."""
    registers = Registers(registers)
    writes = sorted(writes, key=lambda write: write.cycle)
    written = 0
    pending = {}
    for beat in beats:
        if beat.cycle in pending:
            raise ValueError(f"two beats in cycle {beat.cycle}")
        pending[beat.cycle] = beat
    cycles = sorted(pending)
    outputs, flags = [], []
    frame, state = None, "IDLE"
    row = column = border = 0
    row_start = period = 0
    index = 0
    cycle = cycles[0] if cycles else 0

    while index < len(cycles) or state in ("BORDER", "FLUSH"):
        # Jump over empty cycles where nothing can happen
        if state not in ("BORDER", "FLUSH") and cycle < cycles[index]:
            cycle = cycles[index]
        beat = pending.get(cycle)
        if beat is not None:
            index += 1
            while written < len(writes) and writes[written].cycle < cycle:
                write = writes[written]
                if write.address is None:
                    registers.reset()
                else:
                    registers.write(write.address, write.data, write.strobe)
                written += 1
            if beat.registers is not None:
                registers.set(beat.registers)
        pixel = False

        # Border slots of virtual rows belong to FLUSH
        named = "FLUSH" if state == "BORDER" and row >= frame.frame_lines else state

        if beat is not None and beat.tuser:
            if named in CUT_FLAGS:
                flags.append((cycle, CUT_FLAGS[named]))
            if frame is not None:
                outputs += frame.outputs()
            # While HOLD is 1 a start of frame keeps the copies of the frame before, if there is one
            if registers.hold and frame is not None:
                frame = Frame(frame.line_length, frame.frame_lines, frame.gain, frame.bypass)
            else:
                frame = Frame(*registers.settings()[:4])
            row, column, pixel = 0, 0, True
            row_start, period = cycle, 0
        elif state == "LINE" and beat is not None:
            pixel = True
        elif state == "GAP" and beat is not None:
            row, column, pixel = row + 1, 0, True
            # The virtual rows take the frame's shortest line period
            since = min(cycle - row_start, MAX_PERIOD)
            period = since if period == 0 else min(period, since)
            row_start = cycle
        elif state == "BORDER":
            if beat is not None:
                flags.append((cycle, "LINE_GAP" if named == "BORDER" else "UNFRAMED"))
            frame.slot(cycle, row, frame.line_length + border)
            border += 1
            if border == BORDER_SLOTS:
                if row < frame.frame_lines - 1:
                    state = "GAP"
                elif row < frame.frame_lines + HALF - 1:
                    state, row, column = "FLUSH", row + 1, 0
                else:
                    state = "IDLE"
        elif state == "FLUSH":
            if beat is not None:
                flags.append((cycle, "UNFRAMED"))
            # A virtual row waits at column 0 until the line period since the row before has passed
            if column > 0 or cycle - row_start >= period:
                if column == 0:
                    row_start = cycle
                frame.slot(cycle, row, column)
                column += 1
                if column == frame.line_length:
                    state, border = "BORDER", 0
        elif beat is not None:
            flags.append((cycle, "UNFRAMED"))

        if pixel:
            frame.pixels[row, column] = beat.data
            last = column == frame.line_length - 1
            if bool(beat.tlast) != last:
                flags.append((cycle, "TLAST_ERR"))
            frame.slot(cycle, row, column)
            if last:
                state, border = "BORDER", 0
            else:
                state, column = "LINE", column + 1
        cycle += 1

    if frame is not None:
        outputs += frame.outputs()
    outputs.sort(key=lambda out: out.cycle)
    return outputs, flags


def frame_beats(pixels, start=0, line_gap=BORDER_SLOTS, registers=None):
    """Beats of one frame from cycle start, each row followed by line_gap idle cycles."""
    pixels = np.asarray(pixels)
    rows, columns = pixels.shape
    beats = []
    cycle = start
    for r in range(rows):
        for c in range(columns):
            first = r == 0 and c == 0
            beats.append(Beat(cycle, int(pixels[r, c]), int(first), int(c == columns - 1),
                              registers if first else None))
            cycle += 1
        cycle += line_gap
    return beats


def line_period(row_starts, line_length):
    """Line period P of a frame whose rows' first pixels came at row_starts."""
    if len(row_starts) < 2:
        return line_length + BORDER_SLOTS
    return min(min(later - earlier for earlier, later in zip(row_starts, row_starts[1:])), MAX_PERIOD)


def next_frame_start(last_pixel_cycle, period):
    """Earliest tuser without FLUSH_CUT after a frame of line period P whose last pixel came at last_pixel_cycle."""
    return last_pixel_cycle + 1 + BORDER_SLOTS + HALF * period

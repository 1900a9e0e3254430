"""Bit-exact word-level reference model of Cashew-POL (one step per clk_pix cycle)."""

import math

COLUMNS = 2048
LINE_WORDS = 1024
BEATS_PER_LINE = 512
MIN_BLANKING = 16
RESET_DROP = 2

WORD_PIXEL = 0
WORD_START = 1
WORD_PAYLOAD = 2
WORD_HEADER = 3

OPCODE_REGISTER = 1
OPCODE_LOAD = 2

REGISTER_CTRL = 0
REGISTER_STATUS_CLEAR = 1
REGISTER_DARK_LEVEL = 2

RELEASES = ("2.1", "2.2")

FLAG_PARITY = 1
FLAG_OVERFLOW = 2
FLAG_FRAMING = 4

CORDIC_STEPS = 14
ANGLE_TABLE = tuple(round(65536 * math.atan(2.0 ** -i) / (2 * math.pi)) for i in range(CORDIC_STEPS))
GAIN_NUMERATOR = 6745

NOMINAL_COEFFICIENTS = ((32, 32, 32, 32), (64, 0, -64, 0), (0, 64, 0, -64))

# Guard distances for stimuli whose outcome the specification leaves to timing
CTRL_GUARD = 8
RESET_GUARD = 64

# A DARK_LEVEL write at least this many cycles before the start of an emitted line applies to it
DARK_GUARD = 8


class AmbiguousStimulus(Exception):
    pass


# Calibration word

def parity_bits(word):
    bits = 0
    for group in range(9):
        data = (word >> (12 * group)) & 0xFFF
        bits |= (bin(data).count("1") & 1) << group
    return bits


def make_word(coefficients):
    body = 0
    for r in range(3):
        for i in range(4):
            value = coefficients[r][i]
            if not -256 <= value <= 255:
                raise ValueError(f"coefficient {value} out of 9-bit range")
            body |= (value & 0x1FF) << (9 * (4 * r + i))
    return body | (parity_bits(body) << 108)


def parity_ok(word):
    return parity_bits(word & ((1 << 108) - 1)) == (word >> 108) & 0x1FF


def coefficients(word):
    result = []
    for r in range(3):
        row = []
        for i in range(4):
            value = (word >> (9 * (4 * r + i))) & 0x1FF
            row.append(value - 512 if value & 0x100 else value)
        result.append(row)
    return result


NOMINAL_WORD = make_word(NOMINAL_COEFFICIENTS)


# Arithmetic

def interpolate(line_a, line_b):
    """Sites of the columns that line B covers, so a cut line's last column has no right neighbor."""
    columns = len(line_b)
    sites = []
    for c in range(columns):
        left = c - 1 if c > 0 else c + 1
        right = c + 1 if c < columns - 1 else c - 1
        missing_a = (line_a[left] + line_a[right] + 1) >> 1
        missing_b = (line_b[left] + line_b[right] + 1) >> 1
        if c % 2 == 0:
            sites.append((line_a[c], missing_a, missing_b, line_b[c]))
        else:
            sites.append((missing_a, line_a[c], line_b[c], missing_b))
    return sites


def calibrate(matrix, intensities):
    stokes = []
    for r in range(3):
        accumulator = sum(matrix[r][i] * intensities[i] for i in range(4))
        stokes.append((accumulator + 32) >> 6)
    s0 = min(max(stokes[0], 0), 65535)
    s1 = min(max(stokes[1], -32768), 32767)
    s2 = min(max(stokes[2], -32768), 32767)
    return s0, s1, s2


def cordic(s1, s2):
    x = 64 * s1
    y = 64 * s2
    if x < 0:
        x, y, z = -x, -y, 32768
    else:
        z = 0
    for i in range(CORDIC_STEPS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ANGLE_TABLE[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ANGLE_TABLE[i]
        z &= 0xFFFF
    return x, z


def polar(s0, s1, s2):
    magnitude, angle = cordic(s1, s2)
    if s0 == 0:
        return 0, 0
    aop = ((angle + 8) >> 4) & 0xFFF
    divisor = (s0 * GAIN_NUMERATOR) >> 6
    if magnitude >= divisor:
        return 4095, aop
    return (4096 * magnitude) // divisor, aop


def site_result(word, intensities, dark_level=0):
    s0, s1, s2 = calibrate(coefficients(word), intensities)
    if s0 < dark_level:
        return s0, 0, 0
    dolp, aop = polar(s0, s1, s2)
    return s0, dolp, aop


def site_field(s0, dolp, aop):
    return (aop << 28) | (dolp << 16) | s0


def line_beats(line_a, line_b, table, count=BEATS_PER_LINE, dark_level=0):
    fields = []
    for c, intensities in enumerate(interpolate(line_a, line_b)):
        fields.append(site_field(*site_result(table[c], intensities, dark_level)))
    beats = []
    for j in range(count):
        data = 0
        for m in range(4):
            data |= fields[4 * j + m] << (40 * m)
        first = 1 if j == 0 else 0
        last = 1 if j == BEATS_PER_LINE - 1 else 0
        beats.append((first << 161) | (last << 160) | data)
    return beats


# Stimulus words

def stimulus_word(reset_n, valid, word_type, data):
    return (reset_n << 51) | (valid << 50) | (word_type << 48) | (data & ((1 << 48) - 1))


def pixel_data(a0, b0, a1, b1):
    return (b1 << 36) | (a1 << 24) | (b0 << 12) | a0


def register_header(address, data, junk=0):
    return (OPCODE_REGISTER << 44) | ((address & 0xF) << 40) | (junk & (0xFF << 32)) | (data & 0xFFFFFFFF)


def load_header(first_column, count, junk=0):
    ignored = (0xF << 40) | (0x1F << 27) | (0xFF << 8)
    return (OPCODE_LOAD << 44) | (junk & ignored) | ((first_column & 0x7FF) << 16) | ((count - 1) & 0xFF)


def payload_words(word, junk=0):
    return [word & ((1 << 48) - 1), (word >> 48) & ((1 << 48) - 1), ((word >> 96) & 0x1FFFFF) | (junk & ~0x1FFFFF & ((1 << 48) - 1))]


# Block

class CashewModel:
    """Release 2.1 has no DARK_LEVEL, and address 2 is unused there.

    Where a DARK_LEVEL write comes too close to an emitted line for the order to be fixed,
    dark_choice "old" or "new" picks the value for the line, and None refuses the stimulus.
    """

    def __init__(self, keep_rows=False, release="2.2", dark_choice=None):
        if release not in RELEASES:
            raise ValueError(f"unknown release {release}")
        if dark_choice not in (None, "old", "new"):
            raise ValueError(f"unknown dark_choice {dark_choice}")
        self.keep_rows = keep_rows
        self.release = release
        self.dark_choice = dark_choice
        self.cycle = -1
        self.calibration = [None] * COLUMNS
        self.complete_lines = []
        self.beats = []
        self.cut_lines = []
        self.lines = []
        self.was_reset = False
        self.last_emitted_end = None
        self.last_reset_end = None
        self.last_ctrl_write = None
        self.reset_state()

    def reset_state(self):
        self.cal_enable = 0
        self.line_delay = 0
        self.delay_in_effect = 0
        self.dark_level = 0
        self.dark_writes = [(None, 0)]
        self.dark_in_effect = 0
        self.flags = 0
        self.load = None
        self.line = None
        self.primed = 0
        self.last_pixel_cycle = None
        self.drop = RESET_DROP

    # Per-cycle entry

    def step(self, word):
        self.cycle += 1
        reset_n = (word >> 51) & 1
        valid = (word >> 50) & 1
        word_type = (word >> 48) & 3
        data = word & ((1 << 48) - 1)

        if not reset_n:
            if self.last_emitted_end is not None and self.cycle - self.last_emitted_end <= RESET_GUARD:
                raise AmbiguousStimulus(f"cycle {self.cycle}: reset right after an emitted line")
            if self.line is not None:
                self.finish_line(cut="reset")
            self.reset_state()
            self.was_reset = True
            return
        if not self.was_reset:
            raise AmbiguousStimulus("stimulus must begin with a clk_pix reset")
        if self.drop:
            self.drop -= 1
            if not self.drop:
                self.last_reset_end = self.cycle
            return

        sets = 0
        clears = 0
        if self.line is not None:
            if valid and word_type == WORD_PIXEL:
                self.line["words"].append(data)
                self.last_pixel_cycle = self.cycle
                if len(self.line["words"]) == LINE_WORDS:
                    self.finish_line()
                self.commit_flags(sets, clears)
                return
            sets |= FLAG_FRAMING
            self.finish_line(cut="valid" if not valid else f"type {word_type}")
            self.primed = 0
            if valid and word_type == WORD_START:
                sets |= self.start_line(data)
            self.commit_flags(sets, clears)
            return

        if not valid:
            return
        if word_type == WORD_PAYLOAD:
            if self.load is None:
                sets |= FLAG_FRAMING
            else:
                self.take_payload(data)
        else:
            if self.load is not None:
                sets |= FLAG_FRAMING
                self.load = None
                if word_type == WORD_HEADER and (data >> 44) == OPCODE_REGISTER and ((data >> 40) & 0xF) == REGISTER_STATUS_CLEAR:
                    raise AmbiguousStimulus(f"cycle {self.cycle}: STATUS_CLEAR cuts a load")
            if word_type == WORD_HEADER:
                s, clears = self.take_header(data)
                sets |= s
            elif word_type == WORD_START:
                sets |= self.start_line(data)
            else:
                sets |= FLAG_FRAMING
                self.primed = 0
        self.commit_flags(sets, clears)

    def commit_flags(self, sets, clears):
        self.flags = (self.flags & ~clears) | sets

    # Packets

    def take_header(self, data):
        opcode = (data >> 44) & 0xF
        if opcode == OPCODE_REGISTER:
            address = (data >> 40) & 0xF
            value = data & 0xFFFFFFFF
            if address == REGISTER_CTRL:
                self.cal_enable = value & 1
                self.line_delay = (value >> 1) & 1
                self.last_ctrl_write = self.cycle
            elif address == REGISTER_STATUS_CLEAR:
                return 0, value & 7
            elif address == REGISTER_DARK_LEVEL and self.release != "2.1":
                self.dark_level = value & 0xFFFF
                self.dark_writes.append((self.cycle, self.dark_level))
            return 0, 0
        if opcode == OPCODE_LOAD:
            self.load = {"column": (data >> 16) & 0x7FF, "left": (data & 0xFF) + 1, "words": []}
            return 0, 0
        return FLAG_FRAMING, 0

    def take_payload(self, data):
        load = self.load
        load["words"].append(data)
        if len(load["words"]) == 3:
            w0, w1, w2 = load["words"]
            self.calibration[load["column"]] = ((w2 & 0x1FFFFF) << 96) | (w1 << 48) | w0
            load["column"] = (load["column"] + 1) % COLUMNS
            load["left"] -= 1
            load["words"] = []
            if not load["left"]:
                self.load = None

    # Lines

    def start_line(self, data):
        sets = 0
        restart = False
        if self.last_pixel_cycle is not None and self.cycle - self.last_pixel_cycle - 1 < MIN_BLANKING:
            sets |= FLAG_FRAMING
            restart = True
        if self.last_pixel_cycle is None and self.last_reset_end is not None and self.cycle - self.last_reset_end <= MIN_BLANKING:
            raise AmbiguousStimulus(f"cycle {self.cycle}: start-of-line right after a reset")
        if self.last_ctrl_write is not None and self.cycle - self.last_ctrl_write <= CTRL_GUARD:
            raise AmbiguousStimulus(f"cycle {self.cycle}: CTRL written right before a start-of-line word")
        if self.line_delay != self.delay_in_effect:
            self.delay_in_effect = self.line_delay
            restart = True
        if restart:
            self.primed = 0
        lines_needed = self.delay_in_effect + 1
        emit = bool(self.cal_enable) and self.primed >= lines_needed
        choices = [self.dark_in_effect]
        if emit:
            choices = self.dark_choices()
            self.dark_in_effect = choices[0] if self.dark_choice != "new" else choices[-1]
        self.line = {
            "start": self.cycle,
            "words": [data],
            "delay": lines_needed,
            "emit": emit,
            "dark_level": self.dark_in_effect,
            "dark_choices": choices,
        }
        self.last_pixel_cycle = self.cycle
        return sets

    def dark_choices(self):
        """Values that DARK_LEVEL may take for a line that starts now, the settled one first."""
        settled = 0
        close = []
        for cycle, value in self.dark_writes:
            if cycle is not None and self.cycle - cycle < DARK_GUARD:
                close.append((cycle, value))
            else:
                settled = value
        self.dark_writes = [(None, settled)] + close
        choices = [settled]
        for _, value in close:
            if value not in choices:
                choices.append(value)
        if len(choices) > 1 and self.dark_choice is None:
            raise AmbiguousStimulus(f"cycle {self.cycle}: DARK_LEVEL written right before a start-of-line word")
        return choices

    def finish_line(self, cut=None):
        line = self.line
        self.line = None
        words = line["words"]
        record = {"start": line["start"], "end": self.cycle, "words": len(words), "emit": line["emit"],
                  "delay": line["delay"], "cut": cut, "beats": 0, "dark_level": line["dark_level"],
                  "dark_choices": line["dark_choices"]}
        self.lines.append(record)
        if line["emit"] and any(w is None for w in self.calibration):
            raise AmbiguousStimulus(f"line at {line['start']}: calibration memory not loaded")
        line_a = []
        line_b = []
        for data in words:
            line_a.extend((data & 0xFFF, (data >> 24) & 0xFFF))
            line_b.extend(((data >> 12) & 0xFFF, (data >> 36) & 0xFFF))
        if cut is not None:
            # Which columns of a cut line are checked depends on the prefetch depth
            if line["emit"] and cut != "reset" and not all(parity_ok(w) for w in self.calibration):
                raise AmbiguousStimulus(f"line at {line['start']}: cut emitted line with parity errors in the table")
            if line["emit"]:
                self.cut_lines.append(self.cut_line_beats(line, line_b, cut))
                record["beats"] = self.cut_lines[-1]["most"]
                if self.keep_rows:
                    record["rows"] = (self.complete_lines[-line["delay"]], line_b)
                    record["table"] = list(self.calibration)
            return
        if line["emit"]:
            delayed = self.complete_lines[-line["delay"]]
            if not all(parity_ok(w) for w in self.calibration):
                self.flags |= FLAG_PARITY
            beats = line_beats(delayed, line_b, self.calibration, dark_level=line["dark_level"])
            self.beats.extend(beats)
            record["beats"] = len(beats)
            if self.keep_rows:
                record["rows"] = (delayed, line_b)
                record["table"] = list(self.calibration)
            self.last_emitted_end = self.cycle
        self.complete_lines = (self.complete_lines + [line_a])[-2:]
        self.primed = min(self.primed + 1, 2)

    def cut_line_beats(self, line, line_b, cut):
        """The beats of an emitted line that was cut, as far as the specification fixes them."""
        words = len(line_b) // 2
        complete = words // 2
        fixed = complete
        fewest = complete

        # A reset clears the pipeline and the FIFO, so any number of the completed beats may be
        # lost. The beat that holds the last column also depends on how many words the reset
        # synchronizer still takes, so only beats whose right neighbor arrived are fixed.
        if cut == "reset":
            fixed = (words - 1) // 2
            fewest = 0

        delayed = self.complete_lines[-line["delay"]]
        return {"start": line["start"], "after": len(self.beats) // BEATS_PER_LINE, "cut": cut,
                "beats": line_beats(delayed, line_b, self.calibration, fixed, line["dark_level"]),
                "fewest": fewest, "most": complete}

#!/usr/bin/env python3
# Leuser-PPI reference model

import argparse
import math
import os
import struct
import sys
import zlib

# image and spoke geometry
IMAGE_SIZE = 512
IMAGE_MASK = IMAGE_SIZE - 1
SPOKE_SAMPLES = 2048
SPOKE_WORDS = 512
ANGLE_COUNTS = 1 << 16

# partition memory
BANKS = 4
BANK_MACROS = 4
MACRO_WORDS = 1024
WORD_NIBBLES = 16

# fixed-point formats
TRIG_BITS = 18
TRIG_FRACTION = 16
ACC_BITS = 28
ACC_FRACTION = 16
ORIGIN_SHIFT = ACC_FRACTION - 4

# seed and recursion
CORDIC_ITERATIONS = 16
CORDIC_ANGLE_BITS = 24
CORDIC_START = 39797
RECURSION_LIMIT = 32
SEED_INTERVAL = 64
STANDBY_CYCLES = 65536

# register ring
RING_STATUS_OK = 0x01
RING_STATUS_ERROR = 0x02
ID_VALUE = 0x50504901

REG_ID = 0x00
REG_CONTROL = 0x01
REG_COMMIT = 0x02
REG_ORIGIN = 0x03
REG_OFFSET = 0x04
REG_TRANSLATION = 0x05
REG_RANGE_STEP = 0x06
REG_GAP = 0x07
REG_INTENSITY = 0x08
REG_DECAY = 0x09
REG_STATUS = 0x0A
REG_SPOKE_COUNT = 0x0B
REG_DROP_COUNT = 0x0C
REG_SPOKE_CYCLES = 0x0D

REGISTER_NAMES = {
    REG_ID: "ID",
    REG_CONTROL: "CONTROL",
    REG_COMMIT: "COMMIT",
    REG_ORIGIN: "ORIGIN",
    REG_OFFSET: "OFFSET",
    REG_TRANSLATION: "TRANSLATION",
    REG_RANGE_STEP: "RANGE_STEP",
    REG_GAP: "GAP",
    REG_INTENSITY: "INTENSITY",
    REG_DECAY: "DECAY",
    REG_STATUS: "STATUS",
    REG_SPOKE_COUNT: "SPOKE_COUNT",
    REG_DROP_COUNT: "DROP_COUNT",
    REG_SPOKE_CYCLES: "SPOKE_CYCLES",
}

# Writable bits of each shadow register. Bits outside the fields are not
# stored and read back as zero.
SHADOW_MASKS = {
    REG_ORIGIN: 0x01FF01FF,
    REG_OFFSET: 0xFFFFFFFF,
    REG_TRANSLATION: 0xFFFFFFFF,
    REG_RANGE_STEP: 0x0001FFFF,
    REG_GAP: 0x000007FF,
    REG_INTENSITY: 0x000000FF,
    REG_DECAY: 0x000FFFFF,
}
CONTROL_MASK = 0x3

SHADOW_RESET = {
    REG_ORIGIN: 0,
    REG_OFFSET: 0,
    REG_TRANSLATION: 0,
    REG_RANGE_STEP: 0x4000,
    REG_GAP: 1024,
    REG_INTENSITY: 16,
    REG_DECAY: 0,
}
CONTROL_RESET = 0x3

# case file opcodes
OP_END = 0x0
OP_RING_WRITE = 0x1
OP_RING_EXPECT = 0x2
OP_SPOKE = 0x3
OP_WAIT_IDLE = 0x4
OP_WAIT_CORE = 0x5
OP_FRAME = 0x6
OP_COMMENT_ID = 0x7
CASE_WORDS = 262144


class CaseTimingError(Exception):
    """A case step whose outcome would depend on timing the model does not fix."""


class CaseMismatch(Exception):
    """A case file disagrees with the model."""


def wrap_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def round_nearest(value):
    return math.floor(value + 0.5)


def atan_table():
    scale = (1 << CORDIC_ANGLE_BITS) / (2 * math.pi)
    return [round_nearest(math.atan(2.0 ** -i) * scale) for i in range(CORDIC_ITERATIONS)]


def recursion_table():
    table = {}
    for delta in range(-RECURSION_LIMIT, RECURSION_LIMIT + 1):
        angle = 2 * math.pi * delta / ANGLE_COUNTS
        table[delta] = (round_nearest(math.cos(angle) * (1 << TRIG_FRACTION)),
                        round_nearest(math.sin(angle) * (1 << TRIG_FRACTION)))
    return table


ATAN_TABLE = atan_table()


def cordic(bearing, atan=ATAN_TABLE):
    quadrant = (bearing >> 14) & 3
    residue = bearing & 0x3FFF
    x = CORDIC_START
    y = 0
    z = residue << 8
    for i in range(CORDIC_ITERATIONS):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - atan[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + atan[i]

    # rotate by quadrant
    if quadrant == 0:
        return x, y
    if quadrant == 1:
        return -y, x
    if quadrant == 2:
        return -x, -y
    return y, -x


def rotate(cos_value, sin_value, table_entry):
    table_cos, table_sin = table_entry
    next_cos = (cos_value * table_cos - sin_value * table_sin) >> TRIG_FRACTION
    next_sin = (sin_value * table_cos + cos_value * table_sin) >> TRIG_FRACTION
    return next_cos, next_sin


def signed_delta(bearing, previous):
    return wrap_signed(bearing - previous, 16)


def pixel_address(x, y):
    partition = 2 * (y % 2) + (x % 2)
    u = x >> 1
    v = y >> 1
    column = u >> 4
    nibble = u % 16
    macro = (column + v) % 4
    address = 4 * v + (column >> 2)
    tag = (macro << 10) | address
    return partition, tag, nibble


class Settings:
    def __init__(self, registers):
        origin = registers[REG_ORIGIN]
        offset = registers[REG_OFFSET]
        translation = registers[REG_TRANSLATION]
        range_step = registers[REG_RANGE_STEP]
        decay = registers[REG_DECAY]
        self.origin_x = origin & IMAGE_MASK
        self.origin_y = (origin >> 16) & IMAGE_MASK
        self.offset_x = wrap_signed(offset, 16)
        self.offset_y = wrap_signed(offset >> 16, 16)
        self.translation_x = wrap_signed(translation, 16)
        self.translation_y = wrap_signed(translation >> 16, 16)
        self.range_step = range_step & 0xFFFF
        self.north_up = (range_step >> 16) & 1
        self.gap_start = registers[REG_GAP] & 0x7FF
        self.threshold = registers[REG_INTENSITY] & 0xFF
        self.decay_interval = decay & 0xFFFF
        self.decay_step = (decay >> 16) & 0xF


class SpokeSetup:
    def __init__(self, table=None, atan=None, faults=()):
        self.table = table if table is not None else recursion_table()
        self.atan = atan if atan is not None else ATAN_TABLE
        self.faults = set(faults)
        self.reset()

    def reset(self):
        self.cos = None
        self.sin = None
        self.previous_bearing = None
        self.spoke_index = 0
        self.standby = False

    def trig(self, bearing):
        # choose seed or recursion
        reason = None
        delta = 0
        if self.previous_bearing is None:
            reason = "reset"
        elif self.standby and "no_standby_seed" not in self.faults:
            reason = "standby"
        elif self.spoke_index % SEED_INTERVAL == 0:
            reason = "interval"
        else:
            delta = signed_delta(bearing, self.previous_bearing)
            if abs(delta) > RECURSION_LIMIT:
                reason = "jump"
                delta = 0
                if "no_jump_seed" in self.faults:
                    reason = None

        if reason is None:
            self.cos, self.sin = rotate(self.cos, self.sin, self.table[delta])
        else:
            self.cos, self.sin = cordic(bearing, self.atan)

        # gap vector half-way back
        gap = delta >> 1
        gap_cos, gap_sin = rotate(self.cos, self.sin, self.table[-gap])
        for value in (self.cos, self.sin, gap_cos, gap_sin):
            if wrap_signed(value, TRIG_BITS) != value:
                raise AssertionError("sine or cosine %d outside %d bits at bearing %d" % (value, TRIG_BITS, bearing))

        self.previous_bearing = bearing
        self.spoke_index += 1
        self.standby = False
        return {
            "cos": self.cos,
            "sin": self.sin,
            "gap_cos": gap_cos,
            "gap_sin": gap_sin,
            "gap_enable": gap != 0,
            "delta": delta,
            "seed": reason,
        }


def spoke_descriptor(trig, settings):
    step = settings.range_step
    dx = wrap_signed((step * trig["sin"]) >> TRIG_FRACTION, ACC_BITS)
    dy = wrap_signed(-((step * trig["cos"]) >> TRIG_FRACTION), ACC_BITS)
    gdx = wrap_signed((step * trig["gap_sin"]) >> TRIG_FRACTION, ACC_BITS)
    gdy = wrap_signed(-((step * trig["gap_cos"]) >> TRIG_FRACTION), ACC_BITS)
    center = (IMAGE_SIZE // 2) << ACC_FRACTION
    x0_exact = center + (settings.offset_x << ORIGIN_SHIFT) + (settings.translation_x << ORIGIN_SHIFT)
    y0_exact = center + (settings.offset_y << ORIGIN_SHIFT) + (settings.translation_y << ORIGIN_SHIFT)
    return {
        "x0": wrap_signed(x0_exact, ACC_BITS),
        "y0": wrap_signed(y0_exact, ACC_BITS),
        "origin_wrapped": wrap_signed(x0_exact, ACC_BITS) != x0_exact or wrap_signed(y0_exact, ACC_BITS) != y0_exact,
        "dx": dx,
        "dy": dy,
        "gdx": gdx,
        "gdy": gdy,
        "gap_enable": trig["gap_enable"],
        "gap_start": settings.gap_start,
        "threshold": settings.threshold,
    }


def intensity(sample, threshold):
    if sample < threshold:
        return 0
    return max(1, sample >> 4)


def walk(descriptor, samples, origin_x, origin_y):
    """Return the updates of one spoke as (x, y, value) in memory coordinates, and counters."""
    updates = []
    counters = {"window": 0, "gap_window": 0, "merged": 0, "gap_only": 0, "wrapped": 0}
    x = descriptor["x0"]
    y = descriptor["y0"]
    gap_x = descriptor["x0"]
    gap_y = descriptor["y0"]
    for n in range(SPOKE_SAMPLES):
        value = intensity(samples[n], descriptor["threshold"])
        lanes = []

        # primary lane
        screen_x = x >> ACC_FRACTION
        screen_y = y >> ACC_FRACTION
        if 0 <= screen_x < IMAGE_SIZE and 0 <= screen_y < IMAGE_SIZE:
            counters["window"] += 1
            lanes.append(((screen_x + origin_x) & IMAGE_MASK, (screen_y + origin_y) & IMAGE_MASK))

        # gap lane
        if descriptor["gap_enable"] and n >= descriptor["gap_start"]:
            screen_x = gap_x >> ACC_FRACTION
            screen_y = gap_y >> ACC_FRACTION
            if 0 <= screen_x < IMAGE_SIZE and 0 <= screen_y < IMAGE_SIZE:
                counters["gap_window"] += 1
                gap_pixel = ((screen_x + origin_x) & IMAGE_MASK, (screen_y + origin_y) & IMAGE_MASK)
                if lanes and lanes[0] == gap_pixel:
                    counters["merged"] += 1
                else:
                    lanes.append(gap_pixel)
                    if value:
                        counters["gap_only"] += 1

        # drop zero updates
        if value:
            for pixel_x, pixel_y in lanes:
                updates.append((pixel_x, pixel_y, value))

        # step accumulators
        exact = (x + descriptor["dx"], y + descriptor["dy"], gap_x + descriptor["gdx"], gap_y + descriptor["gdy"])
        x, y, gap_x, gap_y = [wrap_signed(value, ACC_BITS) for value in exact]
        if (x, y, gap_x, gap_y) != exact:
            counters["wrapped"] += 1
    return updates, counters


class BankImage:
    def __init__(self):
        self.macros = [[bytearray(MACRO_WORDS * WORD_NIBBLES) for _ in range(BANK_MACROS)] for _ in range(BANKS)]

    def locate(self, x, y):
        partition, tag, nibble = pixel_address(x, y)
        macro = tag >> 10
        address = tag & 0x3FF
        return self.macros[partition][macro], address * WORD_NIBBLES + nibble

    def update(self, x, y, value):
        storage, index = self.locate(x, y)
        if value > storage[index]:
            storage[index] = value

    def read(self, x, y):
        storage, index = self.locate(x, y)
        return storage[index]

    def word(self, partition, tag):
        storage = self.macros[partition][tag >> 10]
        base = (tag & 0x3FF) * WORD_NIBBLES
        value = 0
        for nibble in range(WORD_NIBBLES):
            value |= storage[base + nibble] << (4 * nibble)
        return value

    def clear_all(self):
        for partition in self.macros:
            for macro in partition:
                macro[:] = bytes(len(macro))

    def clear_columns(self, first, count):
        for column in range(first, first + count):
            for y in range(IMAGE_SIZE):
                storage, index = self.locate(column & IMAGE_MASK, y)
                storage[index] = 0

    def clear_rows(self, first, count):
        for row in range(first, first + count):
            for x in range(IMAGE_SIZE):
                storage, index = self.locate(x, row & IMAGE_MASK)
                storage[index] = 0

    def decay(self, step):
        for partition in self.macros:
            for macro in partition:
                for index in range(len(macro)):
                    macro[index] = max(0, macro[index] - step)

    def nonzero(self):
        return sum(1 for partition in self.macros for macro in partition for value in macro if value)


def band_shift(new, old):
    return wrap_signed(new - old, 9)


# Deliberate faults, each of which one case must detect.
FAULTS = ("no_offset", "no_gap_lane", "no_band_clear", "no_scale_clear", "no_jump_seed", "no_standby_seed",
          "no_heading")


class PpiModel:
    """Register, setup, walk and memory state of one Leuser-PPI after a reset of every domain.

    With strict set, a step whose result would depend on timing the case does
    not pin down raises CaseTimingError instead of guessing.
    """

    def __init__(self, strict=True, table=None, atan=None, log=None, faults=()):
        self.strict = strict
        self.log = log
        self.faults = set(faults)
        self.setup = SpokeSetup(table, atan, faults)
        self.image = BankImage()
        self.reset()

    def note(self, text):
        if self.log:
            self.log(text)

    def timing(self, text):
        if self.strict:
            raise CaseTimingError(text)
        self.note("timing not fixed: " + text)

    def reset(self):
        self.shadow = dict(SHADOW_RESET)
        self.committed = dict(SHADOW_RESET)
        self.control = CONTROL_RESET
        self.applied_origin = (0, 0)
        self.origin_pending = False
        self.previous_scale = (Settings(self.committed).range_step, Settings(self.committed).north_up)
        self.spoke_count = 0
        self.drop_count = 0
        self.settled = True
        self.standby = False
        self.setup.reset()
        self.image.clear_all()

    # register ring

    def commit(self):
        if not self.settled:
            self.timing("COMMIT while a spoke's setup may not have started")
        self.committed = dict(self.shadow)
        settings = Settings(self.committed)
        self.origin_pending = (settings.origin_x, settings.origin_y) != self.applied_origin

    def status(self):
        if not self.settled:
            self.timing("STATUS read while spokes may be in flight")
        return (1 << 2) | (int(self.origin_pending) << 3)

    def ring_access(self, register, write, data=0):
        self.idle_unknown()
        if write and register == REG_CONTROL:
            if not self.settled:
                self.timing("CONTROL write while a spoke may be in flight")
            self.control = data & CONTROL_MASK
        elif write and register == REG_COMMIT:
            self.commit()
        elif write and register in SHADOW_MASKS:
            self.shadow[register] = data & SHADOW_MASKS[register]

        if register == REG_ID:
            return RING_STATUS_OK, ID_VALUE
        if register == REG_CONTROL:
            return RING_STATUS_OK, self.control
        if register == REG_COMMIT:
            return RING_STATUS_OK, 0
        if register in SHADOW_MASKS:
            return RING_STATUS_OK, self.shadow[register]
        if register == REG_STATUS:
            return RING_STATUS_OK, self.status()
        if register == REG_SPOKE_COUNT:
            if not self.settled:
                self.timing("SPOKE_COUNT read while spokes may be in flight")
            return RING_STATUS_OK, self.spoke_count & 0xFFFFFFFF
        if register == REG_DROP_COUNT:
            return RING_STATUS_OK, self.drop_count & 0xFFFFFFFF
        if register == REG_SPOKE_CYCLES:
            self.timing("SPOKE_CYCLES depends on the implementation's timing")
            return RING_STATUS_OK, 0
        return RING_STATUS_ERROR, 0

    # conversion

    def spoke(self, azimuth, heading, samples, idle_cycles=0):
        if self.origin_pending:
            self.timing("spoke while a committed origin waits for the end of a frame")
        if not self.control & 1:
            self.drop_count += 1
            return None

        settings = Settings(self.committed)
        if "no_offset" in self.faults:
            settings.offset_x = 0
            settings.offset_y = 0
        if "no_heading" in self.faults:
            heading = 0
        bearing = (azimuth + (heading if settings.north_up else 0)) & 0xFFFF

        # standby seeds the recursion
        if self.standby is None:
            index = self.setup.spoke_index
            forced = self.setup.previous_bearing is None or index % SEED_INTERVAL == 0
            if not forced and abs(signed_delta(bearing, self.setup.previous_bearing)) <= RECURSION_LIMIT:
                self.timing("spoke after an idle time that may or may not reach standby, and nothing else seeds it")
        self.setup.standby = bool(self.standby)
        trig = self.setup.trig(bearing)
        descriptor = spoke_descriptor(trig, settings)
        if "no_gap_lane" in self.faults:
            descriptor["gap_enable"] = False

        # clear on a change of scale or orientation
        scale = (settings.range_step, settings.north_up)
        cleared = scale != self.previous_scale
        if cleared and "no_scale_clear" not in self.faults:
            self.image.clear_all()
        self.previous_scale = scale

        updates, counters = walk(descriptor, samples, *self.applied_origin)
        for x, y, value in updates:
            self.image.update(x, y, value)
        self.spoke_count += 1

        # Judge the walker's idle time before the next spoke lands, with
        # 8,192 core cycles of margin for setup, walk and handover latency.
        if 2 * idle_cycles >= STANDBY_CYCLES + 8192:
            self.standby = True
        elif 2 * (idle_cycles + SPOKE_SAMPLES + 4) < STANDBY_CYCLES - 8192:
            self.standby = False
        else:
            self.standby = None
        self.settled = False

        counters.update({
            "bearing": bearing,
            "seed": trig["seed"],
            "delta": trig["delta"],
            "gap_enable": trig["gap_enable"],
            "cleared": cleared,
            "updates": len(updates),
            "origin_wrapped": descriptor["origin_wrapped"],
            "cos": trig["cos"],
            "sin": trig["sin"],
        })
        return counters

    def idle_unknown(self):
        if self.standby is not True:
            self.standby = None

    def wait_idle(self):
        self.settled = True
        if self.origin_pending:
            self.frame_boundary()
        self.idle_unknown()

    def wait_core(self, cycles):
        if cycles >= STANDBY_CYCLES + 8192:
            self.settled = True
            self.standby = True
        else:
            self.idle_unknown()

    def clear_band(self, shift_x, shift_y, old_x, old_y, new_x, new_y):
        if abs(shift_x) >= IMAGE_SIZE // 2 or abs(shift_y) >= IMAGE_SIZE // 2:
            self.image.clear_all()
            return
        if shift_x > 0:
            self.image.clear_columns(old_x, shift_x)
        elif shift_x < 0:
            self.image.clear_columns(new_x, -shift_x)
        if shift_y > 0:
            self.image.clear_rows(old_y, shift_y)
        elif shift_y < 0:
            self.image.clear_rows(new_y, -shift_y)

    def frame_boundary(self):
        if not self.origin_pending:
            return
        settings = Settings(self.committed)
        old_x, old_y = self.applied_origin
        new_x, new_y = settings.origin_x, settings.origin_y
        shift_x = band_shift(new_x, old_x)
        shift_y = band_shift(new_y, old_y)
        if "no_band_clear" not in self.faults:
            self.clear_band(shift_x, shift_y, old_x, old_y, new_x, new_y)
        self.applied_origin = (new_x, new_y)
        self.origin_pending = False
        self.note("origin applied: (%d, %d), shift (%+d, %+d)" % (new_x, new_y, shift_x, shift_y))

    def frame(self):
        if not self.settled:
            self.timing("FRAME while spokes may be in flight")

        # a frame boundary passes before the captured frame starts
        self.frame_boundary()
        origin_x, origin_y = self.applied_origin
        pixels = []
        for row in range(IMAGE_SIZE):
            y = (origin_y + row) & IMAGE_MASK
            for column in range(IMAGE_SIZE):
                value = self.image.read((origin_x + column) & IMAGE_MASK, y)
                if value:
                    pixels.append((row, column, value))

        # Leave standby open, since a frame's length in core cycles depends
        # on the pixel clock the testbench chooses.
        self.idle_unknown()
        return pixels


# case files

def unpack_samples(words):
    samples = []
    for word in words:
        for i in range(4):
            samples.append((word >> (8 * i)) & 0xFF)
    return samples


def pack_samples(samples):
    words = []
    for w in range(SPOKE_WORDS):
        word = 0
        for i in range(4):
            word |= (samples[4 * w + i] & 0xFF) << (8 * i)
        words.append(word)
    return words


def frame_word(row, column, value):
    return (row << 16) | (column << 7) | value


def read_case(path):
    words = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            if len(text) != 8:
                raise CaseMismatch("%s:%d: expected 8 hex digits, found %r" % (path, number, text))
            words.append(int(text, 16))
    if len(words) > CASE_WORDS:
        raise CaseMismatch("%s: %d words, more than %d" % (path, len(words), CASE_WORDS))
    return words


def replay_case(path, log=print, dump_dir=None, faults=(), strict=True):
    """Run a case file through a fresh model and check every expectation in it."""
    words = read_case(path)
    model = PpiModel(strict=strict, log=log, faults=faults)
    name = os.path.splitext(os.path.basename(path))[0]
    position = 0
    frames = 0
    spokes = 0
    expects = 0

    def take(count):
        nonlocal position
        if position + count > len(words):
            raise CaseMismatch("%s: command at word %d runs past the end" % (path, position))
        chunk = words[position:position + count]
        position += count
        return chunk

    while True:
        command = take(1)[0]
        opcode = command >> 28
        if opcode == OP_END:
            break
        if opcode == OP_RING_WRITE:
            data = take(1)[0]
            status, _ = model.ring_access(command & 0x7F, True, data)
            if status != RING_STATUS_OK:
                raise CaseMismatch("%s: write to register 0x%02x gets status %d" % (path, command & 0x7F, status))
        elif opcode == OP_RING_EXPECT:
            value, mask = take(2)
            status, data = model.ring_access(command & 0x7F, False)
            if status != RING_STATUS_OK or (data & mask) != value:
                raise CaseMismatch("%s: register 0x%02x reads 0x%08x in the model, case expects 0x%08x under 0x%08x"
                                   % (path, command & 0x7F, data, value, mask))
            expects += 1
        elif opcode == OP_SPOKE:
            header = take(1)[0]
            samples = unpack_samples(take(SPOKE_WORDS))
            model.spoke(header & 0xFFFF, header >> 16, samples, command & 0xFFFF)
            spokes += 1
        elif opcode == OP_WAIT_IDLE:
            model.wait_idle()
        elif opcode == OP_WAIT_CORE:
            model.wait_core(command & 0xFFFFFF)
        elif opcode == OP_FRAME:
            count = command & 0xFFFFFF
            reserved = take(1)[0]
            if reserved:
                raise CaseMismatch("%s: FRAME reserved word is 0x%08x" % (path, reserved))
            listed = take(count)
            expected = [frame_word(*pixel) for pixel in model.frame()]
            if listed != expected:
                raise CaseMismatch("%s: frame %d lists %d pixels, the model gives %d%s"
                                   % (path, frames, count, len(expected),
                                      "" if len(listed) != len(expected) else " with different values"))
            if dump_dir:
                write_png(os.path.join(dump_dir, "%s_frame%d.png" % (name, frames)), listed)
            frames += 1
        elif opcode == OP_COMMENT_ID:
            pass
        else:
            raise CaseMismatch("%s: unknown opcode %d at word %d" % (path, opcode, position - 1))
    log("%s: %d words, %d spokes, %d frames, %d register checks agree with the model"
        % (name, len(words), spokes, frames, expects))
    return {"words": len(words), "spokes": spokes, "frames": frames, "expects": expects}


def write_png(path, frame_words):
    picture = bytearray(IMAGE_SIZE * IMAGE_SIZE)
    for word in frame_words:
        row = (word >> 16) & IMAGE_MASK
        column = (word >> 7) & IMAGE_MASK
        picture[row * IMAGE_SIZE + column] = (word & 0xF) * 17

    # one filter byte ahead of each row
    raw = b"".join(b"\x00" + bytes(picture[row * IMAGE_SIZE:(row + 1) * IMAGE_SIZE]) for row in range(IMAGE_SIZE))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", IMAGE_SIZE, IMAGE_SIZE, 8, 0, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw)) + chunk(b"IEND", b""))


def self_test(log=print):
    # check that addressing is one-to-one
    seen = set()
    for y in range(IMAGE_SIZE):
        for x in range(IMAGE_SIZE):
            partition, tag, nibble = pixel_address(x, y)
            if tag >> 12 or (tag & 0x3FF) >= MACRO_WORDS:
                raise AssertionError("tag out of range at (%d, %d)" % (x, y))
            seen.add((partition, tag, nibble))
    if len(seen) != IMAGE_SIZE * IMAGE_SIZE:
        raise AssertionError("addressing maps %d pixels onto %d locations" % (IMAGE_SIZE * IMAGE_SIZE, len(seen)))
    log("addressing: 262144 pixels onto 262144 distinct (partition, tag, nibble)")

    # check that neighbouring words sit in different macros
    for v in range(256):
        for column in range(16):
            macro = pixel_address(2 * 16 * column, 2 * v)[1] >> 10
            right = pixel_address((2 * 16 * (column + 1)) & IMAGE_MASK, 2 * v)[1] >> 10
            below = pixel_address(2 * 16 * column, (2 * (v + 1)) & IMAGE_MASK)[1] >> 10
            if macro == right or macro == below:
                raise AssertionError("neighbouring words share macro %d at word %d, row %d" % (macro, column, v))
    log("addressing: horizontal and vertical neighbour words in different macros")

    # check nibble placement, max-hold and decay
    image = BankImage()
    image.update(37, 10, 9)
    image.update(37, 10, 4)
    partition, tag, nibble = pixel_address(37, 10)
    if image.word(partition, tag) != 9 << (4 * nibble) or (partition, nibble) != (1, 2):
        raise AssertionError("pixel (37, 10) holds word 0x%016x" % image.word(partition, tag))
    image.decay(5)
    image.decay(5)
    if image.read(37, 10) != 0 or image.nonzero():
        raise AssertionError("decay does not stop at zero")
    log("memory: nibble 2 of partition 1 for pixel (37, 10), max-hold and decay floor")

    # check fixed table values
    if ATAN_TABLE[0] != 1 << 21:
        raise AssertionError("ATAN[0] is %d, not 2^21" % ATAN_TABLE[0])
    table = recursion_table()
    if table[0] != (1 << 16, 0) or len(table) != 2 * RECURSION_LIMIT + 1:
        raise AssertionError("recursion table entry 0 is %r" % (table[0],))
    log("tables: ATAN[0] = 2^21, recursion table of %d entries with (65536, 0) at 0" % len(table))


def main():
    parser = argparse.ArgumentParser(
        description="Leuser-PPI reference model. Replays case files through the model and checks every "
                    "register expectation and frame in them.")
    parser.add_argument("cases", nargs="*", help="case files (tests/cases/*.hex) to replay")
    parser.add_argument("--self-test", action="store_true", help="check addressing and tables first")
    parser.add_argument("--dump", metavar="DIR", help="write each expected frame as a PNG picture into DIR")
    parser.add_argument("--fault", action="append", default=[], choices=FAULTS,
                        help="replay with a deliberate model fault, which a case must then reject")
    parser.add_argument("--tables", action="store_true", help="print the atan and recursion tables")
    arguments = parser.parse_args()
    if not arguments.cases and not arguments.self_test and not arguments.tables:
        parser.error("nothing to do: give case files, --self-test or --tables")

    if arguments.tables:
        print("ATAN[0..15] (2^24 a revolution): %s" % ", ".join(str(value) for value in ATAN_TABLE))
        for delta, (table_cos, table_sin) in sorted(recursion_table().items()):
            print("d %+3d  C %6d  S %6d" % (delta, table_cos, table_sin))

    if arguments.self_test:
        self_test()

    if arguments.dump:
        os.makedirs(arguments.dump, exist_ok=True)
    failures = 0
    for path in arguments.cases:
        print("replaying %s" % path)
        try:
            replay_case(path, log=lambda text: print("  " + text), dump_dir=arguments.dump, faults=arguments.fault)
        except (CaseMismatch, CaseTimingError) as error:
            print("FAIL: %s" % error)
            failures += 1
    if arguments.cases:
        print("%d of %d case files agree with the model" % (len(arguments.cases) - failures, len(arguments.cases)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

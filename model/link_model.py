import numpy as np

import placer_dhr_model as arithmetic

# LINK FORMATS

TYPE_FRAME = 0xA1
TYPE_REGISTER = 0xA2
TYPE_TABLE = 0xA3
TYPE_OVERFLOW = 0xEE

REG_RUN = 0x00
REG_RANGE = 0x01
REG_HALF_WIDTH = 0x02
REG_SEED = 0x03
REG_SIDEBAND = 0x04
REG_ENGINE_SHIFT = 0x05
REG_LANE = 0x06
REG_STATUS_REQUEST = 0x07

TABLE_KZ = 0
TABLE_PHASOR = 1

FRAME_WORDS = 3072
TABLE_WORDS = {TABLE_KZ: 1024, TABLE_PHASOR: 128}

RECORD_FRAME = 1
RECORD_STATUS = 2
RESULT_RECORDS = 4
STATUS_WAITING = 15

# Search cycles of a frame record that finds room at once, by SAMPLE_WIDTH. A
# record that waits for room is taken as saturated, so a case must hold it
# back for more than 14,501 cycles.
SEARCH_CYCLES = {10: 51034}
SEARCH_CYCLES_SATURATED = 0xFFFF

MASK64 = (1 << 64) - 1


def header(kind, address=0, data=0):
    return ((kind & 0xFF) << 56) | ((address & 0xFF) << 48) | (data & 0xFFFFFFFF)


def register_write(address, data):
    return header(TYPE_REGISTER, address, data)


def pixel_words(pixels):
    """3,072 words of 16 pixels in 3 words, little-endian 12-bit fields."""
    values = [int(p) for p in np.asarray(pixels).reshape(16384)]
    words = []
    for group in range(0, 16384, 16):
        packed = 0
        for i, value in enumerate(values[group:group + 16]):
            packed |= (value & 0xFFF) << (12 * i)
        words.extend([packed & MASK64, (packed >> 64) & MASK64, (packed >> 128) & MASK64])
    return words


def unpack_pixels(words):
    pixels = []
    for group in range(0, len(words), 3):
        packed = words[group] | (words[group + 1] << 64) | (words[group + 2] << 128)
        pixels.extend((packed >> (12 * i)) & 0xFFF for i in range(16))
    return np.array(pixels, dtype=np.int64)


def kz_words(codes):
    codes = [int(c) & 0xFFFF for c in codes]
    return [codes[4 * w] | (codes[4 * w + 1] << 16) | (codes[4 * w + 2] << 32) | (codes[4 * w + 3] << 48)
            for w in range(1024)]


def phasor_words(cosine, sine):
    entries = [(int(c) & 0xFFFF) | ((int(s) & 0xFFFF) << 16) for c, s in zip(cosine, sine)]
    return [entries[2 * w] | (entries[2 * w + 1] << 32) for w in range(128)]


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def saturating(value, bits):
    return min(value, (1 << bits) - 1)


# RECORDS

class Record:
    def __init__(self, word0, word1, kind, note):
        self.word0 = word0
        self.word1 = word1
        self.kind = kind
        self.note = note


class FrameResult:
    def __init__(self, number, search, depth, nv, dark):
        self.number = number
        self.search = search
        self.depth = depth
        self.nv = nv
        self.dark = dark
        self.waited = False


# DEVICE

class PlacerDhr:
    """Transaction-level view of the top: parser, registers, tables, counters and records.

    Timing is not modelled. The caller states which frame headers find the
    forward unit busy or no free spectrum half (blocked), which table packets
    meet a busy pipeline, and when each accepted frame's search ends.
    """

    def __init__(self, width=None):
        self.width = width if width is not None else arithmetic.sample_width()
        self.kz = np.zeros(4096, dtype=np.int64)
        self.phasor_cos = np.zeros(256, dtype=np.int64)
        self.phasor_sin = np.zeros(256, dtype=np.int64)
        self.locked = 0
        self.ready_held = False
        self.records = []
        self.core_reset()

    # RESETS

    def core_reset(self):
        self.run = 0
        self.range_low = 0x0000
        self.range_high = 0xFFFF
        self.half_width = 0x0400
        self.seed_register = 0x8000
        self.column_offset = 0
        self.row_offset = 0
        self.engine_shift = 0
        self.lane = 0x0F
        self.kz_valid = False
        self.phasor_valid = False
        self.dropped = 0
        self.malformed = 0
        self.refusals = 0
        self.overflows = 0
        self.accepted = 0
        self.seed_reload = True
        self.seed = self.seed_register
        self.in_flight = []
        self.finished = []
        self.fifo_records = 0
        self.status_pending = 0
        self.packet = None

    def link_reset(self):
        self.close_packet(counted=False)
        self.packet = None

    # PARSER

    def word(self, control, data, blocked=False):
        if control:
            kind = (data >> 56) & 0xFF
            if kind == TYPE_OVERFLOW:
                self.overflows = saturating(self.overflows + 1, 4)
                if self.packet is None or self.packet["state"] == "stray":
                    self.packet = None
                elif self.packet["state"] != "skip":
                    self.close_packet(counted=True)
                    self.packet = {"state": "skip"}
                return
            self.close_packet(counted=True)
            self.packet = None
            self.header(kind, (data >> 48) & 0xFF, data & 0xFFFFFFFF, blocked)
            return

        state = self.packet["state"] if self.packet else "idle"
        if state == "idle":
            self.malformed = saturating(self.malformed + 1, 16)
            self.packet = {"state": "stray"}
        elif state == "frame":
            self.packet["words"].append(data)
            if len(self.packet["words"]) == FRAME_WORDS:
                packet = self.packet
                self.packet = None
                self.frame_complete(packet)
        elif state == "table":
            self.table_word(self.packet, data)
            if self.packet["written"] == TABLE_WORDS[self.packet["table"]]:
                if self.packet["table"] == TABLE_KZ:
                    self.kz_valid = True
                else:
                    self.phasor_valid = True
                self.packet = None
        elif state == "discard":
            self.packet["remaining"] -= 1
            if self.packet["remaining"] == 0:
                self.packet = None

    def close_packet(self, counted):
        """End any open packet early, as a control word, marker or reset does."""
        if self.packet is None or self.packet["state"] in ("skip", "stray"):
            return
        if counted:
            self.malformed = saturating(self.malformed + 1, 16)
        if self.packet["state"] == "frame":
            self.dropped = saturating(self.dropped + 1, 16)
        self.packet = None

    def header(self, kind, address, data, blocked):
        if kind == TYPE_FRAME:
            if self.run and not blocked:
                self.packet = {"state": "frame", "words": [], "number": self.accepted,
                               "column_offset": self.column_offset, "row_offset": self.row_offset}
                self.accepted = (self.accepted + 1) & 0xFFFF
            else:
                self.dropped = saturating(self.dropped + 1, 16)
                self.packet = {"state": "discard", "remaining": FRAME_WORDS}
        elif kind == TYPE_REGISTER:
            if address > REG_STATUS_REQUEST:
                self.malformed = saturating(self.malformed + 1, 16)
                self.packet = {"state": "skip"}
            else:
                self.register(address, data)
        elif kind == TYPE_TABLE:
            if address not in TABLE_WORDS:
                self.malformed = saturating(self.malformed + 1, 16)
                self.packet = {"state": "skip"}
            elif self.run or blocked:
                self.refusals = saturating(self.refusals + 1, 8)
                self.packet = {"state": "discard", "remaining": TABLE_WORDS[address]}
            else:
                if address == TABLE_KZ:
                    self.kz_valid = False
                else:
                    self.phasor_valid = False
                self.packet = {"state": "table", "table": address, "written": 0}
        else:
            self.malformed = saturating(self.malformed + 1, 16)
            self.packet = {"state": "skip"}

    def register(self, address, data):
        if address == REG_RUN:
            if data & 1:
                if not (self.kz_valid and self.phasor_valid):
                    self.refusals = saturating(self.refusals + 1, 8)
                elif not self.run:
                    self.run = 1
                    self.seed_reload = True
            else:
                self.run = 0
        elif address == REG_RANGE:
            self.range_low = data & 0xFFFF
            self.range_high = (data >> 16) & 0xFFFF
            self.seed_reload = True
        elif address == REG_HALF_WIDTH:
            self.half_width = data & 0xFFFF
        elif address == REG_SEED:
            self.seed_register = data & 0xFFFF
        elif address == REG_SIDEBAND:
            self.column_offset = data & 0x7F
            self.row_offset = (data >> 8) & 0x7F
        elif address == REG_ENGINE_SHIFT:
            self.engine_shift = data & 0xF
        elif address == REG_LANE:
            self.lane = data & 0xFF
        elif address == REG_STATUS_REQUEST:
            self.status_request()

    def table_word(self, packet, data):
        index = packet["written"]
        if packet["table"] == TABLE_KZ:
            for lane in range(4):
                self.kz[4 * index + lane] = (data >> (16 * lane)) & 0xFFFF
        else:
            for half in range(2):
                entry = (data >> (32 * half)) & 0xFFFFFFFF
                self.phasor_cos[2 * index + half] = signed16(entry)
                self.phasor_sin[2 * index + half] = signed16(entry >> 16)
        packet["written"] += 1

    def overflow_marker(self):
        self.word(True, TYPE_OVERFLOW << 56)

    # FRAMES

    def frame_complete(self, packet):
        """Transform and search one frame. Registers are those at search start."""
        pixels = unpack_pixels(packet["words"])
        spectrum = arithmetic.forward_unit(pixels, packet["column_offset"], packet["row_offset"])
        engines = arithmetic.Engines(spectrum, self.kz, (self.phasor_cos, self.phasor_sin),
                                     self.engine_shift, self.width)
        if self.seed_reload:
            self.seed = self.seed_register
            self.seed_reload = False
        low = min(self.range_low, self.range_high)
        high = max(self.range_low, self.range_high)
        search = arithmetic.golden_search(engines, self.seed, low, high, self.half_width)
        focus = search.focus
        if focus.dark:
            result = FrameResult(packet["number"], search, search.start, 0, True)
        else:
            self.seed = focus.depth
            result = FrameResult(packet["number"], search, focus.depth, focus.nv, False)
        self.in_flight.append(result)
        return result

    def end_searches(self, count=None):
        """The oldest searches end: their records are queued, or wait for room."""
        count = len(self.in_flight) if count is None else count
        for _ in range(count):
            self.finished.append(self.in_flight.pop(0))
        self.drain()

    # RESULT FIFO

    def set_ready_held(self, held):
        self.ready_held = held
        if not held:
            self.fifo_records = 0
        self.drain()

    def drain(self):
        """Queue waiting records while there is room; a frame record goes before a status record."""
        while True:
            if self.ready_held and self.fifo_records >= RESULT_RECORDS:
                for result in self.finished:
                    result.waited = True
                return
            if self.finished:
                self.queue(self.frame_record(self.finished.pop(0)))
            elif self.status_pending:
                self.status_pending -= 1
                self.queue(self.status_record())
            else:
                return

    def queue(self, record):
        self.records.append(record)
        if self.ready_held:
            self.fifo_records += 1

    def status_request(self):
        self.status_pending = min(self.status_pending + 1, STATUS_WAITING)
        self.drain()

    def word1(self, cycles=0):
        return (cycles | (self.dropped << 16) | (self.malformed << 32) | (self.refusals << 48)
                | (self.overflows << 56) | (int(self.kz_valid) << 60) | (int(self.phasor_valid) << 61)
                | (self.run << 62) | (self.locked << 63))

    def frame_record(self, result):
        word0 = (result.depth | (result.nv << 16) | (int(result.dark) << 44)
                 | (RECORD_FRAME << 45) | (result.number << 48))
        cycles = SEARCH_CYCLES_SATURATED if result.waited else SEARCH_CYCLES[self.width]
        note = "frame %d: depth %d, NV %d%s, search cycles %d" % (result.number, result.depth, result.nv,
                                                                  ", dark" if result.dark else "", cycles)
        return Record(word0, self.word1(cycles), RECORD_FRAME, note)

    def status_record(self):
        word0 = (RECORD_STATUS << 45) | (self.accepted << 48)
        note = ("status: accepted %d, dropped %d, malformed %d, refusals %d, overflows %d, "
                "tables %d%d, run %d, locked %d" % (self.accepted, self.dropped, self.malformed,
                                                    self.refusals, self.overflows, int(self.kz_valid),
                                                    int(self.phasor_valid), self.run, self.locked))
        return Record(word0, self.word1(), RECORD_STATUS, note)

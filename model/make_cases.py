#!/usr/bin/env python3
import random
import sys
import time
from pathlib import Path

import link_model as link
import placer_dhr_model as arithmetic
import scenes
from link_model import (REG_RUN, REG_RANGE, REG_HALF_WIDTH, REG_SEED, REG_SIDEBAND,
                        REG_ENGINE_SHIFT, REG_LANE, REG_STATUS_REQUEST, TABLE_KZ, TABLE_PHASOR)

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"

OP_END = 0x00
OP_WORD = 0x01
OP_IDLE = 0x02
OP_FRAME = 0x03
OP_LINK_RESET = 0x04
OP_CORE_RESET = 0x05
OP_BOTH_RESET = 0x06
OP_EXPECT0 = 0x07
OP_EXPECT1 = 0x08
OP_WAIT = 0x09
OP_READY = 0x0A
OP_DELAY = 0x0B
OP_LOCK = 0x0C
OP_HEADER = 0x0F

READY_ALWAYS = 0
READY_HELD = 1
READY_RANDOM = 2

MASK_COMPARE = 0xFF                  # every byte of word 1
MASK_OVERFLOW = 0x4C | 0x80          # dropped and refusals, and a nonzero overflow field

WAIT_CYCLES = 250000                 # longer than a frame's transform and search
QUEUE_WORDS = 16                     # frame words before a cut, at 4 ns
CUT_WORDS = 40                       # frame words before a link reset
LINK_RESET_OFFSETS = 9               # core cycles in a word cycle, rounded up
SPECTRUM_DONE_CYCLES = 9000          # after a frame's last word: transform and slack

SIDEBAND = scenes.COLUMN_OFFSET | (scenes.ROW_OFFSET << 8)
SIDEBAND_LATER = 0x0B05
RANGE_LOW = 0x0400
RANGE_HIGH = 0xFC00
HALF_WIDTH = 0x3000
SEED = 0x8000

# Delays after a frame's last word (26,112 cycles after its header) that space
# the headers when the bench does not pace frames. Every 48,000 cycles keeps
# four frames in a row accepted. Above the longest search (51,752 cycles) every
# search starts at its spectrum_done, ahead of the register writes that come
# just before the next frame.
GAP_ACCEPTED = 22000
GAP_SEARCHED = 26000


def range_data(low, high):
    return (low & 0xFFFF) | ((high & 0xFFFF) << 16)


class Case:
    def __init__(self, name):
        self.name = name
        self.device = link.PlacerDhr()
        self.lines = []
        self.steps = []
        self.expected = 0
        self.arrived = 0
        self.ready_mode = READY_ALWAYS

    # SCRIPT LINES

    def line(self, opcode, argument=0, value=0):
        self.lines.append((opcode, argument, value))

    def step(self, text):
        self.steps.append(text)

    def flush(self, mask=MASK_COMPARE):
        for record in self.device.records[self.expected:]:
            if record.kind == link.RECORD_FRAME and self.ready_mode == READY_RANDOM:
                raise ValueError("%s: frame record under random result_ready, search cycles unknown"
                                 % self.name)
            self.line(OP_EXPECT0, 0, record.word0)
            self.line(OP_EXPECT1, mask, record.word1)
            self.step("expect %s" % record.note)
        self.expected = len(self.device.records)

    def send(self, control, data, blocked=False, mask=MASK_COMPARE):
        self.device.word(control, data, blocked)
        self.flush(mask)
        self.line(OP_WORD, int(control), data)

    # BENCH CONTROLS

    def lock(self, level):
        self.device.locked = level
        self.line(OP_LOCK, level)
        self.step("rx_locked %d" % level)

    def ready(self, mode):
        self.device.set_ready_held(mode == READY_HELD)
        self.flush()
        self.ready_mode = mode
        self.line(OP_READY, mode)
        self.step("result_ready %s" % ("always 1", "held 0", "random")[mode])

    def idle(self, cycles):
        self.line(OP_IDLE, 0, cycles)
        self.step("link idle for %d word cycles" % cycles)

    def delay(self, cycles, why):
        self.line(OP_DELAY, 0, cycles)
        self.step("wait %d core cycles (%s)" % (cycles, why))

    def wait(self):
        self.device.end_searches()
        self.flush()
        if self.device.ready_held or self.device.status_pending:
            raise ValueError("%s: wait with records held back" % self.name)
        self.line(OP_WAIT, 0, WAIT_CYCLES)
        self.step("wait for every expected record")
        self.arrived = self.expected

    def reset(self, which, then_header=None):
        """Minimum-length reset; then_header is sent in the first word cycle after it."""
        if which in ("core", "both"):
            if self.arrived != self.expected:
                raise ValueError("%s: core reset with records still due" % self.name)
            self.device.core_reset()
        else:
            self.device.link_reset()
        opcode = {"link": OP_LINK_RESET, "core": OP_CORE_RESET, "both": OP_BOTH_RESET}[which]
        self.line(opcode, 0, 0)
        self.step("%s at the minimum length" % {"link": "link reset", "core": "core reset",
                                                "both": "both resets together"}[which])
        if then_header is not None:
            self.line(OP_WORD, 1, then_header)
            self.step("header in the first word cycle after the reset, discarded")
        self.idle(4)

    # PACKETS

    def register(self, address, data, note, extra=0):
        self.step(note)
        self.send(True, link.register_write(address, data) | ((extra & 0xFFFF) << 32))

    def run(self, value=1):
        self.register(REG_RUN, value, "write RUN = %d" % value)

    def status(self, mask=MASK_COMPARE):
        self.step("status request")
        self.send(True, link.register_write(REG_STATUS_REQUEST, 0), mask=mask)

    def stray(self, count):
        self.step("%d stray data word%s" % (count, "s" if count > 1 else ""))
        for index in range(count):
            self.send(False, 0x0123456789ABCDEF ^ index)

    def table(self, number, words, cut_after=None, blocked=False, note=None):
        name = {TABLE_KZ: "wavenumber", TABLE_PHASOR: "phasor"}[number]
        count = len(words) if cut_after is None else cut_after
        self.step(note or "load the %s table (%d words)" % (name, count))
        self.send(True, link.header(link.TYPE_TABLE, number), blocked)
        for word in words[:count]:
            self.send(False, word)

    def frame(self, pixels, note, blocked=False, cut_after=None, overflow_after=None, end=True,
              end_before=0, extra=0, paced=True):
        words = link.pixel_words(pixels)
        count = len(words) if cut_after is None else cut_after
        if paced:
            self.line(OP_FRAME)
        self.step(note if cut_after is None else "%s, first %d words" % (note, count))
        before = self.device.accepted
        self.send(True, link.header(link.TYPE_FRAME) | (extra & 0xFFFFFFFFFFFF), blocked)
        accepted = self.device.accepted != before
        if end_before:
            self.device.end_searches(end_before)
            self.flush()
        for index, word in enumerate(words[:count]):
            if index == overflow_after:
                self.device.overflow_marker()
                self.line(OP_WORD, 0, word)
            else:
                self.send(False, word)
        if end and accepted and cut_after is None and overflow_after is None:
            self.device.end_searches()
            self.flush()

    def setup(self, shift=0, low=RANGE_LOW, high=RANGE_HIGH, half=HALF_WIDTH, seed=SEED):
        self.register(REG_SIDEBAND, SIDEBAND, "write SIDEBAND, column offset %d, row offset %d"
                      % (scenes.COLUMN_OFFSET, scenes.ROW_OFFSET))
        self.register(REG_ENGINE_SHIFT, shift, "write ENGINE_SHIFT = %d" % shift)
        self.register(REG_RANGE, range_data(low, high), "write RANGE = [%d, %d]" % (low, high))
        self.register(REG_HALF_WIDTH, half, "write HALF_WIDTH = %d" % half)
        self.register(REG_SEED, seed, "write SEED = %d" % seed)
        self.table(TABLE_PHASOR, PHASOR_WORDS)
        self.table(TABLE_KZ, KZ_WORDS)
        self.run(1)

    # OUTPUT

    def write(self, folder):
        self.line(OP_END)
        self.step("end of script")
        lines = [(OP_HEADER, 0, len(self.lines) + 1)] + self.lines
        text = "".join("%02x%02x%016x\n" % (opcode, argument, value & link.MASK64)
                       for opcode, argument, value in lines)
        (folder / (self.name + ".hex")).write_text(text)
        notes = ["Generated by model/make_cases.py from the reference model; do not edit.",
                 "Case %s, %d script lines, %d expected records, SAMPLE_WIDTH %d."
                 % (self.name, len(lines), len(self.device.records), self.device.width)]
        (folder / (self.name + ".txt")).write_text("\n".join(notes + self.steps) + "\n")


KZ_CODES = scenes.kz_table()
KZ_WORDS = link.kz_words(KZ_CODES)
PHASOR_WORDS = link.phasor_words(*scenes.phasor_table())
QUARTER_PHASOR_WORDS = link.phasor_words(*scenes.phasor_table(start=64))
ZERO_KZ_WORDS = link.kz_words([0] * 4096)


def start(name, ready=READY_ALWAYS):
    case = Case(name)
    case.lock(1)
    case.ready(ready)
    return case


# CASES

def workload():
    case = start("workload")
    case.setup()
    case.frame(scenes.point_frame(40000), "frame: point object at depth 40000")
    case.frame(scenes.field_frame(30000), "frame: 40 scattered points at depth 30000")
    case.frame(scenes.field_frame(38000), "frame: 40 scattered points at depth 38000")
    case.wait()
    return case


def fast():
    case = start("fast")
    case.setup()
    case.frame(scenes.point_frame(44000), "frame: point object at depth 44000")
    case.frame(scenes.field_frame(34000), "frame: 40 scattered points at depth 34000")
    case.frame(scenes.bright_frame(26000), "frame: 20 points on a bright background at depth 26000")
    case.wait()
    return case


def back_to_back():
    case = start("back_to_back")
    case.setup()
    case.frame(scenes.point_frame(40000), "frame 1: point object at depth 40000, accepted", end=False)
    case.frame(scenes.field_frame(30000), "frame 2: forward unit busy, dropped", blocked=True)
    case.frame(scenes.field_frame(30000), "frame 3: 40 scattered points at depth 30000, accepted",
               end=False)
    case.frame(scenes.point_frame(47000), "frame 4: forward unit busy, dropped; frame 1's search ends "
               "during this frame", blocked=True, end_before=1)
    case.wait()
    return case


def config():
    case = start("config")
    case.register(REG_SIDEBAND, 0x0505, "write SIDEBAND = 0x0505, overwritten next")
    case.register(REG_SIDEBAND, 0xFFFF8000 | SIDEBAND | 0x80, "write SIDEBAND again with every unused bit set",
                  extra=0xA5A5)
    case.register(REG_ENGINE_SHIFT, 0xFFFFFFF0, "write ENGINE_SHIFT = 0 with bits 31:4 set")
    case.register(REG_RANGE, range_data(RANGE_LOW, RANGE_HIGH), "write RANGE = [%d, %d]"
                  % (RANGE_LOW, RANGE_HIGH), extra=0x5A5A)
    case.register(REG_HALF_WIDTH, 0xABCD0000 | HALF_WIDTH, "write HALF_WIDTH = %d with bits 31:16 set"
                  % HALF_WIDTH)
    case.register(REG_SEED, 0x12340000 | SEED, "write SEED = %d with bits 31:16 set" % SEED)
    case.register(REG_LANE, 0xFFFFFF0F, "write LANE = 0x0F with bits 31:8 set")

    # A quarter turn on every phasor leaves the planes' power as it was in exact
    # arithmetic, but moves the inverse FFT's saturated samples from the real
    # part to the imaginary part.
    case.table(TABLE_PHASOR, QUARTER_PHASOR_WORDS, note="load the phasor table a quarter turn ahead (128 words)")
    case.table(TABLE_KZ, KZ_WORDS)
    case.status()
    case.table(TABLE_KZ, KZ_WORDS, cut_after=600,
               note="start the wavenumber table again, 600 of 1,024 words")
    case.reset("link")
    case.run(1)
    case.lock(0)
    case.delay(200, "rx_locked through its synchronizer")
    case.status()
    case.wait()
    case.lock(1)
    case.delay(200, "rx_locked through its synchronizer")
    case.table(TABLE_KZ, KZ_WORDS)
    case.run(1)
    case.frame(scenes.field_frame(30000), "frame: 40 scattered points at depth 30000, header bits 47:0 set",
               extra=0xFFFFFFFFFFFF)
    case.register(REG_SIDEBAND, SIDEBAND_LATER, "write SIDEBAND = 0x%04X while the frame is transformed, "
                  "which only a later frame takes" % SIDEBAND_LATER)
    case.wait()
    return case


def core_reset():
    case = start("core_reset")
    case.setup()
    case.frame(scenes.point_frame(40000), "frame A: point object", cut_after=1500)
    case.reset("core")
    case.status()
    case.wait()
    case.setup()
    case.frame(scenes.field_frame(30000), "frame B: 40 scattered points at depth 30000", end=False)
    case.delay(20000, "frame B's search has started")
    case.reset("core")
    case.status()
    case.wait()
    case.setup()
    case.frame(scenes.point_frame(40000), "frame C: point object at depth 40000")
    case.wait()
    return case


def link_reset():
    case = start("link_reset")
    case.setup()
    case.frame(scenes.field_frame(30000), "frame A: 40 scattered points", cut_after=1000)
    case.reset("link")
    case.frame(scenes.point_frame(40000), "frame B: point object at depth 40000")
    case.delay(20000, "frame B's search has started")
    case.reset("link")
    case.wait()
    case.status()
    case.wait()

    # A word's pixels leave the unpacker over several core cycles, so a reset
    # that starts 0 to 8 cycles after the word leaves the PHY meets every cycle
    # of a word transfer, with pixel_valid both high and low. The whole frame
    # after each cut frame shows any pixel that reached the forward unit. Each
    # search ends after the next frame has been cut, so its record counts that
    # drop.
    whole_frames = [(scenes.point_frame(40000), "point object at depth 40000"),
                    (scenes.field_frame(30000), "40 scattered points at depth 30000"),
                    (scenes.field_frame(38000), "40 scattered points at depth 38000")]
    for offset in range(LINK_RESET_OFFSETS):
        case.delay(SPECTRUM_DONE_CYCLES, "the last frame's spectrum is done")
        case.frame(scenes.field_frame(34000), "frame: 40 scattered points", cut_after=CUT_WORDS,
                   paced=False)
        case.line(OP_DELAY, 0, offset)
        case.step("%d core cycles after the last word leaves the PHY" % offset)
        case.reset("link")
        pixels, note = whole_frames[offset % len(whole_frames)]
        case.frame(pixels, "frame: " + note, end=False, end_before=1 if offset else 0)
    case.wait()
    case.status()
    case.wait()
    return case


def resets():
    case = start("resets")
    request = link.register_write(REG_STATUS_REQUEST, 0)

    def disturb():
        case.table(TABLE_PHASOR, PHASOR_WORDS)
        case.run(1)
        case.stray(1)
        case.status()
        case.wait()

    # Three rounds of the three resets, so the bench's release sweep reaches
    # nine positions across a word transfer.
    for round_number in range(3):
        disturb()
        case.reset("both", then_header=request)
        case.status()
        case.wait()
        disturb()
        case.reset("link", then_header=request)
        case.status()
        case.wait()
        case.reset("core", then_header=request)
        case.status()
        case.wait()
    return case


def malformed():
    case = start("malformed", READY_RANDOM)
    case.status()
    case.stray(3)
    case.status()
    case.stray(2)
    case.status()
    case.step("header of unknown type 0xB5 and two data words")
    case.send(True, link.header(0xB5, 0, 0x1234))
    case.send(False, 0x1111)
    case.send(False, 0x2222)
    case.status()
    case.register(0x08, 0x1, "register write to unused address 0x08")
    case.status()
    case.setup()
    case.frame(scenes.point_frame(40000), "frame: point object", cut_after=500)
    case.register(REG_HALF_WIDTH, HALF_WIDTH, "write HALF_WIDTH, which cuts the frame short")
    case.idle(4)
    case.status()
    case.table(TABLE_PHASOR, PHASOR_WORDS, note="phasor table while RUN is 1, refused")
    case.status()
    case.run(0)
    case.table(TABLE_PHASOR, PHASOR_WORDS, cut_after=50, note="phasor table, 50 of 128 words")
    case.register(REG_SEED, SEED, "write SEED, which cuts the table short")
    case.idle(4)
    case.status()
    case.wait()
    return case


def backpressure():
    case = start("backpressure")
    case.setup()
    case.ready(READY_HELD)
    for _ in range(4):
        case.status()
    case.frame(scenes.point_frame(40000), "frame 1: point object at depth 40000, its record waits",
               end=False)
    case.delay(16000, "frame 1 leaves the forward unit")
    case.frame(scenes.field_frame(30000), "frame 2: 40 scattered points at depth 30000, "
               "waits in the other half", end=False)
    case.delay(16000, "frame 2 leaves the forward unit")
    case.frame(scenes.point_frame(47000), "frame 3: no free half, dropped", blocked=True)
    case.step("frame 1's search has ended and waits for room")
    case.device.end_searches(1)
    case.status()
    case.delay(16000, "both halves held, and frame 1's search cycles saturate")
    case.ready(READY_ALWAYS)
    case.wait()

    # Status requests behind a full result FIFO: four fill it, fifteen wait and
    # the last three merge with the fifteenth.
    case.ready(READY_HELD)
    for _ in range(link.RESULT_RECORDS + link.STATUS_WAITING + 3):
        case.status()
    case.delay(200, "the last requests reach the result link")
    case.ready(READY_ALWAYS)
    case.wait()

    # Requests that arrive while waiting ones are queued. Eleven wait, and
    # random ready drains them slowly while more arrive, so that several land
    # in a cycle in which a waiting record is queued.
    case.ready(READY_HELD)
    for _ in range(link.RESULT_RECORDS + 11):
        case.status()
    case.ready(READY_RANDOM)
    for _ in range(14):
        case.status()
    case.wait()
    return case


def overflow():
    case = start("overflow")
    case.setup()
    case.status()
    case.wait()
    case.frame(scenes.field_frame(30000), "frame: words at 4 ns overflow the receive FIFO", overflow_after=40)
    case.idle(16)
    case.status(mask=MASK_OVERFLOW)
    case.wait()

    # Frame words queue in the receive FIFO at this word rate, so the packets
    # sent behind a frame cut short reach the parser in consecutive cycles and
    # meet the hold after each register write.
    case.frame(scenes.point_frame(40000), "frame 1: point object, words queue", cut_after=QUEUE_WORDS)
    case.run(0)
    case.run(1)
    case.frame(scenes.point_frame(40000), "frame 2: header right behind RUN = 1, accepted, words queue",
               cut_after=QUEUE_WORDS, paced=False)
    case.run(0)
    case.table(TABLE_KZ, KZ_WORDS, cut_after=0,
               note="wavenumber table header right behind RUN = 0, taken, then cut at once")
    case.register(REG_RUN, 1, "write RUN = 1, refused with the wavenumber table invalid")
    case.status(mask=MASK_OVERFLOW)
    case.wait()
    return case


def search():
    case = start("search")
    case.setup(low=0x6000, high=0xA000, half=1, seed=0x6000)
    case.frame(scenes.point_frame(40000), "frame 1: seed at the lower end, bracket of two codes")
    case.delay(GAP_SEARCHED, "frame 1's search has started")
    case.register(REG_SEED, 0xA000, "write SEED = %d" % 0xA000)
    case.register(REG_HALF_WIDTH, 0x1800, "write HALF_WIDTH = %d" % 0x1800)
    case.register(REG_ENGINE_SHIFT, 1, "write ENGINE_SHIFT = 1")
    case.register(REG_RANGE, range_data(0x6000, 0xA000), "write RANGE = [%d, %d], seed reloads"
                  % (0x6000, 0xA000))
    case.frame(scenes.field_frame(38000), "frame 2: seed at the upper end, 40 scattered points")
    case.delay(GAP_SEARCHED, "frame 2's search has started")
    case.register(REG_SEED, 0xC000, "write SEED = %d" % 0xC000)
    case.register(REG_HALF_WIDTH, 0x1000, "write HALF_WIDTH = %d" % 0x1000)
    case.register(REG_ENGINE_SHIFT, 0, "write ENGINE_SHIFT = 0")
    case.register(REG_RANGE, range_data(0x9000, 0x5000), "write RANGE with the fields swapped, [%d, %d]"
                  % (0x5000, 0x9000))
    case.frame(scenes.grating_frame(30000), "frame 3: seed above the range, background and tilted wave "
               "that saturate the engine input and inverse FFT")
    case.wait()
    case.run(0)
    case.table(TABLE_KZ, ZERO_KZ_WORDS, note="load a wavenumber table of zeros, every depth alike")
    case.register(REG_SEED, 0x1000, "write SEED = %d" % 0x1000)
    case.register(REG_HALF_WIDTH, 0x2000, "write HALF_WIDTH = %d" % 0x2000)
    case.register(REG_RANGE, range_data(0x3000, 0xB000), "write RANGE = [%d, %d]" % (0x3000, 0xB000))
    case.run(1)
    case.frame(scenes.field_frame(30000), "frame 4: seed below the range, all planes tie")
    case.wait()
    return case


def dark():
    case = start("dark")
    case.setup()
    for number in range(3):
        case.frame(scenes.dark_frame(), "frame %d: dark (all pixels 0)" % (number + 1))
        case.delay(GAP_ACCEPTED, "space the frames")
    case.frame(scenes.point_frame(40000), "frame 4: point object at depth 40000")
    case.wait()
    return case


ALL = [workload, fast, back_to_back, config, core_reset, link_reset, resets, malformed,
       backpressure, overflow, search, dark]


# FORWARD UNIT AT ITS OWN PORTS
# Both frames take the same offsets, which stay steady across the frame
# boundary in the bench's next-frame case.
FORWARD_SEED = 41
FORWARD_SECOND_SEED = 42
FORWARD_COLUMN_OFFSET = 45
FORWARD_ROW_OFFSET = 83
FORWARD_END = 0x454E44                   # "END", after the last spectrum word


def spectrum_words(real, imag):
    words = []
    for address in range(len(real) // 4):
        word = 0
        for lane in range(4):
            sample = 4 * address + lane
            word |= ((int(real[sample]) & 0xFFFF) | ((int(imag[sample]) & 0xFFFF) << 16)) << (32 * lane)
        words.append(word)
    return words


def forward_frame(name, seed):
    generator = random.Random(seed)
    pixels = [generator.getrandbits(12) for _ in range(128 * 128)]
    real, imag = arithmetic.forward_unit(pixels, FORWARD_COLUMN_OFFSET, FORWARD_ROW_OFFSET)
    words = spectrum_words(real, imag)
    lines = ["// Generated by model/make_cases.py from the reference model; do not edit.",
             "// column offset in bits 6:0, row offset in bits 14:8",
             "%04x" % (FORWARD_COLUMN_OFFSET | (FORWARD_ROW_OFFSET << 8)),
             "// %d pixels in row-major order, seed %d" % (len(pixels), seed)]
    lines += ["%03x" % pixel for pixel in pixels]
    lines.append("// %d spectrum words by address" % len(words))
    lines += ["%032x" % word for word in words]
    lines += ["// end marker", "%032x" % FORWARD_END]
    (CASES / (name + ".hex")).write_text("\n".join(lines) + "\n")
    print("%-13s %7d pixels %4d spectrum words" % (name, len(pixels), len(words)))


def main():
    CASES.mkdir(parents=True, exist_ok=True)
    began = time.time()
    for build in ALL:
        case = build()
        case.write(CASES)
        print("%-13s %7d lines %3d records" % (case.name, len(case.lines) + 1, len(case.device.records)))
    forward_frame("forward_ports", FORWARD_SEED)
    forward_frame("forward_second_frame", FORWARD_SECOND_SEED)
    print("written to %s in %.1f s" % (CASES, time.time() - began))


if __name__ == "__main__":
    sys.exit(main())

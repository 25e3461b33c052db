#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cases.py: writes the testbench cases from the model
# ----------------------------------------------------------------------------
import argparse
import random
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import vgm_model as vm

CASES = vm.ROOT / "tests" / "cases"


# ---- case builder -----------------------------------------------------------
class Case:
    """Issues every access on the model first and records it with the
    response and read data that the model gives."""

    def __init__(self, name, fir_taps, words):
        self.name = name if words == vm.WORDS else f"{name}_w{words}"
        self.model = vm.VgmModel(fir_taps, words)
        self.fir_taps = fir_taps
        self.words = words
        self.program = []
        self.expected = []
        self.read(vm.ID_ADDRESS)
        self.read(vm.SIZE_ADDRESS)

    def add(self, operation, address, data):
        self.program.append(vm.program_line(operation, address, data))

    # ---- transfers --------------------------------------------------------
    def write(self, address, data, strobe=0xF):
        if not self.model.write(address, data, strobe):
            raise vm.ModelError(f"{self.name}: write to {address:05x} gives SLVERR")
        if strobe == 0xF:
            self.add(vm.OP_WRITE, address, data)
        else:
            self.add(vm.OP_WRITE_STROBE, address | strobe << vm.STROBE_SHIFT, data)

    def write_error(self, address, data):
        if self.model.write(address, data):
            raise vm.ModelError(f"{self.name}: write to {address:05x} gives OKAY")
        self.add(vm.OP_WRITE_ERROR, address, data)

    def read(self, address):
        okay, value = self.model.read(address)
        if not okay:
            raise vm.ModelError(f"{self.name}: read of {address:05x} gives SLVERR")
        self.add(vm.OP_READ, address, value)
        return value

    def read_error(self, address):
        okay, value = self.model.read(address)
        if okay:
            raise vm.ModelError(f"{self.name}: read of {address:05x} gives OKAY")
        self.add(vm.OP_READ_ERROR, address, 0)

    def wait(self, cycles):
        self.model.wait(cycles)
        self.add(vm.OP_WAIT, 0, cycles)

    # ---- fields -----------------------------------------------------------
    def write_word(self, word, vectors):
        for lane, value in enumerate(vm.pack_word(vectors)):
            self.write(vm.wave_address(word, lane), value)

    # START and LENGTH of 9 bits: EXT is written first where the ninth bits
    # differ from what it holds
    def write_entry(self, entry, start, length, repeat, set_index, strobe=0xF):
        ninth = vm.ninth_bits(start, length)
        if ninth != 0 and not self.model.wide():
            raise vm.ModelError(f"{self.name}: entry {entry} needs ninth bits on a 256-word top")
        if self.model.wide() and ninth != self.model.ext:
            self.write(vm.EXT_ADDRESS, ninth)
        self.write(vm.TABLE_BASE + 4 * entry, vm.pack_entry(start, length, repeat, set_index), strobe)

    def write_set(self, number, set_index, rows, offsets):
        base = vm.PARTITION_BASE + vm.PARTITION_STRIDE * number
        for index, value in enumerate(vm.pack_set(rows, offsets)):
            self.write(base + vm.set_word_offset(set_index, index), value)

    def write_taps(self, number, gate, taps):
        base = vm.PARTITION_BASE + vm.PARTITION_STRIDE * number + vm.TAP_OFFSET[gate]
        for tap, value in enumerate(taps):
            self.write(base + 4 * tap, value & 0xFFFF)

    def write_program(self, first, last, loops):
        self.write(vm.PROGRAM_ADDRESS, vm.pack_program(first, last, loops))

    def arm(self):
        self.write(vm.CTRL_ADDRESS, 1)

    def read_sets(self):
        for number in range(vm.PARTITIONS):
            self.read(vm.PARTITION_BASE + vm.PARTITION_STRIDE * number + vm.SETS_OFFSET)

    def read_clips(self):
        return [self.read(clip_address(number)) for number in range(vm.PARTITIONS)]

    def clear_clip(self, number, data, strobe=0xF):
        self.write(clip_address(number), data, strobe)

    # ---- runs -------------------------------------------------------------
    def idle_tail(self):
        return vm.CYCLES_PER_WORD * self.fir_taps + 8

    def trigger(self, tail=None):
        cycles = vm.CYCLES_PER_WORD * self.model.run_words()
        cycles += self.idle_tail() if tail is None else tail
        self.expected += [vm.expected_line(cycle) for cycle in self.model.trigger(cycles)]
        self.add(vm.OP_TRIGGER, 0, cycles)

    def finish(self):
        self.model.finish_check()
        self.add(vm.OP_FINISH, 0, 0)
        self.wait(vm.CYCLES_PER_WORD * self.fir_taps)

    def play(self, tail=None):
        self.trigger(tail)
        self.finish()

    # ---- output -----------------------------------------------------------
    def files(self):
        program = [vm.GENERATED_BY] + self.program + [vm.program_line(vm.OP_END, 0, 0)]
        expected = [vm.GENERATED_BY] + self.expected
        return "\n".join(program) + "\n", "\n".join(expected) + "\n"

    def sizes(self):
        return len(self.program) + 1, len(self.expected)


# ---- value helpers ----------------------------------------------------------
def random_vectors(rng, limit=2047, extremes=0.0):
    vectors = []
    for time in range(vm.SAMPLE_TIMES):
        vector = []
        for channel in range(vm.CHANNELS):
            draw = rng.random()
            if draw < extremes / 2:
                vector.append(-2048)
            elif draw < extremes:
                vector.append(2047)
            else:
                vector.append(rng.randint(-limit - 1, limit))
        vectors.append(vector)
    return vectors


def random_set(rng, coefficient_limit, offset_limit):
    rows = [[rng.randint(-coefficient_limit, coefficient_limit) for channel in range(vm.CHANNELS)]
            for gate in range(vm.GATES)]
    offsets = [rng.randint(-offset_limit, offset_limit) for gate in range(vm.GATES)]
    return rows, offsets


def random_taps(rng, fir_taps):
    return [rng.randint(0x3000, 0x5000)] + [rng.randint(-0x0C00, 0x0C00) for tap in range(fir_taps - 1)]


def own_channel(number, gate):
    return 2 * number + gate


def clip_address(number):
    return vm.PARTITION_BASE + vm.PARTITION_STRIDE * number + vm.CLIP_OFFSET


def zero_vectors():
    return [[0] * vm.CHANNELS for time in range(vm.SAMPLE_TIMES)]


# ---- playback ---------------------------------------------------------------
def case_playback(fir_taps, words):
    case = Case("playback", fir_taps, words)
    rng = random.Random(1101)

    # every word, for the segment of LENGTH 0
    for word in range(words):
        case.write_word(word, random_vectors(rng))

    # entries of the first run: FIRST 250 to LAST 3 wraps the entry index
    first_run = [
        (250, 254, 5, 1),
        (251, 10, 1, 0),
        (252, 20, 3, 2),
        (253, 0, 2, 0),
        (254, 100, 4, 0),
        (255, 255, 1, 3),
        (0, 50, 6, 0),
        (1, 128, 2, 1),
        (2, 251, 7, 0),
        (3, 77, 1, 0),
    ]
    second_run = [
        (40, 7, 0, 0),
        (41, 250, 12, 0),
        (42, 3, 2, 3),
    ]

    # On 512 words two entries of the first run start above word 255, and the
    # second run wraps past word 511.
    if words > vm.WORDS:
        first_run[1] = (251, 266, 1, 0)
        first_run[4] = (254, 356, 4, 0)
        second_run[1] = (41, 506, 12, 0)
    set_indices = rng.sample(range(vm.SETS), len(first_run) + len(second_run))
    for (entry, start, length, repeat), set_index in zip(first_run + second_run, set_indices):
        case.write_entry(entry, start, length, repeat, set_index)
        for number in range(vm.PARTITIONS):
            case.write_set(number, set_index, *random_set(rng, 100, 3000))

    for number in range(vm.PARTITIONS):
        for gate in range(vm.GATES):
            case.write_taps(number, gate, random_taps(rng, fir_taps))

    # first run, with START and the next PROGRAM written while it plays
    case.write_program(250, 3, 1)
    case.read(vm.PROGRAM_ADDRESS)
    case.arm()
    case.trigger()
    case.wait(vm.START_GUARD)
    case.write(vm.CTRL_ADDRESS, 0x3)
    case.write_program(40, 42, 0)
    case.read(vm.PROGRAM_ADDRESS)
    case.finish()

    case.read(vm.IGNORED_ADDRESS)
    case.write(vm.IGNORED_ADDRESS, 0)
    case.read(vm.IGNORED_ADDRESS)
    case.read(vm.CTRL_ADDRESS)
    case.read_sets()

    # second run: LENGTH 0, a wrap past the last word, LOOPS 0, ARM kept
    case.play()
    case.read_sets()
    return case


# ---- swap -------------------------------------------------------------------
def swap_failures(sets, vectors, order):
    """Boundaries at which a set taken one sample early or late, in its row,
    its offset or both, would leave some gate value unchanged."""
    failures = []
    for position, (before, after) in enumerate(zip(order, order[1:])):
        last = vectors[before][vm.SAMPLE_TIMES - 1]
        first = vectors[after][0]
        for number in range(vm.PARTITIONS):
            old_rows, old_offsets = sets[before][number]
            new_rows, new_offsets = sets[after][number]
            for gate in range(vm.GATES):
                old_row, old_offset = old_rows[gate], old_offsets[gate]
                new_row, new_offset = new_rows[gate], new_offsets[gate]
                early = vm.gate_value(last, old_row, old_offset)
                late = vm.gate_value(first, new_row, new_offset)
                wrong_early = [vm.gate_value(last, new_row, old_offset),
                               vm.gate_value(last, old_row, new_offset),
                               vm.gate_value(last, new_row, new_offset)]
                wrong_late = [vm.gate_value(first, old_row, new_offset),
                              vm.gate_value(first, new_row, old_offset),
                              vm.gate_value(first, old_row, old_offset)]
                if early in wrong_early or late in wrong_late:
                    failures.append((after, number))
    return failures


def case_swap(fir_taps, words):
    case = Case("swap", fir_taps, words)
    rng = random.Random(1102)
    segments = 32

    starts = rng.sample(range(words), segments)
    set_indices = rng.sample(range(vm.SETS), segments)

    # Samples, coefficients and offsets stay clear of saturation (8 x 1000 x
    # 60 / 16 + 2000 < 32767), so a set change can never hide in a clipped value.
    vectors = [random_vectors(rng, 1000) for segment in range(segments)]
    sets = [[random_set(rng, 60, 2000) for number in range(vm.PARTITIONS)]
            for segment in range(segments)]

    # redraw a set until every boundary of both loops tells the sets apart
    order = list(range(segments)) * 2
    failures = swap_failures(sets, vectors, order)
    while failures:
        segment, number = failures[0]
        sets[segment][number] = random_set(rng, 60, 2000)
        failures = swap_failures(sets, vectors, order)

    for segment in range(segments):
        case.write_word(starts[segment], vectors[segment])
        case.write_entry(segment, starts[segment], 1, 0, set_indices[segment])
        for number in range(vm.PARTITIONS):
            case.write_set(number, set_indices[segment], *sets[segment][number])

    # reset taps stay, so every output is its gate value
    case.write_program(0, segments - 1, 1)
    case.arm()
    case.play()
    case.read_sets()
    return case


# ---- first_set --------------------------------------------------------------
def case_first_set(fir_taps, words):
    case = Case("first_set", fir_taps, words)
    rng = random.Random(1103)

    case.read(vm.STATUS_ADDRESS)
    case.read(vm.PROGRAM_ADDRESS)
    case.read_sets()

    # set 7 and entry 0 from reset, PROGRAM left at its reset value
    for word in range(4):
        case.write_word(word, random_vectors(rng, 1800))
    for number in range(vm.PARTITIONS):
        case.write_set(number, 7, *random_set(rng, 300, 5000))
    case.write_entry(0, 0, 4, 0, 7)
    case.arm()
    case.play()
    case.read_sets()

    # restart from entry 1, which names set 9, unlike the set 7 last loaded
    for number in range(vm.PARTITIONS):
        case.write_set(number, 9, *random_set(rng, 300, 5000))
    case.write_entry(1, 0, 4, 0, 9)
    case.write_program(1, 1, 0)
    case.play()
    case.read_sets()

    # restart from entry 0, rewritten to name set 11
    for number in range(vm.PARTITIONS):
        case.write_set(number, 11, *random_set(rng, 300, 5000))
    case.write_entry(0, 0, 4, 0, 11)
    case.write_program(0, 0, 0)
    case.play()
    case.read_sets()
    return case


# ---- gain -------------------------------------------------------------------
GAIN_SAMPLES = [2047, -2048, 0, 1, -1, 1000, -1000, 1820, -1820, 1024, -7, 333]


def case_gain(fir_taps, words):
    case = Case("gain", fir_taps, words)
    rng = random.Random(1104)

    # identity (code 256) and the 0.3 crosstalk compensation (281 and -84)
    for number in range(vm.PARTITIONS):
        identity = [[0] * vm.CHANNELS for gate in range(vm.GATES)]
        compensation = [[0] * vm.CHANNELS for gate in range(vm.GATES)]
        for gate in range(vm.GATES):
            identity[gate][own_channel(number, gate)] = 256
            compensation[gate][own_channel(number, gate)] = 281
            compensation[gate][own_channel(number, 1 - gate)] = -84
        case.write_set(number, 1, identity, [0, 0])
        case.write_set(number, 2, compensation, [0, 0])

    # full scale on every channel first, then mixed samples
    words = [[[2047] * vm.CHANNELS, [-2048] * vm.CHANNELS,
              [2047, -2048] * 4, [-2048, 2047] * 4]]
    for word in range(7):
        words.append([[rng.choice(GAIN_SAMPLES) for channel in range(vm.CHANNELS)]
                      for time in range(vm.SAMPLE_TIMES)])
    for word, vectors in enumerate(words):
        case.write_word(word, vectors)

    case.write_entry(0, 0, len(words), 0, 1)
    case.write_entry(1, 0, len(words), 0, 2)
    case.write_program(0, 1, 0)
    case.arm()
    case.play()
    case.read_sets()
    for index in range(vm.SET_WORDS):
        case.read(vm.PARTITION_BASE + vm.set_word_offset(2, index))
    return case


# ---- fir_settle -------------------------------------------------------------
def step_set(number, coefficient, offset=0):
    rows = [[0] * vm.CHANNELS for gate in range(vm.GATES)]
    for gate in range(vm.GATES):
        rows[gate][own_channel(number, gate)] = coefficient
    return rows, [offset, offset]


def case_fir_settle(fir_taps, words):
    case = Case("fir_settle", fir_taps, words)

    # taps 1.5 and -0.5
    taps = [0x6000, 0xE000] + [0] * (fir_taps - 2)
    for number in range(vm.PARTITIONS):
        for gate in range(vm.GATES):
            case.write_taps(number, gate, taps)
    for number in range(vm.PARTITIONS):
        case.write_set(number, 3, *step_set(number, 16))
        case.write_set(number, 5, *step_set(number, 16, -50))

    # gate 0 steps to 1000 and gate 1 to -1000 on the last sample
    for word in range(4):
        vectors = zero_vectors()
        if word == 3:
            vectors[3] = [1000, -1000] * 4
        case.write_word(word, vectors)
    case.write_word(4, [[250, -250] * 4, [0] * 8, [-400, 400] * 4, [2000, -2000] * 4])
    case.write_word(5, [[1000, 1000] * 4, [-1000, -1000] * 4, [1, -1] * 4, [0] * 8])

    case.write_entry(0, 0, 4, 0, 3)
    case.write_entry(1, 4, 2, 0, 5)
    case.write_entry(2, 0, 4, 0, 3)
    case.arm()
    case.play(tail=16 * fir_taps + 96)

    # set 3 is active, so rewriting it must not move the idle value
    for number in range(vm.PARTITIONS):
        case.write_set(number, 3, *step_set(number, 32))
    case.write_program(1, 1, 0)
    case.play()

    # set 3 again, now preloaded with its new contents
    case.write_program(2, 2, 0)
    case.play(tail=16 * fir_taps + 32)
    case.read_sets()
    return case


# ---- workload ---------------------------------------------------------------
def workload_set(rng, number, set_index):
    rows = []
    for gate in range(vm.GATES):
        row = []
        for channel in range(vm.CHANNELS):
            positive = (channel + gate + number + set_index) % 2 == 0
            slack = rng.randrange(16)
            row.append(511 - slack if positive else -512 + slack)
        rows.append(row)
    sign = 1 if set_index % 2 == 0 else -1
    offsets = [sign * rng.randint(24576, 32767), -sign * rng.randint(24576, 32767)]
    return rows, offsets


def case_workload(fir_taps, words):
    case = Case("workload", fir_taps, words)
    rng = random.Random(1105)
    sets = 64

    # On 512 words every odd entry plays a word above 255, so the address
    # changes in its ninth bit at every read.
    played = [entry + (entry % 2) * (words - vm.WORDS) for entry in range(vm.ENTRIES)]
    for word in played:
        case.write_word(word, random_vectors(rng, extremes=0.5))
    for number in range(vm.PARTITIONS):
        for set_index in range(sets):
            case.write_set(number, set_index, *workload_set(rng, number, set_index))

    # one-word segments, each set differs from its neighbours
    for entry, word in enumerate(played):
        case.write_entry(entry, word, 1, 0, entry % sets)

    # largest taps: -2.0 on gate 0, +1.99994 on gate 1
    for number in range(vm.PARTITIONS):
        case.write_taps(number, 0, [-32768] * fir_taps)
        case.write_taps(number, 1, [32767] * fir_taps)

    case.write_program(0, vm.ENTRIES - 1, 0)
    case.arm()
    case.play()

    # the flags that the run and the settled outputs left
    case.read_clips()
    return case


# ---- clip -------------------------------------------------------------------
# Word b saturates flag b alone in the partition whose set has rows, with gate 0
# weighting channel 0 and gate 1 channel 1 by about +-2.0. Full scale once
# limits x (SUM0, SUM1). A sample of 626 twice gives x of about +-20000 twice,
# which the two taps of about 1.0 each add beyond the limit (FIR0, FIR1). Every
# word ends with zero vectors, so the held vector saturates nothing.
CLIP_WORDS = [
    [[2047, 0] + [0] * 6, [0] * 8, [0] * 8, [0] * 8],
    [[0, -2048] + [0] * 6, [0] * 8, [0] * 8, [0] * 8],
    [[626, 0] + [0] * 6, [626, 0] + [0] * 6, [0] * 8, [0] * 8],
    [[0, -626] + [0] * 6, [0, -626] + [0] * 6, [0] * 8, [0] * 8],
]
CLIP_TAPS = ([0x4000, 0x4000], [0x3C00, 0x4000])


def clip_rows(number):
    # partitions 0 and 2: +511 and -512, partitions 1 and 3: -512 and +511
    first, second = (511, -512) if number % 2 == 0 else (-512, 511)
    return [[first] + [0] * 7, [0, second] + [0] * 6]


def case_clip(fir_taps, words):
    case = Case("clip", fir_taps, words)

    # from reset
    case.read_clips()

    for word, vectors in enumerate(CLIP_WORDS):
        case.write_word(word, vectors)
    case.write_word(4, [[2047, 2047] + [0] * 6, [2047, 2047] + [0] * 6, [0] * 8, [0] * 8])

    # set 1 + p weights partition p alone, set 5 every partition
    for set_index in range(1, vm.PARTITIONS + 2):
        for number in range(vm.PARTITIONS):
            if set_index in (1 + number, vm.PARTITIONS + 1):
                case.write_set(number, set_index, clip_rows(number), [0, 0])
            else:
                case.write_set(number, set_index, [[0] * vm.CHANNELS for gate in range(vm.GATES)], [0, 0])
    for number in range(vm.PARTITIONS):
        for gate in range(vm.GATES):
            case.write_taps(number, gate, CLIP_TAPS[gate])

    # entry 4p + b plays word b with set 1 + p, entry 16 word 4 with set 5
    for number in range(vm.PARTITIONS):
        for bit in range(4):
            case.write_entry(4 * number + bit, bit, 1, 0, 1 + number)
    case.write_entry(16, 4, 1, 0, vm.PARTITIONS + 1)
    case.arm()

    # each flag alone, cleared by a write of 1 to it
    for number in range(vm.PARTITIONS):
        for bit in range(4):
            entry = 4 * number + bit
            case.write_program(entry, entry, 0)
            case.play()
            flags = case.read_clips()
            if flags != [1 << bit if other == number else 0 for other in range(vm.PARTITIONS)]:
                raise vm.ModelError(f"clip: entry {entry} leaves the flags {flags}")
            if entry == 0:
                case.clear_clip(number, 0xF, 0xE)
                case.clear_clip(number, 0)
                case.read(clip_address(number))
            case.clear_clip(number, 1 << bit)
            case.read(clip_address(number))

    # every flag of every partition, cleared in parts
    case.write_program(16, 16, 0)
    case.play()
    if case.read_clips() != [0xF] * vm.PARTITIONS:
        raise vm.ModelError("clip: entry 16 does not set every flag")

    # writes of other words of the region, with data bits 3:0 set, keep them
    for number in range(vm.PARTITIONS):
        base = vm.PARTITION_BASE + vm.PARTITION_STRIDE * number
        case.write(base + vm.set_word_offset(200, 0), 0x0000000F)
        case.write(base + vm.TAP_OFFSET[1] + 4 * (fir_taps - 1), 0x0000000F)
        case.write(base + vm.TAP_OFFSET[1] + 4 * (fir_taps - 1), 0)
    case.read_clips()
    case.clear_clip(0, 0x5)
    case.clear_clip(1, 0x0000000A, 0x1)
    case.clear_clip(2, 0xFFFFFFFF, 0xE)
    case.clear_clip(3, 0xFFFFFFF0)
    case.read_clips()
    case.clear_clip(0, 0xA)
    case.clear_clip(1, 0xFFFFFFF5, 0x1)
    case.clear_clip(2, 0x6)
    case.clear_clip(3, 0x9)
    case.read_clips()
    case.clear_clip(2, 0x9)
    case.clear_clip(3, 0x6)
    case.read_clips()

    # the word after CLIP is reserved, address bits 1 and 0 are ignored
    for number in range(vm.PARTITIONS):
        case.read_error(clip_address(number) + 4)
        case.write_error(clip_address(number) + 4, 0xF)
    case.read(clip_address(3) + 2)
    case.read(vm.ID_ADDRESS)
    return case


# ---- random -----------------------------------------------------------------
def random_strobe(rng):
    return rng.choice([0x1, 0x2, 0x4, 0x8, 0x3, 0xC, 0x5, 0xA, 0x6, 0x9, 0x7, 0xE])


def depth_addresses(words):
    if words > vm.WORDS:
        # lanes 12 to 15 of the upper words, and around EXT and the ninth bits
        return [vm.wave_address(300, 12), vm.wave_address(511, 15), vm.EXT_ADDRESS + 4,
                vm.NINTH_BASE - 4, vm.NINTH_END, vm.WAVE_HIGH_BASE - 4, vm.WAVE_HIGH_END]
    # the words that only the 512-word top maps
    return [vm.EXT_ADDRESS, vm.NINTH_BASE, vm.NINTH_END - 4, vm.WAVE_HIGH_BASE,
            vm.WAVE_HIGH_END - 4]


def reserved_addresses(fir_taps, words):
    part = vm.PARTITION_BASE + vm.PARTITION_STRIDE
    return depth_addresses(words) + [
        vm.WAVE_BASE + 64 * 17 + 48,
        vm.WAVE_BASE + 64 * 255 + 60,
        0x04FFC,
        0x05018,
        0x0FFFC,
        part + vm.TAP_OFFSET[0] + 4 * fir_taps,
        part + vm.TAP_OFFSET[1] + 4 * fir_taps,
        part + 0x1840,
        part + vm.CLIP_OFFSET + 4,
        part + 0x1FFC,
        vm.PARTITION_END,
        0x1FFFC,
    ]


def case_random(fir_taps, words):
    case = Case("random", fir_taps, words)
    rng = random.Random(1106)

    # the last 16 words and the first 16, and entries 250 to 5, so both
    # indices wrap
    window = [(words - 16 + step) % words for step in range(32)]
    entries = [(250 + step) % vm.ENTRIES for step in range(12)]
    set_indices = rng.sample(range(vm.SETS), 10)

    for word in window:
        case.write_word(word, random_vectors(rng, extremes=0.1))
    for set_index in set_indices:
        for number in range(vm.PARTITIONS):
            case.write_set(number, set_index, *random_set(rng, 160, 4000))
    for number in range(vm.PARTITIONS):
        for gate in range(vm.GATES):
            case.write_taps(number, gate, random_taps(rng, fir_taps))

    def random_entry(entry):
        position = rng.randrange(len(window) - 1)
        length = rng.randint(1, min(6, len(window) - position))
        case.write_entry(entry, window[position], length, rng.randint(0, 2), rng.choice(set_indices))

    for entry in entries:
        random_entry(entry)
    case.arm()

    for run in range(3):
        position = rng.randrange(len(entries) - 1)
        count = rng.randint(2, min(5, len(entries) - position))
        case.write_program(entries[position], entries[position + count - 1], rng.randint(0, 2))
        case.play()
        case.read_sets()

        # partial writes and read-back
        for change in range(4):
            word = rng.choice(window)
            lane = rng.randrange(vm.LANES)
            address = vm.wave_address(word, lane)
            case.write(address, rng.getrandbits(32), random_strobe(rng))
            case.read(address)
        entry = rng.choice(entries)
        random_entry(entry)
        case.read(vm.TABLE_BASE + 4 * entry)

        number = rng.randrange(vm.PARTITIONS)
        gate = rng.randrange(vm.GATES)
        tap = rng.randrange(fir_taps)
        address = vm.PARTITION_BASE + vm.PARTITION_STRIDE * number + vm.TAP_OFFSET[gate] + 4 * tap
        case.write(address, rng.randint(-0x0800, 0x0800) & 0xFFFF, 0x1)
        case.read(address)

        set_index = rng.choice(set_indices)
        for number in range(vm.PARTITIONS):
            case.write_set(number, set_index, *random_set(rng, 160, 4000))
        base = vm.PARTITION_BASE + vm.PARTITION_STRIDE * rng.randrange(vm.PARTITIONS)
        address = base + vm.set_word_offset(set_index, rng.randrange(vm.SET_WORDS))
        case.write(address, rng.getrandbits(32), random_strobe(rng))
        case.read(address)

        # address bits 1 and 0 are ignored
        case.read(vm.TABLE_BASE + 4 * rng.choice(entries) + rng.randint(1, 3))

        for address in rng.sample(reserved_addresses(fir_taps, words), 3):
            case.read_error(address)
            case.write_error(address, rng.getrandbits(32))

    # every word that differs between the tops
    for address in depth_addresses(words):
        case.read_error(address)
        case.write_error(address, rng.getrandbits(32))
    case.read(vm.SIZE_ADDRESS)

    case.write(vm.CTRL_ADDRESS, 0)
    case.read(vm.CTRL_ADDRESS)
    return case


# ---- falling ----------------------------------------------------------------
def case_falling(fir_taps, words):
    case = Case("falling", fir_taps, words)
    rng = random.Random(1107)

    case.read(vm.CTRL_ADDRESS)
    for word in range(6):
        case.write_word(word, random_vectors(rng))
    for number in range(vm.PARTITIONS):
        case.write_set(number, 1, *random_set(rng, 120, 3000))
        case.write_set(number, 2, *random_set(rng, 120, 3000))
        for gate in range(vm.GATES):
            case.write_taps(number, gate, random_taps(rng, fir_taps))
    case.write_entry(0, 0, 4, 0, 1)
    case.write_entry(1, 4, 2, 1, 2)

    # FALLING and ARM, with every bit above them set
    case.write(vm.CTRL_ADDRESS, 0xFFFFFFF9)
    case.read(vm.CTRL_ADDRESS)

    # writes without byte 0's strobe change neither bit
    case.write(vm.CTRL_ADDRESS, 0x00000000, 0xE)
    case.write(vm.CTRL_ADDRESS, 0xFFFFFF00, 0x0)
    case.read(vm.CTRL_ADDRESS)

    # a run from the falling edge, then one from the rising edge
    case.play()
    case.read(vm.CTRL_ADDRESS)
    case.write(vm.CTRL_ADDRESS, 0xFFFFFF01, 0x1)
    case.read(vm.CTRL_ADDRESS)
    case.write_program(1, 1, 0)
    case.play()

    # FALLING back with ARM 0
    case.write(vm.CTRL_ADDRESS, 0x8)
    case.read(vm.CTRL_ADDRESS)
    case.read_sets()
    return case


# ---- ninth bits -------------------------------------------------------------
def entry_address(entry):
    return vm.TABLE_BASE + 4 * entry


def ninth_address(entry):
    return vm.NINTH_BASE + 4 * entry


def read_ninth(case, entries):
    return [case.read(ninth_address(entry)) for entry in entries]


def case_ninth(fir_taps, words):
    case = Case("ninth", fir_taps, words)
    rng = random.Random(1108)

    # EXT from reset
    case.read(vm.EXT_ADDRESS)

    for word in range(words):
        case.write_word(word, random_vectors(rng))
    for set_index in range(1, 9):
        for number in range(vm.PARTITIONS):
            case.write_set(number, set_index, *random_set(rng, 100, 3000))
    for number in range(vm.PARTITIONS):
        for gate in range(vm.GATES):
            case.write_taps(number, gate, random_taps(rng, fir_taps))

    # Segments across word 255, past word 511, and of 256, 257, 512 and 511
    # words. LENGTH 0 and 256 are 256 and 512 words.
    long_entries = [
        (0, 250, 12, 0, 1),
        (1, 506, 10, 1, 2),
        (2, 384, 0, 0, 3),
        (3, 256, 257, 0, 4),
        (4, 255, 256, 0, 5),
        (5, 1, 511, 0, 6),
    ]
    for entry in long_entries:
        case.write_entry(*entry)
    if read_ninth(case, range(6)) != [0, 1, 1, 3, 2, 2]:
        raise vm.ModelError("ninth: the long entries hold other ninth bits")
    case.read(vm.EXT_ADDRESS)
    case.write_program(0, 5, 0)
    case.arm()

    # EXT written during the run changes nothing in it
    case.trigger()
    case.wait(vm.START_GUARD)
    case.write(vm.EXT_ADDRESS, 0x3)
    case.finish()
    case.read(vm.EXT_ADDRESS)

    # EXT holds bits 1 and 0 and loads under byte 0's strobe alone
    case.write(vm.EXT_ADDRESS, 0xFFFFFFFC)
    case.read(vm.EXT_ADDRESS)
    case.write(vm.EXT_ADDRESS, 0xFFFFFFFF, 0x1)
    case.write(vm.EXT_ADDRESS, 0x00000000, 0xE)
    case.write(vm.EXT_ADDRESS, 0x00000000, 0x0)
    case.read(vm.EXT_ADDRESS)

    # reads, writes elsewhere and writes to the read-only ninth bits keep it
    case.read(entry_address(3))
    case.read(ninth_address(3))
    case.write(ninth_address(3), 0x00000000)
    case.write(ninth_address(4), 0xFFFFFFFF)
    case.write(vm.PROGRAM_ADDRESS, vm.pack_program(0, 5, 0))
    case.write(vm.wave_address(300, 11), case.read(vm.wave_address(300, 11)))
    case.read(vm.EXT_ADDRESS)
    read_ninth(case, range(6))

    # an entry write without strobes clears EXT and changes nothing
    case.write(entry_address(3), 0xFFFFFFFF, 0x0)
    case.read(vm.EXT_ADDRESS)
    case.read(entry_address(3))

    # SET-only writes keep the ninth bits, with EXT 0 and with EXT 3
    case.write(entry_address(1), vm.pack_entry(0, 0, 0, 7), 0x8)
    case.write(vm.EXT_ADDRESS, 0x3)
    case.write(entry_address(3), vm.pack_entry(0, 0, 0, 8), 0x8)
    case.read(vm.EXT_ADDRESS)
    if read_ninth(case, (1, 3)) != [1, 3]:
        raise vm.ModelError("ninth: a SET-only write changed the ninth bits")

    # byte 0 alone takes START[8] and keeps LENGTH[8], byte 1 alone the other
    # way round
    case.write(vm.EXT_ADDRESS, 0x2)
    case.write(entry_address(3), vm.pack_entry(0, 0, 0, 0), 0x1)
    case.write(vm.EXT_ADDRESS, 0x1)
    case.write(entry_address(4), vm.pack_entry(0, 255, 0, 0), 0x2)
    if read_ninth(case, (3, 4)) != [2, 0]:
        raise vm.ModelError("ninth: single-strobe writes left other ninth bits")

    # a whole write without EXT clears both, and one with EXT moves an
    # entry across word 256 at once
    case.write(entry_address(2), vm.pack_entry(384, 0, 0, 3))
    case.write_entry(0, 250 + 256, 12, 0, 1)
    read_ninth(case, range(6))
    for entry in range(6):
        case.read(entry_address(entry))
    case.write_program(0, 4, 0)
    case.play()
    case.read_sets()
    return case


# ---- main -------------------------------------------------------------------
BUILDERS = [case_playback, case_swap, case_first_set, case_gain, case_fir_settle,
            case_workload, case_random, case_clip, case_falling]
WIDE_BUILDERS = [case_ninth]


def builders(words):
    return BUILDERS + (WIDE_BUILDERS if words > vm.WORDS else [])


def generate(directory, fir_taps):
    directory.mkdir(parents=True, exist_ok=True)
    sizes = {}
    for words in vm.DEPTHS:
        for build in builders(words):
            case = build(fir_taps, words)
            program, expected = case.files()
            (directory / f"{case.name}.prog").write_text(program)
            (directory / f"{case.name}.exp").write_text(expected)
            sizes[case.name] = case.sizes()
    return sizes


def main():
    parser = argparse.ArgumentParser(description="Write the vgm_top testbench cases.")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and compare")
    parser.add_argument("--out", type=Path, default=CASES, help="case folder")
    arguments = parser.parse_args()
    fir_taps = vm.read_fir_taps()

    if not arguments.check:
        sizes = generate(arguments.out, fir_taps)
        for name, (operations, cycles) in sizes.items():
            print(f"{name:12s} {operations:6d} operations {cycles:6d} checked cycles")
        return 0

    with tempfile.TemporaryDirectory() as scratch:
        fresh = Path(scratch)
        generate(fresh, fir_taps)
        stale = []
        for path in sorted(fresh.iterdir()):
            stored = arguments.out / path.name
            if not stored.exists() or stored.read_bytes() != path.read_bytes():
                stale.append(path.name)
    if stale:
        print(f"FAIL cases differ from the generator (FIR_TAPS {fir_taps}): {' '.join(stale)}")
        return 1
    count = sum(len(builders(words)) for words in vm.DEPTHS)
    print(f"PASS {count} cases match the generator (FIR_TAPS {fir_taps})")
    return 0


if __name__ == "__main__":
    sys.exit(main())

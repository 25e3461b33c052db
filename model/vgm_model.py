#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# vgm_model.py: bit-exact reference model of vgm_top
# ----------------------------------------------------------------------------
import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PACKAGE = ROOT / "rtl" / "vgm_pkg.sv"

# ---- sizes ------------------------------------------------------------------
CHANNELS          = 8
SAMPLE_TIMES      = 4
LANES             = 12
WORDS             = 256
DEPTHS            = (256, 512)
ENTRIES           = 256
SETS              = 256
PARTITIONS        = 4
GATES             = 2
SET_WORDS         = 6
CYCLES_PER_WORD   = 8

# ---- address map ------------------------------------------------------------
WAVE_BASE         = 0x00000
WAVE_END          = 0x04000
WAVE_HIGH_BASE    = 0x08000
WAVE_HIGH_END     = 0x0C000
TABLE_BASE        = 0x04000
TABLE_END         = 0x04400
EXT_ADDRESS       = 0x04400
NINTH_BASE        = 0x04800
NINTH_END         = 0x04C00
CTRL_ADDRESS      = 0x05000
PROGRAM_ADDRESS   = 0x05004
STATUS_ADDRESS    = 0x05008
IGNORED_ADDRESS   = 0x0500C
ID_ADDRESS        = 0x05010
SIZE_ADDRESS      = 0x05014
PARTITION_BASE    = 0x10000
PARTITION_STRIDE  = 0x02000
PARTITION_END     = 0x18000
COEF_END          = 0x01800
TAP_OFFSET        = (0x01800, 0x01820)
SETS_OFFSET       = 0x01C00
CLIP_OFFSET       = 0x01C04
ADDRESS_MASK      = 0x1FFFC

# ---- register values --------------------------------------------------------
ID_REVISION       = 3
ID_VALUE          = 0x56474D00 | ID_REVISION << 4
CTRL_ARM          = 0
CTRL_START        = 1
CTRL_STOP         = 2
CTRL_FALLING      = 3
TAP_ONE           = 0x4000
IGNORED_MAX       = 0xFFFF
PROGRAM_MASK      = 0x00FFFFFF
CLIP_MASK         = 0xF
CLIP_SUM          = (0, 1)
CLIP_FIR          = (2, 3)
EXT_MASK          = 0x3
READ_ONLY         = ("status", "id", "size", "sets", "ninth")

# ---- case timing ------------------------------------------------------------
# The model has no clock. The AXI4-Lite transfers that a case issues during a
# check are given an upper bound of AXI_OP_CYCLES core cycles each, and a
# START written during a run must fall at least START_GUARD cycles inside it,
# so that the write is taken while the run is in progress.
AXI_OP_CYCLES     = 40
START_GUARD       = 16

# A case trigger holds the input high for TRIGGER_HIGH_CYCLES. With
# CTRL.FALLING 1 the run starts on the falling edge, that many cycles after
# the rising edge from which the case counts its waits.
TRIGGER_HIGH_CYCLES = 2


class ModelError(Exception):
    pass


# ---- helpers ----------------------------------------------------------------
def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        return value - (1 << width)
    return value


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def byte_mask(strobe):
    mask = 0
    for byte in range(4):
        if strobe >> byte & 1:
            mask |= 0xFF << (8 * byte)
    return mask


def merge(old, data, strobe):
    mask = byte_mask(strobe)
    return (old & ~mask & 0xFFFFFFFF) | (data & mask)


def read_fir_taps(package=PACKAGE):
    text = Path(package).read_text()
    match = re.search(r"localparam\s+int\s+FIR_TAPS\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ModelError(f"FIR_TAPS not found in {package}")
    return int(match.group(1))


# ---- arithmetic -------------------------------------------------------------
def sat16(value):
    return max(-32768, min(32767, value))


def limited(value):
    return sat16(value) != value


def gate_sum(vector, row, offset):
    # the gate value before sat16
    total = sum(sample * coefficient for sample, coefficient in zip(vector, row))
    return (total + 8) // 16 + offset


def gate_value(vector, row, offset):
    return sat16(gate_sum(vector, row, offset))


def fir_sum(taps, history):
    # the FIR output before sat16, history[t] is x(n-t)
    total = sum(tap * sample for tap, sample in zip(taps, history))
    return (total + 8192) // 16384


def fir_output(taps, history):
    return sat16(fir_sum(taps, history))


# ---- field packing ----------------------------------------------------------
def pack_word(vectors):
    bits = 0
    for time in range(SAMPLE_TIMES):
        for channel in range(CHANNELS):
            sample = vectors[time][channel]
            if not -2048 <= sample <= 2047:
                raise ModelError(f"sample {sample} outside 12 bits")
            bits |= (sample & 0xFFF) << (96 * time + 12 * channel)
    return [field(bits, 32 * lane, 32) for lane in range(LANES)]


def unpack_vector(lanes, time):
    bits = 0
    for lane, value in enumerate(lanes):
        bits |= value << (32 * lane)
    return [signed(field(bits, 96 * time + 12 * channel, 12), 12)
            for channel in range(CHANNELS)]


def pack_entry(start, length, repeat, set_index):
    # START and LENGTH bits 7:0, the ninth bits go through EXT
    for value in (start, length):
        if not 0 <= value <= 511:
            raise ModelError(f"entry field {value} outside 9 bits")
    for value in (repeat, set_index):
        if not 0 <= value <= 255:
            raise ModelError(f"entry field {value} outside 8 bits")
    return start & 0xFF | (length & 0xFF) << 8 | repeat << 16 | set_index << 24


def ninth_bits(start, length):
    return start >> 8 | (length >> 8) << 1


def segment_words(length, length8):
    # LENGTH 0 is 256 words, and LENGTH[8] adds 256
    return (length or 256) + 256 * length8


def wave_address(word, lane=0):
    if word < 256:
        return WAVE_BASE + 64 * word + 4 * lane
    return WAVE_HIGH_BASE + 64 * (word - 256) + 4 * lane


def pack_set(rows, offsets):
    bits = 0
    for gate in range(GATES):
        for channel in range(CHANNELS):
            coefficient = rows[gate][channel]
            if not -512 <= coefficient <= 511:
                raise ModelError(f"coefficient {coefficient} outside 10 bits")
            bits |= (coefficient & 0x3FF) << (80 * gate + 10 * channel)
        if not -32768 <= offsets[gate] <= 32767:
            raise ModelError(f"offset {offsets[gate]} outside 16 bits")
        bits |= (offsets[gate] & 0xFFFF) << (160 + 16 * gate)
    return [field(bits, 32 * index, 32) for index in range(SET_WORDS)]


def set_word_offset(set_index, index):
    # set bits 64k+32h+31:64k+32h are at offset 0x800k + 8s + 4h
    bank, half = divmod(index, 2)
    return 0x800 * bank + 8 * set_index + 4 * half


def pack_program(first, last, loops):
    return first | last << 8 | loops << 16


# ---- memories ---------------------------------------------------------------
class WordMemory:
    """32-bit words with byte strobes. A byte never written since power-up is
    unknown in the RTL, so reading it is an error in the model."""

    def __init__(self, name, size):
        self.name = name
        self.value = [0] * size
        self.known = [0] * size

    def write(self, index, data, strobe):
        self.value[index] = merge(self.value[index], data, strobe)
        self.known[index] |= strobe & 0xF

    def read(self, index):
        if self.known[index] != 0xF:
            raise ModelError(f"{self.name} word {index} read before it was written")
        return self.value[index]


class CoefficientSet:
    def __init__(self, index, bits):
        self.index = index
        self.rows = [[signed(field(bits, 80 * gate + 10 * channel, 10), 10)
                      for channel in range(CHANNELS)]
                     for gate in range(GATES)]
        self.offsets = [signed(field(bits, 160 + 16 * gate, 16), 16)
                        for gate in range(GATES)]


class Segment:
    def __init__(self, start, length, set_index, words):
        self.words = [(start + step) % words for step in range(length)]
        self.set_index = set_index


# ---- partition --------------------------------------------------------------
class Partition:
    def __init__(self, number, fir_taps):
        self.number = number
        self.fir_taps = fir_taps
        self.coefficients = WordMemory(f"partition {number} coefficient", 3 * 2 * SETS)
        self.reset()

    def reset(self):
        self.taps = [[TAP_ONE] + [0] * (self.fir_taps - 1) for gate in range(GATES)]
        self.active = CoefficientSet(0, 0)
        self.shadow = CoefficientSet(0, 0)
        self.history = [[0] * self.fir_taps for gate in range(GATES)]
        self.clip = 0

    def preload(self, set_index):
        bits = 0
        for index in range(SET_WORDS):
            word = self.coefficients.read(set_word_offset(set_index, index) >> 2)
            bits |= word << (32 * index)
        self.shadow = CoefficientSet(set_index, bits)

    def swap(self):
        self.active = self.shadow

    def gate_value(self, vector, gate):
        return gate_value(vector, self.active.rows[gate], self.active.offsets[gate])

    def flag(self, bit, value):
        if limited(value):
            self.clip |= 1 << bit

    def sample(self, vector, gate):
        value = gate_sum(vector, self.active.rows[gate], self.active.offsets[gate])
        self.flag(CLIP_SUM[gate], value)
        history = [sat16(value)] + self.history[gate][:-1]
        self.history[gate] = history
        taps = [signed(tap, 16) for tap in self.taps[gate]]
        output = fir_sum(taps, history)
        self.flag(CLIP_FIR[gate], output)
        return sat16(output)

    def settle(self, vector):
        # The samples between runs: the held vector until the history holds
        # its gate value alone. They set the flags as the samples of a run.
        for step in range(self.fir_taps):
            for gate in range(GATES):
                self.sample(vector, gate)

    def sets_register(self):
        return self.active.index | self.shadow.index << 8

    def clear_clip(self, data, strobe):
        if strobe & 1:
            self.clip &= ~data & CLIP_MASK


# ---- run check --------------------------------------------------------------
class RunCheck:
    """A run and the testbench check that follows it. elapsed_min counts
    only the waits, elapsed_max adds the bound of every transfer."""

    def __init__(self, run_cycles, check_cycles):
        self.run_cycles = run_cycles
        self.check_cycles = check_cycles
        self.elapsed_min = 0
        self.elapsed_max = 0


# ---- block ------------------------------------------------------------------
class VgmModel:
    """words is the depth of the waveform memory: 256 for vgm_top, 512 for
    vgm_top_w512, which adds EXT and the ninth bits of START and LENGTH."""

    def __init__(self, fir_taps=None, words=WORDS):
        self.fir_taps = read_fir_taps() if fir_taps is None else fir_taps
        if not 2 <= self.fir_taps <= 6:
            raise ModelError(f"FIR_TAPS {self.fir_taps} outside 2 to 6")
        if words not in DEPTHS:
            raise ModelError(f"waveform depth {words} is neither 256 nor 512")
        self.words = words
        self.wave = WordMemory("waveform", words * LANES)
        self.table = WordMemory("segment table", ENTRIES)
        self.ninth = [0] * ENTRIES
        self.ninth_known = [0] * ENTRIES
        self.partitions = [Partition(number, self.fir_taps) for number in range(PARTITIONS)]
        self.reset()

    def wide(self):
        return self.words == 512

    def reset(self):
        self.ext = 0
        self.arm = 0
        self.falling = 0
        self.program = 0
        self.ignored = 0
        self.runs = 0
        self.vector = [0] * CHANNELS
        self.check = None
        self.idle_cycles = None
        for partition in self.partitions:
            partition.reset()

    # ---- AXI4-Lite access -------------------------------------------------
    def decode(self, address):
        address &= ADDRESS_MASK
        if WAVE_BASE <= address < WAVE_END:
            word, lane = divmod((address - WAVE_BASE) >> 2, 16)
            if lane < LANES:
                return ("wave", None, word * LANES + lane)
        elif self.wide() and WAVE_HIGH_BASE <= address < WAVE_HIGH_END:
            word, lane = divmod((address - WAVE_HIGH_BASE) >> 2, 16)
            if lane < LANES:
                return ("wave", None, (256 + word) * LANES + lane)
        elif TABLE_BASE <= address < TABLE_END:
            return ("table", None, (address - TABLE_BASE) >> 2)
        elif self.wide() and address == EXT_ADDRESS:
            return ("ext", None, 0)
        elif self.wide() and NINTH_BASE <= address < NINTH_END:
            return ("ninth", None, (address - NINTH_BASE) >> 2)
        elif address == CTRL_ADDRESS:
            return ("ctrl", None, 0)
        elif address == PROGRAM_ADDRESS:
            return ("program", None, 0)
        elif address == STATUS_ADDRESS:
            return ("status", None, 0)
        elif address == IGNORED_ADDRESS:
            return ("ignored", None, 0)
        elif address == ID_ADDRESS:
            return ("id", None, 0)
        elif address == SIZE_ADDRESS:
            return ("size", None, 0)
        elif PARTITION_BASE <= address < PARTITION_END:
            number, offset = divmod(address - PARTITION_BASE, PARTITION_STRIDE)
            if offset < COEF_END:
                return ("coef", number, offset >> 2)
            for gate in range(GATES):
                tap = (offset - TAP_OFFSET[gate]) >> 2
                if offset >= TAP_OFFSET[gate] and tap < self.fir_taps:
                    return ("tap", number, (gate, tap))
            if offset == SETS_OFFSET:
                return ("sets", number, 0)
            if offset == CLIP_OFFSET:
                return ("clip", number, 0)
        return ("reserved", None, 0)

    def write(self, address, data, strobe=0xF):
        """Returns True for OKAY and False for SLVERR."""
        region, number, index = self.decode(address)
        data &= 0xFFFFFFFF
        self.count_transfer()
        if self.check is not None and region == "clip":
            raise ModelError("write to clip during a run: the flags depend on timing")
        if self.check is not None and region not in ("ctrl", "program", "ignored", "ext", "reserved") + READ_ONLY:
            raise ModelError(f"write to {region} during a run: the order is free")
        if region in ("tap", "clip"):
            self.require_settled(f"write to {region}")

        if region == "wave":
            self.wave.write(index, data, strobe)
        elif region == "table":
            self.write_entry(index, data, strobe)
        elif region == "ext":
            if strobe & 1:
                self.ext = data & EXT_MASK
        elif region == "ctrl":
            self.write_ctrl(data, strobe)
        elif region == "program":
            self.program = merge(self.program, data, strobe) & PROGRAM_MASK
        elif region == "ignored":
            self.ignored = 0
        elif region == "coef":
            self.partitions[number].coefficients.write(index, data, strobe)
        elif region == "tap":
            gate, tap = index
            taps = self.partitions[number].taps[gate]
            taps[tap] = merge(taps[tap], data, strobe) & 0xFFFF
            # the held vector is computed with the new tap from the next sample on
            self.partitions[number].settle(self.vector)
        elif region == "clip":
            # a flag that the held vector saturates is set again at once
            self.partitions[number].clear_clip(data, strobe)
            self.partitions[number].settle(self.vector)
        elif region == "reserved":
            return False
        # a write to a read-only word is dropped with OKAY
        return True

    def write_entry(self, index, data, strobe):
        # START[8] and LENGTH[8] come from EXT under byte strobes 0 and 1, in
        # the same write, and every entry write then clears EXT
        self.table.write(index, data, strobe)
        if self.wide():
            for bit in range(2):
                if strobe >> bit & 1:
                    self.ninth[index] = self.ninth[index] & ~(1 << bit) | self.ext & 1 << bit
                    self.ninth_known[index] |= 1 << bit
            self.ext = 0

    def write_ctrl(self, data, strobe):
        if not strobe & 1:
            return
        self.arm = data >> CTRL_ARM & 1
        self.falling = data >> CTRL_FALLING & 1
        if data >> CTRL_STOP & 1:
            if self.check is not None:
                raise ModelError("STOP during a run: the word at which it acts is free")
        if data >> CTRL_START & 1:
            if self.check is None:
                raise ModelError("a run started by START is not checked")
            if self.check.elapsed_min < START_GUARD:
                raise ModelError("START too early in the run")
            if self.check.elapsed_max > self.check.run_cycles - START_GUARD:
                raise ModelError("START may be taken after the run ends")
            self.ignored = min(self.ignored + 1, IGNORED_MAX)

    def read(self, address):
        """Returns (okay, data)."""
        region, number, index = self.decode(address)
        self.count_transfer()
        if self.check is not None and region in ("status", "sets", "clip"):
            raise ModelError(f"read of {region} during a run: the value depends on timing")
        if region == "clip":
            self.require_settled("read of clip")

        if region == "wave":
            return True, self.wave.read(index)
        if region == "table":
            return True, self.table.read(index)
        if region == "ext":
            return True, self.ext
        if region == "ninth":
            return True, self.read_ninth(index)
        if region == "size":
            return True, self.words
        if region == "ctrl":
            return True, self.arm << CTRL_ARM | self.falling << CTRL_FALLING
        if region == "program":
            return True, self.program
        if region == "status":
            if self.runs:
                raise ModelError("STATUS.ENTRY after a run is not specified")
            return True, 0
        if region == "ignored":
            return True, self.ignored
        if region == "id":
            return True, ID_VALUE + self.fir_taps
        if region == "coef":
            return True, self.partitions[number].coefficients.read(index)
        if region == "tap":
            gate, tap = index
            return True, self.partitions[number].taps[gate][tap]
        if region == "sets":
            return True, self.partitions[number].sets_register()
        if region == "clip":
            return True, self.partitions[number].clip
        return False, 0

    def read_ninth(self, entry):
        if self.ninth_known[entry] != EXT_MASK:
            raise ModelError(f"ninth bits of entry {entry} read before they were written")
        return self.ninth[entry]

    def settle_cycles(self):
        return CYCLES_PER_WORD * self.fir_taps

    def require_settled(self, what):
        # The outputs settle some cycles after a run ends. The flags of those
        # samples and of samples with a newly written tap are fixed only once
        # the history holds the held vector alone.
        if self.idle_cycles is not None and self.idle_cycles < self.settle_cycles():
            raise ModelError(f"{what} after only {self.idle_cycles} idle cycles since the last run, "
                             f"{self.settle_cycles()} needed")

    def count_transfer(self):
        if self.check is not None:
            self.check.elapsed_max += AXI_OP_CYCLES

    def wait(self, cycles):
        if self.check is not None:
            self.check.elapsed_min += cycles
            self.check.elapsed_max += cycles
        elif self.idle_cycles is not None:
            self.idle_cycles += cycles

    # ---- playback ---------------------------------------------------------
    def entries(self):
        first = field(self.program, 0, 8)
        last = field(self.program, 8, 8)
        count = (last - first) % ENTRIES + 1
        return [(first + step) % ENTRIES for step in range(count)]

    def decode_entry(self, entry):
        word = self.table.read(entry)
        start = field(word, 0, 8)
        length8 = 0
        if self.wide():
            ninth = self.read_ninth(entry)
            start |= (ninth & 1) << 8
            length8 = ninth >> 1
        length = segment_words(field(word, 8, 8), length8)
        repeat = field(word, 16, 8)
        set_index = field(word, 24, 8)
        return start, length, repeat, set_index

    def segments(self):
        loops = field(self.program, 16, 8)
        for loop in range(loops + 1):
            for entry in self.entries():
                start, length, repeat, set_index = self.decode_entry(entry)
                for play in range(repeat + 1):
                    yield Segment(start, length, set_index, self.words)

    def run_words(self):
        loops = field(self.program, 16, 8)
        words = 0
        for entry in self.entries():
            start, length, repeat, set_index = self.decode_entry(entry)
            words += (repeat + 1) * length
        return (loops + 1) * words

    def vector_of(self, word, time):
        lanes = [self.wave.read(word * LANES + lane) for lane in range(LANES)]
        return unpack_vector(lanes, time)

    def outputs(self, vector, swap):
        cycles = []
        for gate in range(GATES):
            if swap and gate == 0:
                for partition in self.partitions:
                    partition.swap()
            cycles.append(tuple((gate, partition.sample(vector, gate))
                                for partition in self.partitions))
        return cycles

    def run(self, check_cycles):
        """Plays the whole program and returns check_cycles output cycles from
        the first sample. Each cycle holds (gate, data) of the four partitions."""
        for partition in self.partitions:
            partition.settle(self.vector)

        cycles = []
        last_word = None
        for segment in self.segments():
            for partition in self.partitions:
                partition.preload(segment.set_index)
            for position, word in enumerate(segment.words):
                for time in range(SAMPLE_TIMES):
                    swap = position == 0 and time == 0
                    cycles += self.outputs(self.vector_of(word, time), swap)
                last_word = word

        # idle after the run
        self.vector = self.vector_of(last_word, SAMPLE_TIMES - 1)
        while len(cycles) < check_cycles:
            cycles += self.outputs(self.vector, False)
        return cycles[:check_cycles]

    def trigger(self, check_cycles):
        if self.check is not None:
            raise ModelError("trigger while the last check runs")
        if not self.arm:
            raise ModelError("trigger while CTRL.ARM is 0 starts no run")
        self.require_settled("trigger")
        run_cycles = CYCLES_PER_WORD * self.run_words()
        if check_cycles < run_cycles:
            raise ModelError(f"check of {check_cycles} cycles ends inside the run of {run_cycles}")
        cycles = self.run(check_cycles)
        self.runs += 1
        self.check = RunCheck(run_cycles, check_cycles)
        if self.falling:
            self.check.elapsed_min = -TRIGGER_HIGH_CYCLES
            self.check.elapsed_max = -TRIGGER_HIGH_CYCLES
        return cycles

    def finish_check(self):
        if self.check is None:
            raise ModelError("no check to wait for")
        elapsed = max(self.check.check_cycles, self.check.elapsed_min)
        self.idle_cycles = elapsed - self.check.run_cycles
        self.check = None
        # the samples after the check, until the outputs have settled
        for partition in self.partitions:
            partition.settle(self.vector)


# ---- case files -------------------------------------------------------------
OP_END            = 0x00
OP_WRITE          = 0x01
OP_READ           = 0x02
OP_WAIT           = 0x03
OP_TRIGGER        = 0x04
OP_FINISH         = 0x05
OP_WRITE_STROBE   = 0x06
OP_READ_ERROR     = 0x07
OP_WRITE_ERROR    = 0x08
STROBE_SHIFT      = 20
GENERATED_BY      = "// generated by python3 model/gen_cases.py"


def program_line(operation, address, data):
    return f"{operation << 56 | address << 32 | data & 0xFFFFFFFF:016x}"


def expected_line(cycle):
    value = 0
    for number, (gate, data) in enumerate(cycle):
        value |= (gate << 16 | data & 0xFFFF) << (17 * number)
    return f"{value:017x}"


def read_hex(path):
    lines = Path(path).read_text().splitlines()
    return [int(line, 16) for line in lines if line.strip() and not line.startswith("//")]


def program_depth(words):
    # every generated case reads SIZE second, which names its top
    for word in words[:2]:
        if word >> 56 == OP_READ and word >> 32 & 0x1FFFF == SIZE_ADDRESS:
            return word & 0xFFFFFFFF
    return WORDS


def replay(model, words):
    """Executes a case program on the model and returns the expected lines.
    Every read result and response in the program is checked on the way."""
    expected = []
    for number, word in enumerate(words):
        operation = word >> 56
        address = word >> 32 & 0x1FFFF
        data = word & 0xFFFFFFFF
        where = f"operation {number} ({word:016x})"

        if operation == OP_END:
            if model.check is not None:
                raise ModelError(f"{where}: the case ends during a check")
            return expected
        elif operation in (OP_WRITE, OP_WRITE_STROBE, OP_WRITE_ERROR):
            strobe = word >> (32 + STROBE_SHIFT) & 0xF if operation == OP_WRITE_STROBE else 0xF
            okay = model.write(address, data, strobe)
            if okay != (operation != OP_WRITE_ERROR):
                raise ModelError(f"{where}: the model responds {'OKAY' if okay else 'SLVERR'}")
        elif operation in (OP_READ, OP_READ_ERROR):
            okay, value = model.read(address)
            wanted = (operation == OP_READ, data if operation == OP_READ else 0)
            if (okay, value) != wanted:
                raise ModelError(f"{where}: the model reads {value:08x}, okay {okay}")
        elif operation == OP_WAIT:
            model.wait(data)
        elif operation == OP_TRIGGER:
            expected += [expected_line(cycle) for cycle in model.trigger(data)]
        elif operation == OP_FINISH:
            model.finish_check()
        else:
            raise ModelError(f"{where}: unknown operation")
    raise ModelError("the program has no end operation")


# ---- command line -----------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Replay a case program on the vgm_top model.")
    parser.add_argument("program", help="case program (NAME.prog)")
    parser.add_argument("--exp", help="compare with this expected file instead of printing")
    parser.add_argument("--fir-taps", type=int, help="FIR_TAPS, read from the package if not given")
    parser.add_argument("--words", type=int, help="waveform depth, from the program's read of SIZE if not given")
    arguments = parser.parse_args()

    try:
        words = read_hex(arguments.program)
        depth = program_depth(words) if arguments.words is None else arguments.words
        expected = replay(VgmModel(arguments.fir_taps, depth), words)
    except ModelError as error:
        print(f"FAIL {arguments.program}: {error}")
        return 1

    if arguments.exp is None:
        print("\n".join(expected))
        return 0

    stored = [f"{value:017x}" for value in read_hex(arguments.exp)]
    if len(stored) != len(expected):
        print(f"FAIL {arguments.exp}: {len(stored)} lines, the model gives {len(expected)}")
        return 1
    for line, (have, want) in enumerate(zip(stored, expected)):
        if have != want:
            print(f"FAIL {arguments.exp}: cycle {line} holds {have}, the model gives {want}")
            return 1
    print(f"PASS {arguments.program}: {len(expected)} checked cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())

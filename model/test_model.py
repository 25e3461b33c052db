#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_model.py: hand-computed checks of the reference model
# ----------------------------------------------------------------------------
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import vgm_model as vm

FIR_TAPS = 4


# ---- helpers ----------------------------------------------------------------
def write_word(model, word, vectors):
    for lane, value in enumerate(vm.pack_word(vectors)):
        assert model.write(vm.wave_address(word, lane), value)


def write_set(model, number, set_index, rows, offsets):
    base = vm.PARTITION_BASE + vm.PARTITION_STRIDE * number
    for index, value in enumerate(vm.pack_set(rows, offsets)):
        assert model.write(base + vm.set_word_offset(set_index, index), value)


def write_set_everywhere(model, set_index, rows_of, offsets):
    for number in range(vm.PARTITIONS):
        write_set(model, number, set_index, rows_of(number), offsets)


def write_entry(model, entry, start, length, repeat, set_index):
    assert model.write(vm.TABLE_BASE + 4 * entry, vm.pack_entry(start, length, repeat, set_index))


def write_taps(model, taps):
    for number in range(vm.PARTITIONS):
        for gate in range(vm.GATES):
            base = vm.PARTITION_BASE + vm.PARTITION_STRIDE * number + vm.TAP_OFFSET[gate]
            for tap, value in enumerate(taps):
                assert model.write(base + 4 * tap, value & 0xFFFF)


def write_program(model, first, last, loops):
    assert model.write(vm.PROGRAM_ADDRESS, vm.pack_program(first, last, loops))


def play(model, cycles):
    model.write(vm.CTRL_ADDRESS, 1)
    outputs = model.trigger(cycles)
    model.finish_check()
    model.wait(8 * FIR_TAPS)
    return outputs


def data_of(outputs, number):
    return [cycle[number][1] for cycle in outputs]


def single_row(channel, coefficient):
    row = [0] * vm.CHANNELS
    row[channel] = coefficient
    return row


def own_rows(number, coefficient):
    return [single_row(2 * number + gate, coefficient) for gate in range(vm.GATES)]


def clip_address(number):
    return vm.PARTITION_BASE + vm.PARTITION_STRIDE * number + vm.CLIP_OFFSET


def same_vector(vector):
    return [list(vector) for time in range(vm.SAMPLE_TIMES)]


def counting_words(model):
    """Channel 0 of word w holds w - 128 at sample time 0, zero elsewhere."""
    for word in range(vm.WORDS):
        vectors = [[0] * vm.CHANNELS for time in range(vm.SAMPLE_TIMES)]
        vectors[0][0] = word - 128
        write_word(model, word, vectors)
    rows = [single_row(0, 256), [0] * vm.CHANNELS]
    write_set_everywhere(model, 1, lambda number: rows, [0, 0])


# ---- arithmetic -------------------------------------------------------------
class Arithmetic(unittest.TestCase):

    def test_rounding_is_floor(self):
        row = single_row(0, 1)
        cases = [(-25, -2), (-24, -1), (-9, -1), (-8, 0), (7, 0), (8, 1), (24, 2)]
        for sample, expected in cases:
            vector = [sample] + [0] * 7
            self.assertEqual(vm.gate_value(vector, row, 0), expected, sample)

    def test_dot_product_saturation(self):
        self.assertEqual(vm.gate_value([2047] * 8, [511] * 8, 0), 32767)
        self.assertEqual(vm.gate_value([-2048] * 8, [511] * 8, 0), -32768)
        self.assertEqual(vm.gate_value([100] + [0] * 7, single_row(0, 16), 32767), 32767)
        self.assertEqual(vm.gate_value([-1] + [0] * 7, single_row(0, 16), -32768), -32768)
        self.assertEqual(vm.gate_value([-2048] * 8, [-512] * 8, -32768), 32767)

    def test_fir_saturation(self):
        self.assertEqual(vm.fir_output([-32768] * 4, [-32768] * 4), 32767)
        self.assertEqual(vm.fir_output([-32768] * 4, [32767] * 4), -32768)
        self.assertEqual(vm.fir_output([32767] * 4, [32767] * 4), 32767)

    def test_fir_rounding(self):
        half = [0x2000, 0, 0, 0]
        self.assertEqual(vm.fir_output(half, [3, 0, 0, 0]), 2)
        self.assertEqual(vm.fir_output(half, [-3, 0, 0, 0]), -1)
        self.assertEqual(vm.fir_output(half, [-5, 0, 0, 0]), -2)


# ---- layout -----------------------------------------------------------------
class Layout(unittest.TestCase):

    def test_entry_fields(self):
        self.assertEqual(vm.pack_entry(0, 4, 0, 7), 0x07000400)
        self.assertEqual(vm.pack_entry(200, 100, 3, 255), 0xFF0364C8)

    def test_set_fields(self):
        rows = [single_row(0, -1), single_row(0, 1)]
        words = vm.pack_set(rows, [-2, 3])
        self.assertEqual(words, [0x000003FF, 0, 0x00010000, 0, 0, 0x0003FFFE])
        self.assertEqual([vm.set_word_offset(3, index) for index in range(6)],
                         [0x018, 0x01C, 0x818, 0x81C, 0x1018, 0x101C])

    def test_wave_fields(self):
        vectors = [[0] * 8 for time in range(4)]
        vectors[1][3] = -1
        vectors[3][7] = 0x7FF
        lanes = vm.pack_word(vectors)
        self.assertEqual(lanes[4], 0x0000FFF0)
        self.assertEqual(lanes[11], 0x7FF00000)
        self.assertEqual(sum(1 for lane in lanes if lane), 2)

    def test_case_lines(self):
        self.assertEqual(vm.program_line(0x02, 0x05010, 0x56474D34), "0200501056474d34")
        cycle = ((0, 1000), (1, -1), (0, 0), (1, 32767))
        self.assertEqual(vm.expected_line(cycle), "bfff80003fffe03e8")


# ---- registers --------------------------------------------------------------
class Registers(unittest.TestCase):

    def setUp(self):
        self.model = vm.VgmModel(FIR_TAPS)

    def test_reset_values(self):
        part1 = vm.PARTITION_BASE + vm.PARTITION_STRIDE
        self.assertEqual(self.model.read(0x05010), (True, 0x56474D34))
        self.assertEqual(self.model.read(0x05000), (True, 0))
        self.assertEqual(self.model.read(0x05004), (True, 0))
        self.assertEqual(self.model.read(0x05008), (True, 0))
        self.assertEqual(self.model.read(0x0500C), (True, 0))
        self.assertEqual(self.model.read(part1 + 0x1800), (True, 0x4000))
        self.assertEqual(self.model.read(part1 + 0x1804), (True, 0))
        self.assertEqual(self.model.read(part1 + 0x1820), (True, 0x4000))
        self.assertEqual(self.model.read(part1 + 0x1C00), (True, 0))
        for number in range(vm.PARTITIONS):
            self.assertEqual(self.model.read(clip_address(number)), (True, 0))

    def test_reserved_words(self):
        for address in (0x00030, 0x0003C, 0x04400, 0x05018, 0x0FFFC,
                        0x11810, 0x11830, 0x11C08, 0x11C0C, 0x17C08, 0x18000, 0x1FFFC):
            self.assertEqual(self.model.read(address), (False, 0), hex(address))
            self.assertFalse(self.model.write(address, 0x12345678), hex(address))

    def test_strobes_and_unused_bits(self):
        self.assertTrue(self.model.write(0x04010, 0x11223344))
        self.assertTrue(self.model.write(0x04010, 0xAABBCCDD, 0x5))
        self.assertEqual(self.model.read(0x04010), (True, 0x11BB33DD))
        self.assertEqual(self.model.read(0x04013), (True, 0x11BB33DD))
        self.model.write(0x05004, 0xFFFFFFFF)
        self.assertEqual(self.model.read(0x05004), (True, 0x00FFFFFF))
        self.model.write(0x05000, 0xFFFFFFF1 & ~0x6)
        self.assertEqual(self.model.read(0x05000), (True, 1))
        self.model.write(0x11804, 0xFFFF8001, 0x2)
        self.assertEqual(self.model.read(0x11804), (True, 0x8000))

    def test_ctrl_falling(self):
        for value in (0x8, 0x9, 0x1, 0x0, 0xFFFFFFF8):
            self.assertTrue(self.model.write(vm.CTRL_ADDRESS, value))
            self.assertEqual(self.model.read(vm.CTRL_ADDRESS), (True, value & 0x9), hex(value))

        # bits 0 to 3 are written together under byte 0's strobe
        self.model.write(vm.CTRL_ADDRESS, 0x9)
        for strobe in (0x0, 0x2, 0xE):
            self.model.write(vm.CTRL_ADDRESS, 0xFFFFFF00, strobe)
            self.assertEqual(self.model.read(vm.CTRL_ADDRESS), (True, 0x9), strobe)
        self.model.write(vm.CTRL_ADDRESS, 0xFFFFFF08, 0x1)
        self.assertEqual(self.model.read(vm.CTRL_ADDRESS), (True, 0x8))

        # cleared by the core reset
        self.model.write(vm.CTRL_ADDRESS, 0x9)
        self.model.reset()
        self.assertEqual(self.model.read(vm.CTRL_ADDRESS), (True, 0))

    def test_read_only_writes_dropped(self):
        for address in (vm.STATUS_ADDRESS, vm.ID_ADDRESS, vm.SIZE_ADDRESS, vm.PARTITION_BASE + vm.SETS_OFFSET):
            self.assertTrue(self.model.write(address, 0xFFFFFFFF), hex(address))
        self.assertEqual(self.model.read(vm.ID_ADDRESS), (True, 0x56474D34))
        self.assertEqual(self.model.read(vm.SIZE_ADDRESS), (True, 256))
        self.assertEqual(self.model.read(vm.STATUS_ADDRESS), (True, 0))

    def test_unwritten_memory_is_an_error(self):
        with self.assertRaises(vm.ModelError):
            self.model.read(0x00000)
        self.model.write(0x04000, 0x55, 0x1)
        with self.assertRaises(vm.ModelError):
            self.model.read(0x04000)


# ---- gain -------------------------------------------------------------------
class Gain(unittest.TestCase):

    def setUp(self):
        self.model = vm.VgmModel(FIR_TAPS)
        write_entry(self.model, 0, 0, 1, 0, 1)

    def test_identity_full_scale(self):
        write_set_everywhere(self.model, 1, lambda number: own_rows(number, 256), [0, 0])
        write_word(self.model, 0, [[2047] * 8, [-2048] * 8, [0] * 8, [1] * 8])
        outputs = play(self.model, 8)
        expected = [32752, 32752, -32768, -32768, 0, 0, 16, 16]
        for number in range(vm.PARTITIONS):
            self.assertEqual(data_of(outputs, number), expected)

    def test_compensation_diagonal(self):
        def rows(number):
            result = own_rows(number, 281)
            for gate in range(vm.GATES):
                result[gate][2 * number + 1 - gate] = -84
            return result
        write_set_everywhere(self.model, 1, rows, [0, 0])
        write_word(self.model, 0, [[1000, 0] * 4, [1000, 1000] * 4,
                                   [2047, -2048] * 4, [1820, 0] * 4])
        outputs = play(self.model, 8)
        expected = [17563, -5250, 12313, 12313, 32767, -32768, 31964, -9555]
        for number in range(vm.PARTITIONS):
            self.assertEqual(data_of(outputs, number), expected)

    def test_offsets_and_gate_tags(self):
        write_set(self.model, 2, 1, own_rows(2, 256), [-100, 32000])
        for number in (0, 1, 3):
            write_set(self.model, number, 1, own_rows(number, 0), [0, 0])
        write_word(self.model, 0, same_vector([0, 0, 0, 0, 10, 100, 0, 0]))
        outputs = play(self.model, 10)
        self.assertEqual(data_of(outputs, 2), [60, 32767] * 5)
        self.assertEqual([cycle[2][0] for cycle in outputs], [0, 1] * 5)
        self.assertEqual(data_of(outputs, 0), [0] * 10)


# ---- FIR --------------------------------------------------------------------
class Fir(unittest.TestCase):

    def setUp(self):
        self.model = vm.VgmModel(FIR_TAPS)
        write_taps(self.model, [0x6000, 0xE000, 0, 0])
        write_set_everywhere(self.model, 3, lambda number: own_rows(number, 16), [0, 0])
        for word in range(4):
            vectors = [[0] * 8 for time in range(4)]
            if word == 3:
                vectors[3] = [1000] * 8
            write_word(self.model, word, vectors)
        write_entry(self.model, 0, 0, 4, 0, 3)

    def test_step_and_settle(self):
        outputs = play(self.model, 48)
        expected = [0] * 30 + [1500, 1500] + [1000] * 16
        for number in range(vm.PARTITIONS):
            self.assertEqual(data_of(outputs, number), expected)

    def test_history_kept_between_runs(self):
        play(self.model, 48)
        write_set_everywhere(self.model, 3, lambda number: own_rows(number, 32), [0, 0])
        write_set_everywhere(self.model, 5, lambda number: own_rows(number, 16), [-50, -50])
        write_word(self.model, 4, same_vector([250] * 8))
        write_entry(self.model, 1, 4, 1, 0, 5)
        write_program(self.model, 1, 1, 0)
        outputs = play(self.model, 8)
        self.assertEqual(data_of(outputs, 0)[:4], [-200, -200, 200, 200])

    def test_largest_taps(self):
        write_taps(self.model, [-32768] * 4)
        write_set_everywhere(self.model, 4, lambda number: own_rows(number, 256), [0, 0])
        write_word(self.model, 4, [[-2048] * 8, [0] * 8, [1] * 8, [-1] * 8])
        write_entry(self.model, 1, 4, 1, 0, 4)
        write_program(self.model, 1, 1, 0)
        self.model.write(vm.CTRL_ADDRESS, 1)
        outputs = self.model.trigger(8)
        self.assertEqual(data_of(outputs, 1), [32767, 32767, 32767, 32767,
                                               32767, 32767, 32767, 32767])
        self.assertEqual(self.model.partitions[1].history[0], [-16, 16, 0, -32768])

        # the held vector (sample time 3) settles the history after the run
        self.model.finish_check()
        self.assertEqual(self.model.partitions[1].history[0], [-16] * 4)

        # x of -32768 is in range, 2.0 x 32768 is not
        self.model.wait(8 * FIR_TAPS)
        self.assertEqual(self.model.read(clip_address(1)), (True, 0xC))


# ---- playback ---------------------------------------------------------------
class Playback(unittest.TestCase):

    def setUp(self):
        self.model = vm.VgmModel(FIR_TAPS)
        counting_words(self.model)

    def word_order(self, outputs):
        return [value // 16 + 128 for value in data_of(outputs, 0)[::8]]

    def test_length_zero_plays_256_words(self):
        write_entry(self.model, 0, 5, 0, 0, 1)
        self.assertEqual(self.model.run_words(), 256)
        order = self.word_order(play(self.model, 2048))
        self.assertEqual(order[0], 5)
        self.assertEqual(order[250], 255)
        self.assertEqual(order[251], 0)
        self.assertEqual(order[255], 4)

    def test_repeat_and_loops_zero_play_once(self):
        write_entry(self.model, 0, 10, 3, 0, 1)
        self.assertEqual(self.model.run_words(), 3)
        write_entry(self.model, 0, 10, 3, 2, 1)
        self.assertEqual(self.model.run_words(), 9)
        write_program(self.model, 0, 0, 1)
        self.assertEqual(self.model.run_words(), 18)
        self.assertEqual(self.word_order(play(self.model, 144))[:6], [10, 11, 12, 10, 11, 12])

    def test_segment_wraps_past_word_255(self):
        write_entry(self.model, 0, 200, 100, 0, 1)
        order = self.word_order(play(self.model, 800))
        self.assertEqual(len(order), 100)
        self.assertEqual([order[0], order[55], order[56], order[99]], [200, 255, 0, 43])

    def test_entry_index_wraps(self):
        for entry, start in ((254, 30), (255, 31), (0, 32), (1, 33), (2, 34)):
            write_entry(self.model, entry, start, 1, 0, 1)
        write_program(self.model, 254, 1, 1)
        self.assertEqual(self.model.entries(), [254, 255, 0, 1])
        order = self.word_order(play(self.model, 64))
        self.assertEqual(order, [30, 31, 32, 33, 30, 31, 32, 33])

    def test_idle_holds_last_vector(self):
        vectors = [[0] * 8 for time in range(4)]
        vectors[3][0] = 77
        write_word(self.model, 9, vectors)
        write_entry(self.model, 0, 8, 2, 0, 1)
        outputs = play(self.model, 48)
        self.assertEqual(data_of(outputs, 0)[0:16:2], [-1920, 0, 0, 0, 0, 0, 0, 1232])
        self.assertEqual(data_of(outputs, 0)[16::2], [1232] * 16)


# ---- segment sets -----------------------------------------------------------
class Sets(unittest.TestCase):

    def setUp(self):
        self.model = vm.VgmModel(FIR_TAPS)

    def sets_register(self):
        return self.model.read(vm.PARTITION_BASE + vm.SETS_OFFSET)

    def test_swap_on_first_vector(self):
        write_set_everywhere(self.model, 1, lambda number: [single_row(0, 256), single_row(1, 256)],
                             [100, 200])
        write_set_everywhere(self.model, 2, lambda number: [single_row(0, -256), single_row(1, -256)],
                             [-300, -400])
        write_word(self.model, 0, same_vector([10, 20, 0, 0, 0, 0, 0, 0]))
        write_word(self.model, 1, same_vector([10, 20, 0, 0, 0, 0, 0, 0]))
        write_entry(self.model, 0, 0, 1, 0, 1)
        write_entry(self.model, 1, 1, 1, 0, 2)
        write_program(self.model, 0, 1, 0)
        outputs = play(self.model, 20)
        self.assertEqual(data_of(outputs, 3)[4:12],
                         [260, 520, 260, 520, -460, -720, -460, -720])
        self.assertEqual(data_of(outputs, 3)[16:20], [-460, -720, -460, -720])
        self.assertEqual(self.sets_register(), (True, 0x0202))

    def test_first_segment_preloaded(self):
        self.assertEqual(self.sets_register(), (True, 0))
        write_set_everywhere(self.model, 7, lambda number: own_rows(number, 128), [5, 5])
        write_word(self.model, 0, same_vector([100] * 8))
        write_entry(self.model, 0, 0, 1, 0, 7)
        self.assertEqual(data_of(play(self.model, 8), 0), [805] * 8)
        self.assertEqual(self.sets_register(), (True, 0x0707))

        write_set_everywhere(self.model, 9, lambda number: own_rows(number, 64), [-5, -5])
        write_entry(self.model, 0, 0, 1, 0, 9)
        self.assertEqual(data_of(play(self.model, 8), 0), [395] * 8)
        self.assertEqual(self.sets_register(), (True, 0x0909))

    def test_active_set_kept_on_write(self):
        write_set_everywhere(self.model, 7, lambda number: own_rows(number, 128), [5, 5])
        write_word(self.model, 0, same_vector([100] * 8))
        write_entry(self.model, 0, 0, 1, 0, 7)
        play(self.model, 8)
        write_set_everywhere(self.model, 7, lambda number: own_rows(number, 64), [0, 0])
        self.assertEqual(self.model.partitions[0].gate_value([100] * 8, 0), 805)
        self.assertEqual(data_of(play(self.model, 8), 0), [400] * 8)


# ---- saturation flags -------------------------------------------------------
SUM_WORD = [[2047] * 8, [0] * 8, [0] * 8, [0] * 8]
FIR_WORD = [[2000] * 8, [2000] * 8, [0] * 8, [0] * 8]
TWO_TAPS = [0x4000, 0x4000, 0, 0]


def flag_rows(bit):
    """Rows that saturate flag bit alone with TWO_TAPS: x of 32767 or -32768
    once from SUM_WORD for SUM0 and SUM1, x of 20000 or -20000 twice from
    FIR_WORD for FIR0 and FIR1."""
    gate = bit % 2
    sign = 1 if gate == 0 else -1
    rows = [[0] * vm.CHANNELS for gate in range(vm.GATES)]
    if bit < 2:
        rows[gate] = [511 if sign > 0 else -512] * vm.CHANNELS
    else:
        rows[gate] = [20 * sign] * vm.CHANNELS
    return rows


class Clip(unittest.TestCase):

    def setUp(self):
        self.model = vm.VgmModel(FIR_TAPS)
        write_entry(self.model, 0, 0, 1, 0, 1)

    def clips(self, model=None):
        model = self.model if model is None else model
        return [model.read(clip_address(number))[1] for number in range(vm.PARTITIONS)]

    def clear(self, number, data, strobe=0xF):
        self.assertTrue(self.model.write(clip_address(number), data, strobe))

    def saturate_all(self):
        # full scale twice through 511 (gate 0) and -512 (gate 1), taps 1.0 and 1.0:
        # x is 32767 and -32768, y 65534 and -65536
        write_taps(self.model, TWO_TAPS)
        write_set_everywhere(self.model, 1, lambda number: [[511] * 8, [-512] * 8], [0, 0])
        write_word(self.model, 0, [[2047] * 8, [2047] * 8, [0] * 8, [0] * 8])
        outputs = play(self.model, 16)
        self.assertEqual(data_of(outputs, 2)[:8],
                         [32767, -32768, 32767, -32768, 32767, -32768, 0, 0])
        self.assertEqual(self.clips(), [0xF] * 4)

    def test_reset_value_and_unused_bits(self):
        self.assertEqual(self.clips(), [0] * 4)
        self.assertEqual(self.model.read(vm.ID_ADDRESS), (True, 0x56474D34))
        self.assertEqual(vm.field(self.model.read(vm.ID_ADDRESS)[1], 4, 4), 3)
        self.saturate_all()
        self.assertEqual(self.model.read(clip_address(1) + 3), (True, 0xF))
        self.model.reset()
        self.assertEqual(self.clips(), [0] * 4)

    def test_each_flag_alone(self):
        for number in range(vm.PARTITIONS):
            for bit in range(4):
                with self.subTest(number=number, bit=bit):
                    model = vm.VgmModel(FIR_TAPS)
                    write_entry(model, 0, 0, 1, 0, 1)
                    write_taps(model, TWO_TAPS)
                    for other in range(vm.PARTITIONS):
                        rows = flag_rows(bit) if other == number else own_rows(other, 0)
                        write_set(model, other, 1, rows, [0, 0])
                    write_word(model, 0, SUM_WORD if bit < 2 else FIR_WORD)
                    outputs = play(model, 16)
                    gate = bit % 2
                    samples = data_of(outputs, number)[gate:8:2]
                    self.assertEqual(samples, [[32767, 32767, 0, 0],
                                               [-32768, -32768, 0, 0],
                                               [20000, 32767, 20000, 0],
                                               [-20000, -32768, -20000, 0]][bit])
                    self.assertEqual(data_of(outputs, number)[1 - gate:16:2], [0] * 8)
                    wanted = [1 << bit if other == number else 0 for other in range(vm.PARTITIONS)]
                    self.assertEqual(self.clips(model), wanted)

    def test_limits_set_nothing(self):
        # x = v + offset with coefficient 16: 32767 and -32768 are in range
        rows = [single_row(0, 16), single_row(1, 16)]
        write_set_everywhere(self.model, 1, lambda number: rows, [32767, -32768])
        write_word(self.model, 0, same_vector([0, 0] + [0] * 6))
        write_word(self.model, 1, same_vector([1, -1] + [0] * 6))
        self.assertEqual(data_of(play(self.model, 8), 0), [32767, -32768] * 4)
        self.assertEqual(self.clips(), [0] * 4)
        write_entry(self.model, 0, 1, 1, 0, 1)
        play(self.model, 8)
        self.assertEqual(self.clips(), [0x3] * 4)

    def test_fir_limits(self):
        # x = v + 16000 and v - 16000 through taps 1.0 and 1.0
        write_taps(self.model, TWO_TAPS)
        rows = [single_row(0, 16), single_row(1, 16)]
        write_set_everywhere(self.model, 1, lambda number: rows, [16000, -16000])
        write_word(self.model, 0, [[383, -384] + [0] * 6, [384, -384] + [0] * 6,
                                   [0] * 8, [0] * 8])
        outputs = play(self.model, 8)
        self.assertEqual(data_of(outputs, 3), [16383, -16384, 32767, -32768,
                                               32384, -32384, 32000, -32000])
        self.assertEqual(self.clips(), [0] * 4)
        write_word(self.model, 1, [[384, -385] + [0] * 6, [384, -384] + [0] * 6,
                                   [0] * 8, [0] * 8])
        write_entry(self.model, 0, 1, 1, 0, 1)
        outputs = play(self.model, 8)
        self.assertEqual(data_of(outputs, 3)[:4], [32384, -32385, 32767, -32768])
        self.assertEqual(self.clips(), [0xC] * 4)

    def test_write_one_clears_each_flag(self):
        self.saturate_all()
        self.clear(0, 0x5)
        self.assertEqual(self.clips(), [0xA, 0xF, 0xF, 0xF])
        self.clear(0, 0xFFFFFFF0)
        self.clear(0, 0)
        self.assertEqual(self.clips(), [0xA, 0xF, 0xF, 0xF])
        self.clear(0, 0x8)
        self.assertEqual(self.clips(), [0x2, 0xF, 0xF, 0xF])
        self.clear(0, 0x2)
        self.clear(3, 0xF)
        self.assertEqual(self.clips(), [0, 0xF, 0xF, 0])

    def test_strobe_without_byte_0(self):
        self.saturate_all()
        self.clear(1, 0xFFFFFFFF, 0xE)
        self.clear(1, 0x0F0F0F0F, 0x2)
        self.assertEqual(self.clips(), [0xF] * 4)
        self.clear(1, 0x00000003, 0x1)
        self.assertEqual(self.clips(), [0xF, 0xC, 0xF, 0xF])

    def test_offset_after_clip_reserved(self):
        for number in range(vm.PARTITIONS):
            address = clip_address(number)
            self.assertEqual(self.model.read(address), (True, 0))
            self.assertEqual(self.model.read(address + 2), (True, 0))
            self.assertEqual(self.model.read(address + 4), (False, 0))
            self.assertFalse(self.model.write(address + 4, 0xF))
            self.assertTrue(self.model.write(address, 0xF))

    def test_access_during_run_refused(self):
        self.model.write(vm.CTRL_ADDRESS, 1)
        write_word(self.model, 0, SUM_WORD)
        write_set_everywhere(self.model, 1, lambda number: own_rows(number, 1), [0, 0])
        self.model.trigger(64)
        with self.assertRaises(vm.ModelError):
            self.model.read(clip_address(0))
        with self.assertRaises(vm.ModelError):
            self.model.write(clip_address(0), 0xF)
        self.model.finish_check()
        self.assertEqual(self.model.read(clip_address(0)), (True, 0))

    def test_access_before_outputs_settle_refused(self):
        self.model.write(vm.CTRL_ADDRESS, 1)
        write_word(self.model, 0, SUM_WORD)
        write_set_everywhere(self.model, 1, lambda number: own_rows(number, 1), [0, 0])
        self.model.trigger(8)
        self.model.finish_check()
        with self.assertRaises(vm.ModelError):
            self.model.read(clip_address(0))
        with self.assertRaises(vm.ModelError):
            self.model.write(clip_address(0), 0xF)
        with self.assertRaises(vm.ModelError):
            self.model.write(vm.PARTITION_BASE + vm.TAP_OFFSET[0], 0x4000)
        self.model.wait(8 * FIR_TAPS)
        self.assertEqual(self.model.read(clip_address(0)), (True, 0))

    def test_held_vector_sets_flags(self):
        # the last vector saturates gate 0 of partition 2, so SUM0 is set
        # again after a clear
        write_set(self.model, 2, 1, [[511] * 8, [0] * 8], [0, 0])
        for number in (0, 1, 3):
            write_set(self.model, number, 1, own_rows(number, 0), [0, 0])
        write_word(self.model, 0, [[0] * 8, [0] * 8, [0] * 8, [2047] * 8])
        play(self.model, 8)
        self.assertEqual(self.clips(), [0, 0, 0x1, 0])
        self.clear(2, 0x1)
        self.assertEqual(self.clips(), [0, 0, 0x1, 0])

    def test_tap_written_between_runs(self):
        # x of 20000 held after the run, through tap 0 alone, then taps 1.0 and 1.0
        write_set_everywhere(self.model, 1, lambda number: [[20] * 8, [0] * 8], [0, 0])
        write_word(self.model, 0, same_vector([2000] * 8))
        self.assertEqual(data_of(play(self.model, 8), 1)[::2], [20000] * 4)
        self.assertEqual(self.clips(), [0] * 4)
        self.assertTrue(self.model.write(vm.PARTITION_BASE + vm.TAP_OFFSET[0] + 4, 0x4000))
        self.assertTrue(self.model.write(vm.PARTITION_BASE + vm.TAP_OFFSET[0] + 4, 0))
        self.assertEqual(self.clips(), [0x4, 0, 0, 0])
        self.clear(0, 0x4)
        self.assertEqual(self.clips(), [0] * 4)


# ---- run control ------------------------------------------------------------
class RunControl(unittest.TestCase):

    def setUp(self):
        self.model = vm.VgmModel(FIR_TAPS)
        counting_words(self.model)
        write_entry(self.model, 0, 0, 0, 0, 1)

    def test_start_while_running_is_counted(self):
        self.model.write(vm.CTRL_ADDRESS, 1)
        self.model.trigger(2048)
        self.model.wait(vm.START_GUARD)
        self.assertTrue(self.model.write(vm.CTRL_ADDRESS, 3))
        self.model.finish_check()
        self.assertEqual(self.model.read(vm.IGNORED_ADDRESS), (True, 1))
        self.model.write(vm.IGNORED_ADDRESS, 0)
        self.assertEqual(self.model.read(vm.IGNORED_ADDRESS), (True, 0))

    def test_program_kept_by_running_sequence(self):
        self.model.write(vm.CTRL_ADDRESS, 1)
        outputs = self.model.trigger(2048)
        write_program(self.model, 5, 9, 2)
        self.model.finish_check()
        self.assertEqual(len(outputs), 2048)
        self.assertEqual(self.model.read(vm.PROGRAM_ADDRESS), (True, 0x020905))

    def test_trigger_needs_arm_and_settled_history(self):
        with self.assertRaises(vm.ModelError):
            self.model.trigger(2048)
        play(self.model, 2048)
        self.model.write(vm.CTRL_ADDRESS, 1)
        self.model.trigger(2048)
        self.model.finish_check()
        with self.assertRaises(vm.ModelError):
            self.model.trigger(2048)

    def test_falling_plays_the_same_samples(self):
        rising = play(self.model, 2048)
        model = vm.VgmModel(FIR_TAPS)
        counting_words(model)
        write_entry(model, 0, 0, 0, 0, 1)
        model.write(vm.CTRL_ADDRESS, 0x9)
        falling = model.trigger(2048)
        model.finish_check()
        self.assertEqual(falling, rising)
        self.assertEqual(model.read(vm.CTRL_ADDRESS), (True, 0x9))

    def test_start_guard_counts_from_the_falling_edge(self):
        self.model.write(vm.CTRL_ADDRESS, 0x9)
        self.model.trigger(2048)
        self.model.wait(vm.START_GUARD)
        with self.assertRaises(vm.ModelError):
            self.model.write(vm.CTRL_ADDRESS, 0xB)
        self.model.wait(vm.TRIGGER_HIGH_CYCLES)
        self.assertTrue(self.model.write(vm.CTRL_ADDRESS, 0xB))
        self.model.finish_check()
        self.assertEqual(self.model.read(vm.IGNORED_ADDRESS), (True, 1))

    def test_fir_taps_from_package(self):
        taps = vm.read_fir_taps()
        self.assertTrue(2 <= taps <= 6)
        self.assertEqual(vm.VgmModel().read(vm.ID_ADDRESS), (True, 0x56474D30 + taps))


# ---- 512-word top ------------------------------------------------------------
def counting_words_512(model):
    """Channel 0 of word w holds w - 256 at sample time 0, zero elsewhere."""
    for word in range(512):
        vectors = [[0] * vm.CHANNELS for time in range(vm.SAMPLE_TIMES)]
        vectors[0][0] = word - 256
        write_word(model, word, vectors)
    rows = [single_row(0, 256), [0] * vm.CHANNELS]
    write_set_everywhere(model, 1, lambda number: rows, [0, 0])


def word_order_512(outputs):
    return [value // 16 + 256 for value in data_of(outputs, 0)[::8]]


def ninth_address(entry):
    return vm.NINTH_BASE + 4 * entry


def write_entry_ninth(model, entry, start, length, repeat, set_index):
    assert model.write(vm.EXT_ADDRESS, vm.ninth_bits(start, length))
    write_entry(model, entry, start, length, repeat, set_index)


class Depth(unittest.TestCase):

    def setUp(self):
        self.narrow = vm.VgmModel(FIR_TAPS)
        self.wide = vm.VgmModel(FIR_TAPS, 512)

    def test_size_and_id(self):
        self.assertEqual(self.narrow.read(vm.SIZE_ADDRESS), (True, 0x100))
        self.assertEqual(self.wide.read(vm.SIZE_ADDRESS), (True, 0x200))
        self.assertEqual(self.narrow.read(vm.ID_ADDRESS), self.wide.read(vm.ID_ADDRESS))
        self.assertTrue(self.wide.write(vm.SIZE_ADDRESS, 0))
        self.assertEqual(self.wide.read(vm.SIZE_ADDRESS), (True, 0x200))
        with self.assertRaises(vm.ModelError):
            vm.VgmModel(FIR_TAPS, 384)

    def test_narrow_top_answers_the_wide_words_with_slverr(self):
        for address in (0x04400, 0x04800, 0x04BFC, 0x08000, 0x0BFC0, 0x0BFFC):
            self.assertEqual(self.narrow.read(address), (False, 0), hex(address))
            self.assertFalse(self.narrow.write(address, 0x3), hex(address))

    def test_upper_words_address_map(self):
        self.assertEqual(vm.wave_address(255, 11), 0x03FEC)
        self.assertEqual(vm.wave_address(256, 0), 0x08000)
        self.assertEqual(vm.wave_address(511, 11), 0x0BFEC)
        self.assertTrue(self.wide.write(0x08044, 0x12345678))
        self.assertEqual(self.wide.read(0x08044), (True, 0x12345678))
        self.assertEqual(self.wide.wave.value[257 * vm.LANES + 1], 0x12345678)
        for address in (0x08030, 0x0BFFC, 0x0C000, 0x07FFC, 0x04404, 0x04C00, 0x05018):
            self.assertEqual(self.wide.read(address), (False, 0), hex(address))

    def test_ext_loads_under_byte_zero(self):
        self.assertEqual(self.wide.read(vm.EXT_ADDRESS), (True, 0))
        self.assertTrue(self.wide.write(vm.EXT_ADDRESS, 0xFFFFFFFF))
        self.assertEqual(self.wide.read(vm.EXT_ADDRESS), (True, 3))
        self.wide.write(vm.EXT_ADDRESS, 0, 0xE)
        self.assertEqual(self.wide.read(vm.EXT_ADDRESS), (True, 3))
        self.wide.write(vm.EXT_ADDRESS, 0xFFFFFFFE, 0x1)
        self.assertEqual(self.wide.read(vm.EXT_ADDRESS), (True, 2))
        self.wide.reset()
        self.assertEqual(self.wide.read(vm.EXT_ADDRESS), (True, 0))

    def test_entry_write_takes_and_clears_ext(self):
        write_entry_ninth(self.wide, 7, 300, 257, 0, 1)
        self.assertEqual(self.wide.read(vm.EXT_ADDRESS), (True, 0))
        self.assertEqual(self.wide.read(ninth_address(7)), (True, 3))
        self.assertEqual(self.wide.read(vm.TABLE_BASE + 28), (True, 0x0100012C))
        self.assertEqual(self.wide.decode_entry(7), (300, 257, 0, 1))

        # reads and writes of the ninth bits keep EXT, a strobe-less entry write clears it
        self.wide.write(vm.EXT_ADDRESS, 1)
        self.assertTrue(self.wide.write(ninth_address(7), 0))
        self.wide.read(vm.TABLE_BASE + 28)
        self.assertEqual(self.wide.read(vm.EXT_ADDRESS), (True, 1))
        self.assertEqual(self.wide.read(ninth_address(7)), (True, 3))
        self.wide.write(vm.TABLE_BASE + 28, 0, 0x0)
        self.assertEqual(self.wide.read(vm.EXT_ADDRESS), (True, 0))
        self.assertEqual(self.wide.decode_entry(7), (300, 257, 0, 1))

    def test_set_only_write_keeps_ninth_bits(self):
        write_entry_ninth(self.wide, 3, 400, 256, 2, 5)
        for ext in (0, 3):
            self.wide.write(vm.EXT_ADDRESS, ext)
            self.wide.write(vm.TABLE_BASE + 12, 0x09000000, 0x8)
            self.assertEqual(self.wide.decode_entry(3), (400, 512, 2, 9))

    def test_single_strobes_and_write_without_ext(self):
        write_entry_ninth(self.wide, 3, 400, 256, 0, 5)
        self.wide.write(vm.EXT_ADDRESS, 0x2)
        self.wide.write(vm.TABLE_BASE + 12, 0x00000010, 0x1)
        self.assertEqual(self.wide.decode_entry(3), (16, 512, 0, 5))
        self.wide.write(vm.EXT_ADDRESS, 0x1)
        self.wide.write(vm.TABLE_BASE + 12, 0x00000200, 0x2)
        self.assertEqual(self.wide.decode_entry(3), (16, 2, 0, 5))
        write_entry_ninth(self.wide, 3, 400, 256, 0, 5)
        write_entry(self.wide, 3, 144, 0, 0, 5)
        self.assertEqual(self.wide.read(ninth_address(3)), (True, 0))
        self.assertEqual(self.wide.decode_entry(3), (144, 256, 0, 5))

    def test_ninth_bits_unknown_until_written(self):
        self.wide.write(vm.TABLE_BASE, 0x01000101, 0x1)
        with self.assertRaises(vm.ModelError):
            self.wide.read(ninth_address(0))
        self.wide.write(vm.TABLE_BASE, 0x01000101, 0xE)
        self.assertEqual(self.wide.read(ninth_address(0)), (True, 0))

    def test_length_encoding(self):
        self.assertEqual([vm.segment_words(length, 0) for length in (1, 255, 0)], [1, 255, 256])
        self.assertEqual([vm.segment_words(length, 1) for length in (1, 255, 0)], [257, 511, 512])
        for length, words in ((0, 256), (257, 257), (256, 512), (511, 511)):
            model = vm.VgmModel(FIR_TAPS, 512)
            write_entry_ninth(model, 0, 0, length, 0, 1)
            self.assertEqual(model.run_words(), words, length)

    def test_segments_cross_256_and_wrap_at_511(self):
        counting_words_512(self.wide)
        write_entry(self.wide, 0, 250, 12, 0, 1)
        write_entry_ninth(self.wide, 1, 506, 10, 0, 1)
        write_program(self.wide, 0, 1, 0)
        order = word_order_512(play(self.wide, 176))
        self.assertEqual(order[:12], list(range(250, 262)))
        self.assertEqual(order[12:], [506, 507, 508, 509, 510, 511, 0, 1, 2, 3])

    def test_long_segments(self):
        counting_words_512(self.wide)
        write_entry_ninth(self.wide, 0, 255, 256, 0, 1)
        order = word_order_512(play(self.wide, 8 * 512))
        self.assertEqual(len(order), 512)
        self.assertEqual(order[0], 255)
        self.assertEqual(order[256:258], [511, 0])
        self.assertEqual(order[-1], 254)
        write_entry_ninth(self.wide, 0, 256, 257, 0, 1)
        order = word_order_512(play(self.wide, 8 * 257))
        self.assertEqual([order[0], order[255], order[256]], [256, 511, 0])

    def test_program_of_the_narrow_top_plays_the_same(self):
        counting_words(self.narrow)
        counting_words_512(self.wide)
        for model in (self.narrow, self.wide):
            write_entry(model, 0, 100, 50, 1, 1)
            write_entry(model, 1, 0, 0, 0, 1)
            write_program(model, 0, 1, 0)
        narrow = [value // 16 + 128 for value in data_of(play(self.narrow, 8 * 356), 0)[::8]]
        wide = word_order_512(play(self.wide, 8 * 356))
        self.assertEqual(narrow, wide)

        # past word 255 the narrow top wraps to 0 and the wide one goes on
        for model in (self.narrow, self.wide):
            write_entry(model, 0, 250, 10, 0, 1)
            write_program(model, 0, 0, 0)
        narrow = [value // 16 + 128 for value in data_of(play(self.narrow, 80), 0)[::8]]
        wide = word_order_512(play(self.wide, 80))
        self.assertEqual(narrow[5:7], [255, 0])
        self.assertEqual(wide[5:7], [255, 256])

    def test_ext_written_during_a_run(self):
        counting_words_512(self.wide)
        write_entry(self.wide, 0, 10, 4, 0, 1)
        self.wide.write(vm.CTRL_ADDRESS, 1)
        self.wide.trigger(64)
        self.assertTrue(self.wide.write(vm.EXT_ADDRESS, 3))
        with self.assertRaises(vm.ModelError):
            self.wide.write(vm.TABLE_BASE, 0)
        self.wide.finish_check()
        self.assertEqual(self.wide.read(vm.EXT_ADDRESS), (True, 3))

    def test_program_depth(self):
        words = [vm.program_line(vm.OP_READ, vm.ID_ADDRESS, 0x56474D34),
                 vm.program_line(vm.OP_READ, vm.SIZE_ADDRESS, 512)]
        self.assertEqual(vm.program_depth([int(word, 16) for word in words]), 512)
        self.assertEqual(vm.program_depth([int(words[0], 16)]), 256)


if __name__ == "__main__":
    unittest.main()

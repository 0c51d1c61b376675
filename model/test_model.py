import math
import random
import unittest

import llrf_model as model
import make_vectors
from llrf_model import Breakpoint, Llrf, Sample


def breakpoint_address(group, index, word=0):
    return model.BREAKPOINT_TABLE + group * model.BREAKPOINT_TABLE_STRIDE + 16 * index + 4 * word


def load_program(core, group, breakpoints):
    for index, breakpoint in enumerate(breakpoints):
        for number, value in enumerate(breakpoint.encode()):
            core.load(breakpoint_address(group, index, number), value)


def run(core, cycles, writes=None, pulses=None, samples=None):
    writes = writes or {}
    pulses = pulses or {}
    samples = samples or {}
    return [core.step(samples.get(core.cycle), pulses.get(core.cycle, 0),
                      writes.get(core.cycle, ())) for _ in range(cycles)]


def lanes(beam=None, cavity=None, restart=False):
    cavity = cavity or Sample(1000, 0, False, restart)
    return [beam] + [cavity] * model.GROUPS


# checks of the vector files

def check_cordic(words):
    count = words[0]
    assert len(words) == 1 + 5 * count
    for base in range(1, len(words), 5):
        length, i, q, phase, magnitude = words[base:base + 5]
        assert 1 <= length <= 256
        expected = model.cordic(length * model.wrap(i, 32), length * model.wrap(q, 32))
        assert (phase, magnitude) == expected, f"cordic record at word {base}"


def check_loop(words):
    count = words[0]
    assert len(words) == 1 + 9 * count
    for base in range(1, len(words), 9):
        inputs = [model.wrap(w, 32) for w in words[base:base + 6]]
        expected = [w & 0xFFFFFFFF for w in model.loop_update(*inputs)]
        assert words[base + 6:base + 9] == expected, f"loop record at word {base}"


def check_segments(words):
    count = words[0]
    assert len(words) == 1 + 12 * count
    for base in range(1, len(words), 12):
        record = words[base:base + 12]
        breakpoint = Breakpoint.decode(record[2:6])
        length = breakpoint.length
        assert 8 <= breakpoint.duration < 1 << 26 and not breakpoint.wait
        expected = []
        for j in (1, length // 2, length - 1, length):
            amp, phase = model.segment_output(record[0], record[1], breakpoint, j)
            expected.append(phase << 16 | amp)
        assert record[6:10] == expected, f"segment record at word {base}"
        assert record[10:12] == [0, 0]


def parse_cavity(words):
    count = words[0]
    records = []
    for base in range(1, 1 + 5 * count, 5):
        flags = words[base + 4]
        lanes = [(model.wrap(w, 16), model.wrap(w >> 16, 16)) for w in words[base:base + 4]]
        records.append((lanes, flags >> 4 & 0xF, bool(flags >> 1 & 1), bool(flags & 1)))
    results = {}
    position = 1 + 5 * count
    for cav_engines in (1, 2, 4):
        results[cav_engines] = []
        for _ in range(model.GROUPS):
            length = words[position]
            results[cav_engines].append(words[position + 1:position + 1 + length])
            position += 1 + length
    assert position == len(words)
    return records, results


def check_cavity(words):
    records, results = parse_cavity(words)
    for cav_engines, expected in results.items():
        assert make_vectors.cavity_results(records, cav_engines) == expected, \
            f"cavity results with {cav_engines} engines"


class Cordic(unittest.TestCase):
    def test_angle_table(self):
        angles = [round(2 ** 20 * math.atan(2.0 ** -i) / (2 * math.pi)) for i in range(16)]
        self.assertEqual(list(model.CORDIC_ANGLES), angles)

    def test_axes_and_corner(self):
        self.assertEqual(model.cordic(-(1 << 23), 0)[0], 32768)
        for x, y, phase in (((1 << 23) - 1, 0, 0), (0, (1 << 23) - 1, 16384),
                            (0, -(1 << 23), 49152), ((1 << 22), (1 << 22), 8192)):
            self.assertLessEqual(abs(model.wrap(model.cordic(x, y)[0] - phase, 16)), 1)

    def test_accuracy_and_range(self):
        rng = random.Random(7)
        for _ in range(500):
            x = rng.randrange(-(1 << 23), 1 << 23)
            y = rng.randrange(-(1 << 23), 1 << 23)
            phase, magnitude = model.cordic(x, y)
            if math.hypot(x, y) > 1 << 20:
                ideal = math.atan2(y, x) / (2 * math.pi) * 65536
                self.assertLessEqual(abs(model.wrap(round(ideal) - phase, 16)), 2)
                self.assertAlmostEqual(magnitude / math.hypot(x, y), 1.64676, delta=1e-3)
            self.assertLess(magnitude, 1 << 25)


class Loop(unittest.TestCase):
    def test_saturation(self):
        top, bottom = (1 << 31) - 1, -(1 << 31)
        self.assertEqual(model.loop_update(0, 2, 0, 3, top - 1, 0)[0], top)
        self.assertEqual(model.loop_update(0, 2, 0, -3, bottom + 1, 0)[0], bottom)
        self.assertEqual(model.loop_update(32767, 0, 0, 32767, 0, 0)[1], 32767)
        self.assertEqual(model.loop_update(32767, 0, 0, -32768, 0, 0)[1], -32768)
        self.assertEqual(model.loop_update(0, 0, 5, 7, 0, top - 3)[2], top)
        self.assertEqual(model.loop_update(0, 0, 5, -7, 0, bottom + 3)[2], bottom)

    def test_term_rounds_down(self):
        self.assertEqual(model.loop_update(1, 0, 0, -1, 0, 0)[1], -1)
        self.assertEqual(model.loop_update(1, 0, 0, 255, 65535, 0)[1], 0)
        self.assertEqual(model.loop_update(256, 1, 0, 3, 65536, 0), (65539, 4, 0))


class Sequencing(unittest.TestCase):
    def test_segments_at_the_pins(self):
        core = Llrf()
        first = make_vectors.plan_segment(0, 0, 1000, 2000, 5)
        second = make_vectors.plan_segment(1000, 2000, 300, 63000, 20)
        load_program(core, 1, [first, second, Breakpoint()])
        outputs = run(core, 60, writes={10: [(model.SEQ_CTRL + 4, 0x100)]})
        self.assertEqual(first.length, 8)

        # run performed in cycle 10, first segment starts in 17, second in 25, stop in 46
        expected = {}
        for t in range(60):
            if t <= 17:
                expected[t] = (0, 0)
            elif t <= 25:
                expected[t] = model.segment_output(0, 0, first, t - 17)
            else:
                expected[t] = model.segment_output(1000, 2000, second, min(t - 25, 20))
        for t in range(2, 60):
            pins = outputs[t]
            self.assertEqual((pins.tx_amp[1], pins.tx_phase[1]), expected[t - 2], t)
            self.assertEqual(pins.tx_valid[1], 11 <= t - 2 <= 45, t)
            self.assertFalse(pins.tx_valid[0])
        self.assertEqual(outputs[47].status["SEQ_STATUS"][1], 1)

    def test_closed_form_against_sequencer(self):
        rng = random.Random(3)
        for _ in range(40):
            start = rng.randrange(65536), rng.randrange(65536)
            breakpoint = Breakpoint(rng.randrange(65536), rng.randrange(65536),
                                    rng.randrange(-(1 << 31), 1 << 31),
                                    rng.randrange(-(1 << 31), 1 << 31),
                                    rng.randrange(1, 40), scale=rng.randrange(4))
            table = (Breakpoint(*start, duration=8).encode() + breakpoint.encode()
                     + [0] * 4 * (model.BREAKPOINTS - 2))
            sequencer = model.Sequencer(table)
            sequencer.command(0, True, 0)
            values = {}
            for cycle in range(1, 80):
                values[cycle] = (sequencer.prog_amp, sequencer.prog_phase)
                sequencer.step(cycle, 0)
            # first segment starts in cycle 7, second in 15
            for j in range(0, breakpoint.length + 10):
                self.assertEqual(values[15 + j],
                                 model.segment_output(*start, breakpoint, j), j)

    def test_half_second_ramp(self):
        breakpoint = make_vectors.plan_segment(20000, 1000, 20000, 10850, 41666667)
        self.assertEqual(breakpoint.scale, 3)
        self.assertEqual(breakpoint.amp_increment, 0)
        step = breakpoint.phase_increment << 12 - 4 * breakpoint.scale
        landing = (10850 << 28) - ((1000 << 28) + (breakpoint.length - 1) * step)
        self.assertLess(abs(landing) / 2 ** 28, 0.1)

    def test_events_and_seen_flags(self):
        core = Llrf()
        load_program(core, 0, [Breakpoint(duration=10),
                               Breakpoint(duration=10, event=3, wait=True),
                               Breakpoint(duration=10, event=3, wait=True),
                               Breakpoint()])
        pulses = {7: 1 << 3, 31: 1 << 3 | 1 << 5}
        outputs = run(core, 50, writes={0: [(model.SEQ_CTRL, 0x100)]}, pulses=pulses)
        status = [o.status["SEQ_STATUS"][0] for o in outputs]

        # the pulse in the start cycle of segment 0 releases breakpoint 1 in cycle 17
        self.assertEqual(status[17], 0x100 | 1 << 19)
        self.assertEqual(status[18], 0x101)
        # breakpoint 2 waits from cycle 27 until the pulse in cycle 31
        self.assertEqual(status[27], 0x101)
        for t in range(28, 32):
            self.assertEqual(status[t], 0x301, t)
        self.assertEqual(status[32], 0x102 | 1 << 21)
        self.assertEqual(status[42], 0x002 | 1 << 21)

    def test_restart_holds_outputs(self):
        core = Llrf()
        ramp = Breakpoint(4000, 0, 100 << 16, 0, 40)
        load_program(core, 2, [ramp, Breakpoint()])
        writes = {0: [(model.SEQ_CTRL + 8, 0x100)], 20: [(model.SEQ_CTRL + 8, 0x100)]}
        outputs = run(core, 45, writes=writes)
        amps = [o.tx_amp[2] for o in outputs]
        # segment from cycle 7, abandoned in the command cycle 20 with no add
        self.assertEqual(amps[2 + 20], 1300)
        self.assertEqual(set(amps[2 + 21:2 + 28]), {1300})
        self.assertEqual(amps[2 + 28], 1400)

    def test_stop_and_wrap(self):
        core = Llrf()
        load_program(core, 3, [Breakpoint(duration=8)] * model.BREAKPOINTS)
        core.load(model.SEQ_CTRL + 12, 0x7F)
        outputs = run(core, 40, writes={0: [(model.SEQ_CTRL + 12, 0x17F)],
                                         30: [(model.SEQ_CTRL + 12, 0x07F)]})
        statuses = [o.status["SEQ_STATUS"][3] for o in outputs]
        self.assertEqual(statuses[7] & 0x7F, 0)
        self.assertEqual(statuses[8] & 0x7F, 127)
        self.assertEqual(statuses[15] & 0x7F, 127)
        self.assertEqual(statuses[16] & 0x7F, 0)
        self.assertEqual(statuses[31] & 0x100, 0)


class Events(unittest.TestCase):
    def test_third_core_edge(self):
        sync = model.EventSynchronizer()
        self.assertEqual(sync.core_edge(), 0)
        sync.tmg_edge(0x21)
        self.assertEqual([sync.core_edge() for _ in range(5)], [0, 0, 0x21, 0, 0])
        sync.tmg_edge(0x01)
        self.assertEqual([sync.core_edge() for _ in range(4)], [0, 0, 0x01, 0])


class Beam(unittest.TestCase):
    def setUp(self):
        self.core = Llrf()
        self.core.load(model.BEAM_CTRL, 0x100)
        self.core.load(model.GAIN_P, 300)
        self.core.load(model.GAIN_I, 1000)
        self.core.load(model.GAIN_C, 0xFF00)
        self.core.load(model.HARMONIC, 0x03020100)
        self.core.load(model.WINDOW_TABLE, 4 << 16 | 2)
        self.core.load(model.OFFSET_TABLE, 1000)
        self.core.load(model.INTEGRATOR_TABLE, 5 << 16)
        self.cavity = model.cordic(1000, 0)[0]

    def stream(self, beam):
        return {t: lanes(sample, restart=t == 0) for t, sample in enumerate(beam)}

    def turn(self, values, marks=(0,)):
        return [Sample(i, q, t in marks) for t, (i, q) in enumerate(values)]

    def test_latency_of_one_bunch(self):
        values = [(0, 0), (9, 9), (100, 50), (200, 0), (300, 100), (7, 7)]
        outputs = run(self.core, 30, samples=self.stream(self.turn(values)))
        phase, magnitude = model.cordic(600, 150)
        error = model.phase_error(phase, self.cavity, 1000)
        integrator, term, common = model.loop_update(300, 1000, -256, error, 5 << 16, 0)
        c = common >> 16 & 0xFFFF

        # last gated sample in the sample register in cycle 4
        self.assertEqual(outputs[15].status["LAST_BUNCH"], 0)
        self.assertEqual(outputs[16].status["LAST_BUNCH"], phase)
        self.assertEqual(outputs[18].status["TERM"], 0)
        self.assertEqual(outputs[19].status["TERM"], term & 0xFFFF)
        self.assertEqual(outputs[20].status["TERM"], c << 16 | term & 0xFFFF)
        self.assertEqual(outputs[20].tx_phase, (0,) * 4)
        self.assertEqual(outputs[21].tx_phase,
                         tuple((term + h * c) & 0xFFFF for h in range(4)))
        self.assertEqual(self.core.integrators[0], integrator & 0xFFFFFFFF)
        self.assertEqual(self.core.registers[model.COMMON], common & 0xFFFFFFFF)

    def test_empty_bunch_changes_no_state(self):
        self.core.load(model.MAG_THRESHOLD, 2000)
        values = [(0, 0), (0, 0), (300, 0), (400, 0), (300, 0)]
        outputs = run(self.core, 30, samples=self.stream(self.turn(values)))
        self.assertEqual(outputs[29].status["LAST_BUNCH"], 1 << 24 | model.cordic(1000, 0)[0])
        self.assertEqual(outputs[29].status["TERM"], 0)
        self.assertEqual(self.core.integrators[0], 5 << 16)

    def test_integrator_write_rules(self):
        values = [(0, 0), (0, 0), (100, 0), (100, 0), (100, 0)]
        phase, _ = model.cordic(300, 0)
        error = model.phase_error(phase, self.cavity, 1000)
        # bunch cycles 1 to 16 are core cycles 4 to 19
        for cycle, used, dropped in ((4, True, False), (5, True, False), (6, True, True),
                                     (17, True, True), (18, False, True),
                                     (19, False, True), (20, False, False)):
            self.setUp()
            written = 77 << 16
            writes = {cycle: [(model.INTEGRATOR_TABLE, written)]}
            run(self.core, 30, writes=writes, samples=self.stream(self.turn(values)))
            start = written if used else 5 << 16
            integrator = model.integrate(start, 1000, error)
            expected = written if dropped or cycle == 20 else integrator
            self.assertEqual(self.core.integrators[0], expected, cycle)
            term = model.loop_term(300, error, integrator)
            self.assertEqual(self.core.term, term & 0xFFFF, cycle)

    def test_forwarding_across_short_turns(self):
        self.core.load(model.WINDOW_TABLE, 2 << 16 | 2)
        values = [(0, 0), (0, 0), (500, 20), (0, 0), (0, 0), (400, -30), (0, 0)]
        outputs = run(self.core, 30, samples=self.stream(self.turn(values, marks=(0, 3))))
        integrator = 5 << 16
        common = 0
        for i, q in ((500, 20), (400, -30)):
            error = model.phase_error(model.cordic(i, q)[0], self.cavity, 1000)
            integrator, term, common = model.loop_update(300, 1000, -256, error,
                                                         integrator, common)
        self.assertEqual(len(self.core.bunches), 2)
        self.assertEqual(self.core.integrators[0], integrator & 0xFFFFFFFF)
        self.assertEqual(outputs[29].status["TERM"],
                         (common >> 16 & 0xFFFF) << 16 | term & 0xFFFF)

    def test_common_write_wins(self):
        values = [(0, 0), (0, 0), (100, 0), (100, 0), (100, 0)]
        run(self.core, 30, writes={19: [(model.COMMON, 0x12345678)]},
            samples=self.stream(self.turn(values)))
        self.assertEqual(self.core.registers[model.COMMON], 0x12345678)

    def test_gate_rules(self):
        self.core.load(model.WINDOW_TABLE, 6 << 16 | 2)
        self.core.load(model.WINDOW_TABLE + 4, 9 << 16 | 8)
        self.core.load(model.BEAM_CTRL, 0x101)
        beam = [Sample(t, 0, t in (0, 4)) for t in range(14)]
        beam[13] = Sample(13, 0, False, True)
        beam += [Sample(t, 0, t == 0) for t in range(12)]
        run(self.core, 50, samples=self.stream(beam))
        # the mark in cycle 4 abandons slot 0, the restart in cycle 13 loses slot 1
        self.assertEqual([(b.slot, b.sum_i) for b in self.core.bunches],
                         [(0, 6 + 7 + 8 + 9 + 10), (0, 2 + 3 + 4 + 5 + 6), (1, 8 + 9)])

    def test_beam_ctrl_sampled_at_mark(self):
        values = [(0, 0), (0, 0), (100, 0), (100, 0), (100, 0)]
        for cycle, bunches in ((0, 1), (1, 0)):
            self.setUp()
            self.core.load(model.BEAM_CTRL, 0)
            run(self.core, 30, writes={cycle: [(model.BEAM_CTRL, 0x100)]},
                samples=self.stream(self.turn(values)))
            self.assertEqual(len(self.core.bunches), bunches, cycle)


class Cavity(unittest.TestCase):
    def test_latency_per_engine_count(self):
        for engines, visible in ((4, (12, 12, 12, 12)), (2, (13, 14, 13, 14)),
                                 (1, (15, 16, 17, 18))):
            core = Llrf(engines)
            length = 4 // engines
            cavity = [Sample(800 * (g + 1), -300, False, True) for g in range(4)]
            samples = {0: [None] + cavity}
            later = [s._replace(restart=False) for s in cavity]
            for t in range(1, 30):
                samples[t] = [None] + later
            outputs = run(core, 30, samples=samples)
            for group in range(4):
                phase, magnitude = model.cordic(length * 800 * (group + 1), -300 * length)
                word = magnitude >> (length.bit_length() - 1) << 16 | phase
                self.assertEqual(outputs[visible[group] - 1].status["CAVITY"][group], 0)
                self.assertEqual(outputs[visible[group]].status["CAVITY"][group], word)

    def test_markers_restart_the_sum(self):
        core = Llrf(1)
        values = [(1000 + 37 * k, 500 - 11 * k) for k in range(26)]
        marks = (5, 11, 18, 22)
        samples = {}
        for k, (i, q) in enumerate(values):
            samples[k] = [None, Sample(i, q, k in marks, k == 0), None, None, None]
        outputs = run(core, 60, samples=samples)
        seen = []
        for pins in outputs:
            word = pins.status["CAVITY"][0]
            if word and (not seen or seen[-1] != word):
                seen.append(word)

        # markers on samples 2, 3, 4 and 1 of a sum drop 1, 2, 3 and 0 samples
        expected = []
        for first in (0, 5, 11, 18, 22):
            sum_i = sum(values[k][0] for k in range(first, first + 4))
            sum_q = sum(values[k][1] for k in range(first, first + 4))
            phase, magnitude = model.cordic(sum_i, sum_q)
            expected.append(magnitude >> 2 << 16 | phase)
        self.assertEqual(seen, expected)
        self.assertEqual(outputs[59].status["CAVITY"][1:], (0, 0, 0))

    def test_round_robin(self):
        core = Llrf(1)
        sample = Sample(1000, 1000, False, False)
        samples = {0: [None, None, sample._replace(restart=True), None, None]}
        for t in range(1, 12):
            samples[t] = [None] + [sample] * 4
        samples[1][1:] = [sample._replace(restart=True)] * 4
        samples[1][2] = sample
        outputs = run(core, 30, samples=samples)
        seen = [next(t for t in range(30) if outputs[t].status["CAVITY"][g]) for g in range(4)]
        self.assertEqual(seen, [18, 15, 16, 17])


class Pins(unittest.TestCase):
    def test_harmonic_and_common_timing(self):
        core = Llrf()
        outputs = run(core, 6, writes={1: [(model.COMMON, 5 << 16), (model.HARMONIC, 3 << 8)]})
        self.assertEqual([o.tx_phase[1] for o in outputs], [0, 0, 0, 15, 15, 15])
        self.assertEqual(outputs[3].status["TERM"], 5 << 16)
        self.assertEqual(outputs[1].status["TERM"], 0)


class Vectors(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.generated = make_vectors.build_all()

    def test_files_match_generator(self):
        for name, words in self.generated.items():
            path = make_vectors.CASES / name
            self.assertTrue(path.is_file(), f"{path} is missing, run make_vectors.py")
            self.assertEqual(path.read_text(), make_vectors.memh_text(words), name)

    def test_records_check(self):
        check_cordic(self.generated["cordic_vectors.memh"])
        check_loop(self.generated["loop_vectors.memh"])
        check_segments(self.generated["segment_vectors.memh"])
        check_cavity(self.generated["cavity_vectors.memh"])

    def test_corrupted_records_are_detected(self):
        for name, check, position in (("cordic_vectors.memh", check_cordic, 5 * 7 + 4),
                                      ("loop_vectors.memh", check_loop, 9 * 30 + 8),
                                      ("segment_vectors.memh", check_segments, 12 * 3 + 8),
                                      ("cavity_vectors.memh", check_cavity, 5 * 40 + 2)):
            words = list(self.generated[name])
            words[position] ^= 1
            with self.assertRaises(AssertionError, msg=name):
                check(words)

    def test_vector_contents(self):
        segments = self.generated["segment_vectors.memh"]
        scales = {Breakpoint.decode(segments[base + 2:base + 6]).scale
                  for base in range(1, len(segments), 12)}
        self.assertEqual(scales, {0, 1, 2, 3})
        bunch = self.generated["bunch_vectors.memh"]
        count, slots, samples = bunch[:3]
        self.assertLess(count, 64)
        self.assertEqual(len(bunch), 13 + 3 * slots + 2 * samples + 4 * count)
        closing = bunch[len(bunch) - 4 * count::4]
        self.assertTrue(all(b - a >= 48 for a, b in zip(closing, closing[1:])))
        empty = [w >> 24 & 1 for w in bunch[len(bunch) - 4 * count + 2::4]]
        self.assertIn(1, empty)

        # with sums of four, every lane has a marker on its restart sample and on each
        # position of a sum
        records, _ = parse_cavity(self.generated["cavity_vectors.memh"])
        for group in range(model.GROUPS):
            count = 0
            positions = set()
            for lanes, marks, restart, present in records:
                if not present:
                    continue
                marked = bool(marks >> group & 1)
                if count == 4:
                    count = 0
                if marked:
                    positions.add(0 if restart else count + 1)
                count = 1 if restart or marked else count + 1
            self.assertEqual(positions, {0, 1, 2, 3, 4}, group)


if __name__ == "__main__":
    unittest.main()

import math
import pathlib
import random
import sys

import llrf_model as model

SEED = 20240611
CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"


def word(value):
    return value & 0xFFFFFFFF


def random_s16(rng):
    return rng.randrange(-32768, 32768)


def phasor(amplitude, phase):
    angle = 2 * math.pi * phase / 65536
    return (max(-32768, min(32767, round(amplitude * math.cos(angle)))),
            max(-32768, min(32767, round(amplitude * math.sin(angle)))))


def divide_nearest(numerator, denominator):
    quotient = (2 * abs(numerator) + denominator) // (2 * denominator)
    return quotient if numerator >= 0 else -quotient


def fits(value, bits=32):
    return -(1 << (bits - 1)) <= value < 1 << (bits - 1)


# cordic

def cordic_record(length, i, q):
    phase, magnitude = model.cordic(length * i, length * q)
    return [length, word(i), word(q), phase, magnitude]


def cordic_records(rng):
    corners = [
        (256, -32768, 0), (256, -32768, -32768), (256, -32768, 32767),
        (256, 32767, 0), (256, 0, 32767), (256, 0, -32768), (256, 32767, -32768),
        (256, 32767, 32767), (256, -32767, 32767), (256, -32767, -32767),
        (256, 32767, -32767), (1, 0, 0), (1, 1, 0), (1, -1, 0), (1, 0, 1),
        (1, 0, -1), (1, 1, 1), (1, -1, -1), (1, -1, 1), (2, 3, -5), (7, -2, 1),
        (100, 1000, 0), (100, 0, 1000), (100, -1000, 0), (100, 0, -1000),
        (100, 1000, 1000), (100, -1000, 1000), (100, -1000, -1000),
        (1, -32768, 0), (1, -32768, -1), (1, -32768, 1), (128, -1, 0), (255, -5, -7),
    ]
    records = [cordic_record(*corner) for corner in corners]
    for _ in range(200):
        length = rng.choice((1, 256, rng.randrange(1, 257)))
        records.append(cordic_record(length, random_s16(rng), random_s16(rng)))
    for _ in range(20):
        records.append(cordic_record(rng.randrange(1, 257), rng.randrange(-32768, 0),
                                     random_s16(rng)))
    return records


# loop

def loop_record(gain_p, gain_i, gain_c, error, integrator, common):
    integrator_out, term, common_out = model.loop_update(gain_p, gain_i, gain_c, error,
                                                          integrator, common)
    return [word(gain_p), word(gain_i), word(gain_c), word(error), word(integrator),
            word(common), word(integrator_out), word(term), word(common_out)]


def loop_records(rng):
    top = (1 << 31) - 1
    bottom = -(1 << 31)
    corners = [
        (0, 0, 0, 0, 0, 0),
        (256, 0, 0, 1, 0, 0),
        (1, 1, 1, -1, 0, 0),
        (-1, -1, -1, 1, 0, 0),
        # integrator at both ends
        (0, 32767, 0, 32767, top - 5, 0),
        (0, -32768, 0, 32767, bottom + 5, 0),
        (0, -32768, 0, -32768, top, 0),
        (0, 32767, 0, -32768, bottom, 0),
        (0, 1, 0, 1, top, 0),
        (0, 1, 0, -1, bottom, 0),
        # term at both ends
        (32767, 0, 0, 32767, 0, 0),
        (-32768, 0, 0, 32767, 0, 0),
        (-32768, 0, 0, -32768, 0, 0),
        (32767, 0, 0, -32768, 0, 0),
        (1024, 0, 0, 8191, 0, 0),
        (1024, 0, 0, -8192, 0, 0),
        (0, 0, 0, 0, top, 0),
        (0, 0, 0, 0, bottom, 0),
        (32767, 32767, 0, 32767, top, 0),
        (-32768, 32767, 0, -32768, bottom, 0),
        (1, 0, 0, -256, -65536, 0),
        (1, 0, 0, -257, -1, 0),
        # common at both ends
        (0, 0, 32767, 32767, 0, top - 5),
        (0, 0, -32768, 32767, 0, bottom + 5),
        (0, 0, -32768, -32768, 0, top),
        (0, 0, 32767, -32768, 0, bottom),
        (0, 0, 1, 1, 0, top),
        (0, 0, 1, -1, 0, bottom),
    ]
    records = [loop_record(*corner) for corner in corners]
    for _ in range(200):
        gains = [random_s16(rng) for _ in range(3)]
        error = random_s16(rng)
        if rng.random() < 0.5:
            integrator = rng.randrange(bottom, top + 1)
            common = rng.randrange(bottom, top + 1)
        else:
            gains = [g >> rng.randrange(0, 12) for g in gains]
            error >>= rng.randrange(0, 10)
            integrator = rng.randrange(-(1 << 28), 1 << 28)
            common = rng.randrange(-(1 << 28), 1 << 28)
        records.append(loop_record(*gains, error, integrator, common))
    return records


# segments

def plan_segment(start_amp, start_phase, target_amp, target_phase, duration, scale=None):
    """increments as software computes them, with the largest scale that fits"""
    amp_delta = target_amp - start_amp
    phase_delta = model.wrap(target_phase - start_phase, 16)
    for candidate in (3, 2, 1, 0) if scale is None else (scale,):
        unit = 1 << (16 + 4 * candidate)
        amp_increment = divide_nearest(amp_delta * unit, duration)
        phase_increment = divide_nearest(phase_delta * unit, duration)
        if fits(amp_increment) and fits(phase_increment):
            return model.Breakpoint(target_amp, target_phase, amp_increment, phase_increment,
                                    duration, scale=candidate)
    raise ValueError("increment does not fit at any scale")


def segment_record(start_amp, start_phase, breakpoint):
    length = breakpoint.length
    expected = []
    for j in (1, length // 2, length - 1, length):
        amp, phase = model.segment_output(start_amp, start_phase, breakpoint, j)
        expected.append(phase << 16 | amp)
    return [start_amp, start_phase] + breakpoint.encode() + expected + [0, 0]


def segment_records(rng):
    records = []

    # 0.5 s ramp of the phase at the finest scale
    records.append(segment_record(20000, 1000, plan_segment(20000, 1000, 20000, 10850,
                                                            41666667)))

    # duration limits and wrapping phase ramps
    records.append(segment_record(0, 0, plan_segment(0, 0, 65535, 32767, 8)))
    records.append(segment_record(65535, 65535, plan_segment(65535, 65535, 0, 1, 9)))
    records.append(segment_record(100, 60000, plan_segment(100, 60000, 40000, 5000,
                                                           (1 << 26) - 1)))
    records.append(segment_record(50000, 3000, plan_segment(50000, 3000, 49000, 62000,
                                                            1000003)))
    records.append(segment_record(1, 65000, plan_segment(1, 65000, 2, 600, 8)))

    # increments that do not land on the target, so the accumulators wrap
    records.append(segment_record(65000, 65000, model.Breakpoint(
        1234, 4321, 0x7FFFFFFF, 0x7FFFFFFF, 4000, scale=0)))
    records.append(segment_record(500, 500, model.Breakpoint(
        0xFFFF, 0xFFFF, -0x80000000, -0x80000000, 100, scale=0)))
    records.append(segment_record(32768, 0, model.Breakpoint(
        7, 9, 0x12345678, -0x23456789, (1 << 26) - 1, scale=3)))
    for scale in range(4):
        for _ in range(4):
            increments = [rng.randrange(-(1 << 31), 1 << 31) for _ in range(2)]
            breakpoint = model.Breakpoint(rng.randrange(65536), rng.randrange(65536),
                                          *increments, rng.randrange(8, 1 << 26), scale=scale)
            records.append(segment_record(rng.randrange(65536), rng.randrange(65536),
                                          breakpoint))

    # landing ramps at each scale, chosen by the rate of change
    rates = {0: (2048, 8192), 1: (128, 2048), 2: (8, 128), 3: (0, 8)}
    for scale, (low, high) in rates.items():
        count = 0
        while count < 20:
            start_amp, start_phase = rng.randrange(65536), rng.randrange(65536)
            duration = rng.choice((8, 9, 15, 16, 100, 4097, 65536, 1 << 20, (1 << 26) - 1))
            rate = rng.uniform(low, high)
            delta = round(rate * duration) * rng.choice((-1, 1))
            if abs(delta) > 32767:
                continue
            target_amp = start_amp + delta
            if not 0 <= target_amp <= 65535:
                target_amp = start_amp - delta
            target_phase = (start_phase + rng.randrange(-abs(delta), abs(delta) + 1)) & 0xFFFF
            breakpoint = plan_segment(start_amp, start_phase, target_amp, target_phase,
                                      duration)
            if breakpoint.scale != scale:
                continue
            records.append(segment_record(start_amp, start_phase, breakpoint))
            count += 1
    return records


# cavity averaging

CAVITY_PATTERN = (True, True, True, False)


def cavity_stream(rng):
    """samples of lanes 1 to 4 in three of four cycles, with markers at every position of a
    sum and on the two samples with the restart flag"""
    records = []
    countdown = [0, 1, 2, 3]
    marked = [0] * model.GROUPS
    amplitude = [rng.randrange(3000, 20000) for _ in range(model.GROUPS)]
    phase = [rng.randrange(65536) for _ in range(model.GROUPS)]
    step = [rng.randrange(-900, 900) for _ in range(model.GROUPS)]
    sample_index = 0
    for cycle in range(240):
        if not CAVITY_PATTERN[cycle % len(CAVITY_PATTERN)]:
            records.append(([(0, 0)] * model.GROUPS, 0, False, False))
            continue
        restart = sample_index in (0, 101)
        lanes = []
        marks = 0
        for group in range(model.GROUPS):
            phase[group] += step[group]
            i, q = phasor(amplitude[group], phase[group])
            lanes.append((i + rng.randrange(-30, 31), q + rng.randrange(-30, 31)))
            # gaps of 5, 6, 7 and 8 samples put a marker on sample 2, 3, 4 and 1 of a sum
            if countdown[group] == 0:
                marks |= 1 << group
                countdown[group] = 4 + marked[group] % 4
                marked[group] += 1
            else:
                countdown[group] -= 1
            if restart:
                marks |= 1 << group
        records.append((lanes, marks, restart, True))
        sample_index += 1
    return records


def cavity_results(records, cav_engines):
    """result words of each group in the order they are made"""
    averaging = model.CavityAveraging(cav_engines)
    results = [[] for _ in range(model.GROUPS)]
    for cycle in range(len(records) + 40):
        for group, sum_i, sum_q in averaging.take(cycle):
            results[group].append(averaging.result(sum_i, sum_q))
        if cycle >= len(records):
            continue
        lanes, marks, restart, present = records[cycle]
        if present:
            for group, (i, q) in enumerate(lanes):
                averaging.accumulate(cycle, group, model.Sample(i, q, bool(marks >> group & 1),
                                                                restart))
    return results


def cavity_words(rng):
    records = cavity_stream(rng)
    words = [len(records)]
    for lanes, marks, restart, present in records:
        words += [(q & 0xFFFF) << 16 | i & 0xFFFF for i, q in lanes]
        words.append(marks << 4 | int(restart) << 1 | int(present))
    for cav_engines in (1, 2, 4):
        for results in cavity_results(records, cav_engines):
            words += [len(results)] + results
    return words


# bunch scenario

def reference_phasor(rng):
    """a cavity phasor whose phase is the same for every CAV_ENGINES setting"""
    while True:
        i, q = phasor(rng.randrange(6000, 8000), rng.randrange(65536))
        phases = {model.cordic(n * i, n * q)[0] for n in (1, 2, 4)}
        if len(phases) == 1:
            return i, q, phases.pop()


def bunch_scenario(rng):
    slots = 24
    turns = 2
    empty_slot = 9
    wide_slot = 17
    threshold = 0x400

    lengths = [rng.randrange(2, 17) for _ in range(slots)]
    lengths[0] = 1
    lengths[5] = 2
    lengths[wide_slot] = 256
    windows = []
    first = 6
    for length in lengths:
        last = first + length - 1
        windows.append((first, last))
        first = last + 48 + rng.randrange(16)
    turn_length = windows[-1][1] + 64

    cavity_i, cavity_q, reference = reference_phasor(rng)
    offsets = [rng.randrange(65536) for _ in range(slots)]
    integrators = [rng.randrange(-(1 << 28), 1 << 28) for _ in range(slots)]
    integrators[3] = (1 << 31) - 1000
    integrators[4] = -(1 << 31) + 1000

    registers = {
        model.BEAM_CTRL: 1 << 8 | slots - 1,
        model.MAG_THRESHOLD: threshold,
        model.REF_GROUP: 2,
        model.GAIN_P: 200,
        model.GAIN_I: 1500,
        model.GAIN_C: word(-300) & 0xFFFF,
        model.HARMONIC: 200 << 24 | 7 << 16 | 1 << 8 | 0,
        model.COMMON: 0x00123456,
    }

    # beam phasor of each bunch
    beam = {}
    for turn in range(turns):
        for slot in range(slots):
            if slot == empty_slot:
                beam[turn, slot] = (3, -2)
            elif slot == wide_slot:
                beam[turn, slot] = (-32768, 0)
            else:
                deviation = rng.choice((rng.randrange(-400, 400), rng.randrange(65536)))
                phase = reference + offsets[slot] + deviation
                beam[turn, slot] = phasor(rng.randrange(2000, 32768), phase)

    # sample stream, lane 0 only; the cavity lanes hold the reference phasor
    stream = []
    closing = []
    for _ in range(32):
        stream.append((random_s16(rng), random_s16(rng), False))
    for turn in range(turns):
        for count in range(turn_length):
            value = None
            for slot, (first, last) in enumerate(windows):
                if first <= count <= last:
                    value = beam[turn, slot]
                    if count == last:
                        closing.append(len(stream))
            if value is None:
                value = (random_s16(rng), random_s16(rng))
            stream.append((value[0], value[1], count == 0))
    for _ in range(64):
        stream.append((random_s16(rng), random_s16(rng), False))

    return {
        "registers": registers,
        "windows": [last << 16 | first for first, last in windows],
        "offsets": offsets,
        "integrators": [word(v) for v in integrators],
        "cavity": (cavity_i, cavity_q),
        "reference": reference,
        "stream": stream,
        "closing": closing,
    }


def run_bunch_scenario(scenario, cav_engines, pattern=(True, True, True, False)):
    """runs the stream through the model with samples on the cycles marked in pattern"""
    core = model.Llrf(cav_engines)
    for address, value in scenario["registers"].items():
        core.load(address, value)
    for slot, (window, offset, integrator) in enumerate(zip(
            scenario["windows"], scenario["offsets"], scenario["integrators"])):
        core.load(model.WINDOW_TABLE + 4 * slot, window)
        core.load(model.OFFSET_TABLE + 4 * slot, offset)
        core.load(model.INTEGRATOR_TABLE + 4 * slot, integrator)

    cavity_i, cavity_q = scenario["cavity"]
    index = 0
    outputs = []
    sample_cycles = []
    while index < len(scenario["stream"]) or len(outputs) < sample_cycles[-1] + 40:
        lanes = None
        if index < len(scenario["stream"]) and pattern[len(outputs) % len(pattern)]:
            i, q, mark = scenario["stream"][index]
            restart = index == 0
            lanes = [model.Sample(i, q, mark, restart)]
            lanes += [model.Sample(cavity_i, cavity_q, False, restart)] * model.GROUPS
            sample_cycles.append(len(outputs))
            index += 1
        outputs.append(core.step(lanes))
    return core, outputs, sample_cycles


def bunch_results(scenario, cav_engines, pattern=(True, True, True, False)):
    core, outputs, sample_cycles = run_bunch_scenario(scenario, cav_engines, pattern)
    results = []
    for sample_index, bunch in zip(scenario["closing"], core.bunches):
        assert sample_cycles[sample_index] + 1 == bunch.close
        status = outputs[bunch.close + 16].status
        results.append([sample_index, status["TERM"], status["LAST_BUNCH"],
                        bunch.integrator_after])
    assert len(results) == len(scenario["closing"]) == len(core.bunches)
    return results


def bunch_words(rng):
    scenario = bunch_scenario(rng)
    results = bunch_results(scenario, 4)
    for engines in (1, 2):
        assert bunch_results(scenario, engines) == results
    assert bunch_results(scenario, 4, (True,)) == results

    registers = scenario["registers"]
    cavity_i, cavity_q = scenario["cavity"]
    words = [len(results), len(scenario["windows"]), len(scenario["stream"])]
    words += [registers[address] for address in (
        model.BEAM_CTRL, model.MAG_THRESHOLD, model.REF_GROUP, model.GAIN_P, model.GAIN_I,
        model.GAIN_C, model.HARMONIC, model.COMMON)]
    words += [(cavity_q & 0xFFFF) << 16 | cavity_i & 0xFFFF, scenario["reference"]]
    for slot_words in zip(scenario["windows"], scenario["offsets"], scenario["integrators"]):
        words += slot_words
    for i, q, mark in scenario["stream"]:
        words += [(q & 0xFFFF) << 16 | i & 0xFFFF, int(mark)]
    for record in results:
        words += record
    return words


def flatten(records):
    words = [len(records)]
    for record in records:
        words += record
    return words


def build_all():
    rng = random.Random(SEED)
    return {
        "cordic_vectors.memh": flatten(cordic_records(rng)),
        "loop_vectors.memh": flatten(loop_records(rng)),
        "segment_vectors.memh": flatten(segment_records(rng)),
        "bunch_vectors.memh": bunch_words(rng),
        "cavity_vectors.memh": cavity_words(rng),
    }


def memh_text(words):
    return "".join(f"{word(w):08x}\n" for w in words)


def main(argv):
    out = pathlib.Path(argv[1]) if len(argv) > 1 else CASES
    out.mkdir(parents=True, exist_ok=True)
    for name, words in build_all().items():
        (out / name).write_text(memh_text(words))
        print(f"{out / name}: {len(words)} words")


if __name__ == "__main__":
    main(sys.argv)

from collections import defaultdict, namedtuple
from dataclasses import dataclass

GROUPS = 4
EVENT_LINES = 8
SLOTS = 256
BREAKPOINTS = 128

CORDIC_ANGLES = (131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
                 652, 326, 163, 81, 41, 20, 10, 5)
CORDIC_LATENCY = 9
CAVITY_LATENCY = 10
FETCH_READY = 6
MINIMUM_DURATION = 8
ACCUMULATOR_BITS = 44
FRACTION_BITS = 28

ID_VALUE = 0x4C4C5246

# register addresses
ID = 0x000
BEAM_CTRL = 0x004
MAG_THRESHOLD = 0x008
REF_GROUP = 0x00C
GAIN_P = 0x010
GAIN_I = 0x014
GAIN_C = 0x018
HARMONIC = 0x01C
COMMON = 0x020
TERM = 0x024
LAST_BUNCH = 0x028
CAVITY = 0x030
SEQ_CTRL = 0x040
SEQ_STATUS = 0x050
REGISTER_END = 0x060

# table bases
WINDOW_TABLE = 0x0400
OFFSET_TABLE = 0x0800
INTEGRATOR_TABLE = 0x0C00
BREAKPOINT_TABLE = 0x1000
BREAKPOINT_TABLE_STRIDE = 0x0800

WRITE_MASKS = {
    BEAM_CTRL: 0x1FF,
    MAG_THRESHOLD: 0xFFFFFF,
    REF_GROUP: 0x3,
    GAIN_P: 0xFFFF,
    GAIN_I: 0xFFFF,
    GAIN_C: 0xFFFF,
    HARMONIC: 0xFFFFFFFF,
    COMMON: 0xFFFFFFFF,
}
for _group in range(GROUPS):
    WRITE_MASKS[SEQ_CTRL + 4 * _group] = 0x17F


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    limit = 1 << (bits - 1)
    return max(-limit, min(limit - 1, value))


def cordic(x_in, y_in):
    x_in = wrap(x_in, 24)
    y_in = wrap(y_in, 24)
    if x_in < 0:
        x, y, z = -x_in, -y_in, 1 << 19
    else:
        x, y, z = x_in, y_in, 0
    for shift, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> shift), y - (x >> shift), z + angle
        else:
            x, y, z = x - (y >> shift), y + (x >> shift), z - angle
        x, y, z = wrap(x, 26), wrap(y, 26), z & 0xFFFFF
    return ((z + 8) >> 4) & 0xFFFF, x


def phase_error(bunch_phase, reference_phase, offset):
    return wrap(bunch_phase - reference_phase - offset, 16)


def integrate(integrator, gain_i, error):
    return saturate(integrator + gain_i * error, 32)


def loop_term(gain_p, error, integrator):
    return saturate((gain_p * error >> 8) + (integrator >> 16), 16)


def accumulate_common(common, gain_c, error):
    return saturate(common + gain_c * error, 32)


def loop_update(gain_p, gain_i, gain_c, error, integrator, common):
    integrator = integrate(integrator, gain_i, error)
    term = loop_term(gain_p, error, integrator)
    return integrator, term, accumulate_common(common, gain_c, error)


def pin_phase(prog_phase, term, harmonic, c):
    return (prog_phase + term + harmonic * c) & 0xFFFF


@dataclass(frozen=True)
class Breakpoint:
    target_amp: int = 0
    target_phase: int = 0
    amp_increment: int = 0
    phase_increment: int = 0
    duration: int = 0
    event: int = 0
    wait: bool = False
    scale: int = 0

    @classmethod
    def decode(cls, words):
        control = words[3]
        return cls(target_amp=words[0] & 0xFFFF,
                   target_phase=words[0] >> 16 & 0xFFFF,
                   amp_increment=wrap(words[1], 32),
                   phase_increment=wrap(words[2], 32),
                   duration=control & 0x3FFFFFF,
                   event=control >> 26 & 0x7,
                   wait=bool(control >> 29 & 1),
                   scale=control >> 30 & 0x3)

    def encode(self):
        control = (self.duration & 0x3FFFFFF | (self.event & 7) << 26
                   | int(self.wait) << 29 | (self.scale & 3) << 30)
        return [(self.target_phase & 0xFFFF) << 16 | self.target_amp & 0xFFFF,
                self.amp_increment & 0xFFFFFFFF,
                self.phase_increment & 0xFFFFFFFF,
                control]

    @property
    def length(self):
        return max(self.duration, MINIMUM_DURATION)

    def steps(self):
        shift = 12 - 4 * self.scale
        return self.amp_increment << shift, self.phase_increment << shift

    def targets(self):
        return self.target_amp << FRACTION_BITS, self.target_phase << FRACTION_BITS


def accumulator_output(accumulator):
    return accumulator >> FRACTION_BITS & 0xFFFF


def segment_output(start_amp, start_phase, breakpoint, j):
    """program output j cycles after the segment start, from 16-bit start values"""
    if j >= breakpoint.length:
        return breakpoint.target_amp, breakpoint.target_phase
    amp_step, phase_step = breakpoint.steps()
    mask = (1 << ACCUMULATOR_BITS) - 1
    amp = (start_amp << FRACTION_BITS) + j * amp_step & mask
    phase = (start_phase << FRACTION_BITS) + j * phase_step & mask
    return accumulator_output(amp), accumulator_output(phase)


Sample = namedtuple("Sample", "i q mark restart", defaults=(0, 0, False, False))

Outputs = namedtuple("Outputs", "tx_amp tx_phase tx_valid status")

_Snapshot = namedtuple("_Snapshot", "amp phase running term harmonic c")
_EMPTY_SNAPSHOT = _Snapshot((0,) * GROUPS, (0,) * GROUPS, (False,) * GROUPS, 0,
                            (0,) * GROUPS, 0)


class EventSynchronizer:
    """toggle per line in clk_tmg, two-flop synchronizer and edge detect in clk_core"""

    def __init__(self):
        self.toggle = 0
        self.first = 0
        self.second = 0
        self.third = 0
        self.pulses = 0

    def tmg_edge(self, lines):
        self.toggle ^= lines & 0xFF

    def core_edge(self):
        self.pulses = self.second ^ self.third
        self.third = self.second
        self.second = self.first
        self.first = self.toggle
        return self.pulses


class Sequencer:
    def __init__(self, table):
        self.table = table
        self.amp = 0
        self.phase = 0
        self.running = False
        self.waiting = False
        self.seen = 0
        self.index = 0
        self.segment = None
        self.fetch_index = 0
        self.fetch_start = None
        self.fetched = None
        self.ready = None

    @property
    def prog_amp(self):
        return accumulator_output(self.amp)

    @property
    def prog_phase(self):
        return accumulator_output(self.phase)

    def status(self):
        return (self.index | int(self.running) << 8 | int(self.waiting) << 9
                | self.seen << 16)

    def step(self, cycle, pulses):
        seen = self.seen | pulses
        waiting = False

        # fetch of the next breakpoint
        if self.fetch_start == cycle:
            base = 4 * self.fetch_index
            self.fetched = (self.fetch_index, Breakpoint.decode(self.table[base:base + 4]))
            self.ready = cycle + FETCH_READY
            self.fetch_start = None

        if self.running and self.segment is None and self.fetched and cycle >= self.ready:
            index, breakpoint = self.fetched
            released_by_pulse = not self.seen >> breakpoint.event & 1
            if breakpoint.duration == 0:
                self.running = False
            elif breakpoint.wait and not seen >> breakpoint.event & 1:
                waiting = True
            else:
                # a pulse that releases the breakpoint is not kept for the next one
                seen = pulses
                if breakpoint.wait and released_by_pulse:
                    seen &= ~(1 << breakpoint.event)
                self.index = index
                self.segment = (cycle + breakpoint.length - 1, breakpoint)
                self.fetched = None
                self.fetch_index = (index + 1) % BREAKPOINTS
                self.fetch_start = cycle + 1

        # accumulators
        if self.running and self.segment is not None:
            last_cycle, breakpoint = self.segment
            mask = (1 << ACCUMULATOR_BITS) - 1
            if cycle == last_cycle:
                self.amp, self.phase = breakpoint.targets()
                self.segment = None
            else:
                amp_step, phase_step = breakpoint.steps()
                self.amp = self.amp + amp_step & mask
                self.phase = self.phase + phase_step & mask

        self.seen = seen
        self.waiting = waiting

    def command(self, cycle, run, start):
        self.segment = None
        self.fetched = None
        self.waiting = False
        self.running = run
        if run:
            self.seen = 0
            self.fetch_index = start
            self.fetch_start = cycle + 1
        else:
            self.fetch_start = None


class CavityAveraging:
    def __init__(self, engines):
        if engines not in (1, 2, 4):
            raise ValueError("CAV_ENGINES must be 1, 2 or 4")
        self.engines = engines
        self.length = GROUPS // engines
        self.shift = self.length.bit_length() - 1
        self.count = [0] * GROUPS
        self.sum_i = [0] * GROUPS
        self.sum_q = [0] * GROUPS
        self.pending = [[] for _ in range(GROUPS)]
        self.last_taken = [self.length - 1] * engines

    def take(self, cycle):
        taken = []
        for engine in range(self.engines):
            for step in range(1, self.length + 1):
                member = (self.last_taken[engine] + step) % self.length
                group = engine * self.length + member
                pending = self.pending[group]
                if pending and pending[0][0] <= cycle:
                    taken.append((group,) + pending.pop(0)[1:])
                    self.last_taken[engine] = member
                    break
        return taken

    def accumulate(self, cycle, group, sample):
        # a marked sample starts a new sum, and the samples before it are dropped
        if sample.restart or sample.mark:
            self.count[group] = 0
            self.sum_i[group] = 0
            self.sum_q[group] = 0
        self.sum_i[group] += wrap(sample.i, 16)
        self.sum_q[group] += wrap(sample.q, 16)
        self.count[group] += 1
        if self.count[group] == self.length:
            self.pending[group].append((cycle + 2, self.sum_i[group], self.sum_q[group]))
            self.count[group] = 0
            self.sum_i[group] = 0
            self.sum_q[group] = 0

    def result(self, sum_i, sum_q):
        phase, magnitude = cordic(sum_i, sum_q)
        return min(magnitude >> self.shift, 0xFFFF) << 16 | phase


@dataclass
class Bunch:
    slot: int
    close: int = 0
    sum_i: int = 0
    sum_q: int = 0
    offset: int = 0
    phase: int = 0
    magnitude: int = 0
    error: int = 0
    empty: bool = False
    gains: tuple = (0, 0, 0)
    integrator: int = 0
    term: int = 0
    common: int = 0
    dropped: bool = False
    integrator_after: int = 0
    term_after: int = 0
    common_after: int = 0


class BeamGate:
    def __init__(self):
        self.count = 0
        self.slot = 0
        self.last_slot = 0
        self.active = False
        self.window = 0
        self.bunch = None


class Llrf:
    def __init__(self, cav_engines=4):
        self.cav_engines = cav_engines
        self.windows = [0] * SLOTS
        self.offsets = [0] * SLOTS
        self.integrators = [0] * SLOTS
        self.breakpoint_tables = [[0] * (4 * BREAKPOINTS) for _ in range(GROUPS)]
        self.reset()

    def reset(self):
        self.cycle = 0
        self.registers = defaultdict(int)
        self.term = 0
        self.gate = BeamGate()
        self.gate_sample = None
        self.cavity = CavityAveraging(self.cav_engines)
        self.sequencers = [Sequencer(table) for table in self.breakpoint_tables]
        self.history = [_EMPTY_SNAPSHOT, _EMPTY_SNAPSHOT]
        self.agenda = defaultdict(list)
        self.inflight = []
        self.bunches = []
        self.commits = []
        self.writebacks = []

    # register file and tables

    def read(self, address):
        if address & 3:
            raise ValueError(f"address {address:#x} is not word aligned")
        if address == ID:
            return ID_VALUE
        if address == TERM:
            return (self.registers[COMMON] >> 16) << 16 | self.term & 0xFFFF
        if SEQ_STATUS <= address < SEQ_STATUS + 4 * GROUPS:
            return self.sequencers[(address - SEQ_STATUS) >> 2].status()
        if address < REGISTER_END:
            return self.registers[address]
        table, index = self._table(address)
        return table[index]

    def _table(self, address):
        if WINDOW_TABLE <= address < OFFSET_TABLE:
            return self.windows, (address - WINDOW_TABLE) >> 2
        if OFFSET_TABLE <= address < INTEGRATOR_TABLE:
            return self.offsets, (address - OFFSET_TABLE) >> 2
        if INTEGRATOR_TABLE <= address < BREAKPOINT_TABLE:
            return self.integrators, (address - INTEGRATOR_TABLE) >> 2
        end = BREAKPOINT_TABLE + GROUPS * BREAKPOINT_TABLE_STRIDE
        if BREAKPOINT_TABLE <= address < end:
            group, offset = divmod(address - BREAKPOINT_TABLE, BREAKPOINT_TABLE_STRIDE)
            return self.breakpoint_tables[group], offset >> 2
        raise ValueError(f"address {address:#x} is not mapped")

    def _perform_write(self, address, data):
        data &= 0xFFFFFFFF
        if address & 3:
            raise ValueError(f"address {address:#x} is not word aligned")
        if address < REGISTER_END:
            mask = WRITE_MASKS.get(address)
            if mask is None:
                return
            self.registers[address] = data & mask
            if SEQ_CTRL <= address < SEQ_CTRL + 4 * GROUPS:
                group = (address - SEQ_CTRL) >> 2
                self.sequencers[group].command(self.cycle, bool(data >> 8 & 1), data & 0x7F)
            return
        table, index = self._table(address)
        table[index] = data
        if table is self.integrators:
            # a write between the integrator read and the write-back drops that write-back
            for bunch in self.inflight:
                if bunch.slot == index and bunch.close + 1 <= self.cycle <= bunch.close + 14:
                    bunch.dropped = True

    def load(self, address, data):
        """table or register contents set outside the simulated cycles"""
        if address < REGISTER_END:
            mask = WRITE_MASKS.get(address)
            if mask is not None:
                self.registers[address] = data & mask & 0xFFFFFFFF
        else:
            table, index = self._table(address)
            table[index] = data & 0xFFFFFFFF

    def status(self):
        return {
            "COMMON": self.registers[COMMON],
            "TERM": self.read(TERM),
            "LAST_BUNCH": self.registers[LAST_BUNCH],
            "CAVITY": tuple(self.registers[CAVITY + 4 * g] for g in range(GROUPS)),
            "SEQ_STATUS": tuple(s.status() for s in self.sequencers),
        }

    # one core cycle

    def step(self, samples=None, pulses=0, writes=()):
        """samples: the five sample registers (None where empty); writes: (address, data)
        performed in this cycle; returns the pins and status registers of this cycle"""
        cycle = self.cycle
        samples = list(samples or [None] * 5)
        outputs = self._outputs()
        self._snapshot()

        # beam gate on the sample loaded in the previous cycle
        if self.gate_sample is not None:
            self._gate(self.gate_sample)
        self.gate_sample = samples[0]

        for action in self.agenda.pop(cycle, ()):
            action()

        # cavity averaging and engines
        for group, sum_i, sum_q in self.cavity.take(cycle):
            word = self.cavity.result(sum_i, sum_q)
            self._later(CAVITY_LATENCY - 1,
                        lambda g=group, w=word: self.commits.append((CAVITY + 4 * g, w)))
        for group in range(GROUPS):
            if samples[group + 1] is not None:
                self.cavity.accumulate(cycle, group, samples[group + 1])

        # a command cycle makes no step or decision, and a stop keeps that cycle's pulses
        commands = {(address - SEQ_CTRL) >> 2: data for address, data in writes
                    if SEQ_CTRL <= address < SEQ_CTRL + 4 * GROUPS}
        for group, sequencer in enumerate(self.sequencers):
            if group not in commands:
                sequencer.step(cycle, pulses & 0xFF)
            elif not commands[group] >> 8 & 1:
                sequencer.seen |= pulses & 0xFF

        # end of cycle: datapath updates, then write-backs, then the performed writes
        for address, value in self.commits:
            if address == TERM:
                self.term = value
            else:
                self.registers[address] = value
        for slot, value in self.writebacks:
            self.integrators[slot] = value
        self.commits = []
        self.writebacks = []
        for address, data in writes:
            self._perform_write(address, data)
        self.inflight = [b for b in self.inflight if b.close + 14 > cycle]

        self.cycle += 1
        return outputs

    def _later(self, delay, action):
        self.agenda[self.cycle + delay].append(action)

    def _outputs(self):
        old, last = self.history
        tx_phase = tuple(pin_phase(old.phase[g], old.term, last.harmonic[g], last.c)
                         for g in range(GROUPS))
        return Outputs(old.amp, tx_phase, old.running, self.status())

    def _snapshot(self):
        harmonic = self.registers[HARMONIC]
        snapshot = _Snapshot(
            tuple(s.prog_amp for s in self.sequencers),
            tuple(s.prog_phase for s in self.sequencers),
            tuple(s.running for s in self.sequencers),
            self.term,
            tuple(harmonic >> 8 * g & 0xFF for g in range(GROUPS)),
            self.registers[COMMON] >> 16)
        self.history = [self.history[1], snapshot]

    # beam path, cycle 2 onwards

    def _gate(self, sample):
        gate = self.gate
        if sample.mark:
            control = self.registers[BEAM_CTRL]
            gate.count = 0
            gate.slot = 0
            gate.bunch = None
            gate.last_slot = control & 0xFF
            gate.active = bool(control >> 8 & 1)
            if gate.active:
                self._read_window()
            return

        gate.count = min(gate.count + 1, 0xFFFF)
        if sample.restart:
            gate.active = False
            gate.bunch = None
            return
        if not gate.active:
            return

        first = gate.window & 0xFFFF
        last = gate.window >> 16
        if gate.bunch is None:
            if gate.count != first:
                return
            bunch = gate.bunch = Bunch(gate.slot)
            self._later(1, lambda: setattr(bunch, "offset", self.offsets[bunch.slot] & 0xFFFF))
        bunch = gate.bunch
        bunch.sum_i = wrap(bunch.sum_i + wrap(sample.i, 16), 24)
        bunch.sum_q = wrap(bunch.sum_q + wrap(sample.q, 16), 24)
        if gate.count != last:
            return

        gate.bunch = None
        gate.slot += 1
        if gate.slot > gate.last_slot:
            gate.active = False
        else:
            self._read_window()
        self._start_bunch(bunch)

    def _read_window(self):
        gate = self.gate
        slot = gate.slot
        self._later(1, lambda: setattr(gate, "window", self.windows[slot]))

    def _start_bunch(self, bunch):
        bunch.close = self.cycle
        bunch.phase, bunch.magnitude = cordic(bunch.sum_i, bunch.sum_q)
        self.inflight.append(bunch)
        self.bunches.append(bunch)
        self._later(10, lambda: self._error_stage(bunch))
        self._later(11, lambda: self._gain_stage(bunch))
        self._later(13, lambda: self._integrator_stage(bunch))
        self._later(14, lambda: self._common_stage(bunch))

    def _error_stage(self, bunch):
        reference = self.registers[CAVITY + 4 * self.registers[REF_GROUP]] & 0xFFFF
        bunch.error = phase_error(bunch.phase, reference, bunch.offset)
        bunch.empty = bunch.magnitude < self.registers[MAG_THRESHOLD]
        word = bunch.phase | bunch.slot << 16 | int(bunch.empty) << 24
        self.commits.append((LAST_BUNCH, word))

    def _gain_stage(self, bunch):
        bunch.gains = tuple(wrap(self.registers[address], 16)
                            for address in (GAIN_P, GAIN_I, GAIN_C))

    def _integrator_stage(self, bunch):
        gain_p, gain_i, _ = bunch.gains
        bunch.integrator = integrate(wrap(self.integrators[bunch.slot], 32), gain_i, bunch.error)
        bunch.term = loop_term(gain_p, bunch.error, bunch.integrator)
        bunch.term_after = self.term
        if not bunch.empty:
            bunch.term_after = bunch.term & 0xFFFF
            self.commits.append((TERM, bunch.term_after))

    def _common_stage(self, bunch):
        common = wrap(self.registers[COMMON], 32)
        bunch.common = accumulate_common(common, bunch.gains[2], bunch.error)
        bunch.common_after = self.registers[COMMON]
        bunch.integrator_after = self.integrators[bunch.slot]
        if bunch.empty:
            return
        bunch.common_after = bunch.common & 0xFFFFFFFF
        self.commits.append((COMMON, bunch.common_after))
        if not bunch.dropped:
            bunch.integrator_after = bunch.integrator & 0xFFFFFFFF
            self.writebacks.append((bunch.slot, bunch.integrator_after))

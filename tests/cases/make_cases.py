#!/usr/bin/env python3
import argparse
import dataclasses
import math
import pathlib
import random
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import ackdet_model as model  # noqa: E402
from ackdet_model import Window  # noqa: E402

CORE_NS = 8.695
RADIO_NS = 101.725
IMMEDIATE = 0xFFFFFF

EVENT_CFG = 1
EVENT_DEADLINE = 2
EVENT_CORE_RESET = 3
EVENT_RADIO_RESET = 4
EVENT_DEC_READY = 5
EVENT_CFG_GAPS = 6
EVENT_END = 7
EVENT_CLOCK_PAUSE = 8
EVENT_CORE_RESET_LATER = 9
EVENT_CUT = 10

READY_LOW, READY_HIGH, READY_TOGGLE, READY_RANDOM = range(4)


# signal

@dataclasses.dataclass
class Transmitter:
    user: int
    long_code: int
    pilot: int
    ack: int
    symbols: tuple  # ACK symbol of each group: +1, -1 or 0


@dataclasses.dataclass
class Path:
    antenna: int
    transmitter: int
    delay: int
    gain_i: int
    gain_q: int
    off_weight: int = 1


def xorshift(state):
    state ^= (state << 13) & 0xFFFFFFFF
    state ^= state >> 17
    state ^= (state << 5) & 0xFFFFFFFF
    return state


def code_bits(state, taps, width, chips, advance=model.step):
    bits = np.empty(chips, dtype=np.int64)
    for c in range(chips):
        bits[c] = state & 1
        state = advance(state, taps, width)
    return bits


def code_states(state, taps, width, chips, advance=model.step):
    states = [0] * chips
    for c in range(chips):
        states[c] = state
        state = advance(state, taps, width)
    return states


def run_end_state(taps, chip):
    """The short PN state at chip 0 whose run of 14 zeros ends at the given chip, so that the inserted zero follows
    it."""
    states = code_states(1, taps, model.PN_WIDTH, 1 << model.PN_WIDTH, model.short_step)
    return states[-(chip - 14) % len(states)]


def symbol_code(symbols):
    code = 0
    for group, symbol in enumerate(symbols):
        code |= {0: 0, 1: 1, -1: 3}[symbol] << (2 * group)
    return code


def synthesize(case):
    """Samples of every antenna, as the bench builds them from the case's signal table."""
    length = case.length
    chips = length // 2 + 1
    pn_i = code_bits(case.pn_i, model.PN_I_TAPS, model.PN_WIDTH, chips, model.short_step)
    pn_q = code_bits(case.pn_q, model.PN_Q_TAPS, model.PN_WIDTH, chips, model.short_step)
    c = np.arange(chips)
    walsh = 1 - 2 * (c >> 2 & 1)
    transmitted = []
    for transmitter in case.transmitters:
        long_bits = code_bits(transmitter.long_code, model.LONG_CODE_TAPS, model.LONG_CODE_WIDTH, chips)
        symbols = np.array([transmitter.symbols[g % 16] for g in range(chips // model.GROUP_CHIPS + 1)])
        amplitude = transmitter.pilot + transmitter.ack * symbols[c // model.GROUP_CHIPS] * walsh
        transmitted.append((amplitude * (1 - 2 * (pn_i ^ long_bits)), amplitude * (1 - 2 * (pn_q ^ long_bits))))
    streams = []
    for antenna in range(model.ANTENNAS):
        total_i = np.zeros(length, dtype=np.int64)
        total_q = np.zeros(length, dtype=np.int64)
        for path in case.paths:
            if path.antenna != antenna or path.delay >= length:
                continue
            offset = np.arange(length - path.delay)
            chip = offset >> 1
            weight = np.where(offset & 1, path.off_weight, 1)
            tx_i, tx_q = transmitted[path.transmitter]
            total_i[path.delay:] += weight * (path.gain_i * tx_i[chip] - path.gain_q * tx_q[chip])
            total_q[path.delay:] += weight * (path.gain_i * tx_q[chip] + path.gain_q * tx_i[chip])
        noise_i = np.zeros(length, dtype=np.int64)
        noise_q = np.zeros(length, dtype=np.int64)
        state, bits = case.noise_seeds[antenna], case.noise_bits
        mask = (1 << bits) - 1
        for t in range(length):
            state = xorshift(state)
            noise_i[t] = (state & mask) - (state >> bits & mask)
            noise_q[t] = (state >> 2 * bits & mask) - (state >> 3 * bits & mask)
        value_i = np.clip((total_i >> case.shift) + noise_i, -128, 127)
        value_q = np.clip((total_q >> case.shift) + noise_q, -128, 127)
        streams.append(((value_i & 0xFF) << 8 | (value_q & 0xFF)).astype(np.int64))
    return streams


def checksum(stream):
    value = 2166136261
    for sample in stream:
        value = ((value ^ int(sample)) * 16777619) & 0xFFFFFFFF
    return value


# case

@dataclasses.dataclass
class Epoch:
    length: int = 0
    clears: list = dataclasses.field(default_factory=list)       # (window, ready)
    finger_writes: dict = dataclasses.field(default_factory=dict)  # (antenna, index): [(window, finger)]
    user_writes: list = dataclasses.field(default_factory=list)
    resets: list = dataclasses.field(default_factory=list)      # (window, phase)
    phase_ends: dict = dataclasses.field(default_factory=dict)
    ready_modes: list = dataclasses.field(default_factory=list)  # (time, mode)
    first_phase: int = 0
    lost: dict = dataclasses.field(default_factory=dict)        # word lost at a reset: word whose data it keeps


# Latencies that the cases assume, in core cycles. A due finger waits at most one scheduler pass and the
# queue ahead of it, so 1,500 cycles covers a light load, and the 9,600 cycles that 256 fingers due at once
# take are added for a full partition. The bench fails a packet that is taken later than the cases assume.
SERVICE_CYCLES = 1500
FULL_LOAD_CYCLES = 9600 + SERVICE_CYCLES
CLOSE_CYCLES = 400
WRITE_CYCLES = 400
SWEEP_CYCLES = 700
DRAIN_CYCLES = 800
WORD_CYCLES = 3
# A write to a finger that a lane holds waits until the lane stores it, and the packets behind it wait as well.
# The hold spans at most the batch in the lane's other slot and the finger's own, two visits at the budget of
# 93.6 cycles, and its result may wait behind a close sweep of 64 users at one operation every two cycles.
HOLD_CYCLES = 2 * 94 + 2 * 64
# a deadline word for a decision that may leave at any time
DEADLINE_NONE = (1 << 32) - 1


class Case:
    def __init__(self, name, radio_ns, seed, service_cycles=SERVICE_CYCLES):
        self.name = name
        self.radio_ns = radio_ns
        self.random = random.Random(seed)
        self.sample_ns = 4 * radio_ns
        self.timing = model.Timing(service=self.samples(service_cycles), close=self.samples(CLOSE_CYCLES),
                                   write=self.samples(WRITE_CYCLES), ready=self.samples(SWEEP_CYCLES) + 2,
                                   drain=self.samples(DRAIN_CYCLES))
        self.pn_i = 0x2D5B
        self.pn_q = 0x4A37
        self.shift = 6
        self.noise_bits = 1
        self.noise_seeds = [0x1F2E3D4C, 0x5A6B7C8D, 0x13572468, 0x2468ACE1]
        self.transmitters = []
        self.paths = []
        self.events = []
        self.epochs = [Epoch()]
        self.phase = 0
        self.figures = None
        self.drop = None
        self.watchdog_ns = 0
        self.pause_cycles = 0
        self.release = 0
        self.held_writes = 0
        self.initial_phases = (2, 2, 2, 2)
        self.epochs[0].clears.append((Window(0, 0), self.timing.ready))
        self.epochs[0].ready_modes.append((0, READY_HIGH))
        self.reset_end = self.samples(80)
        self.queue_free = self.samples(SWEEP_CYCLES)

    # units

    def samples(self, cycles):
        return math.ceil(cycles * CORE_NS / self.sample_ns)

    @property
    def epoch(self):
        return self.epochs[-1]

    @property
    def length(self):
        return max(epoch.length for epoch in self.epochs) + 8

    # signal

    def transmitter(self, user, pilot, ack, symbols, long_code=None):
        if long_code is None:
            long_code = self.random.getrandbits(42) | 1
        self.transmitters.append(Transmitter(user, long_code, pilot, ack, tuple(symbols) + (0,) * (16 - len(symbols))))
        return len(self.transmitters) - 1

    def path(self, antenna, transmitter, delay, gain=None, magnitude=40, off_weight=1):
        if gain is None:
            angle = self.random.uniform(0, 2 * math.pi)
            gain = (round(magnitude * math.cos(angle)), round(magnitude * math.sin(angle)))
        self.paths.append(Path(antenna, transmitter, delay, gain[0], gain[1], off_weight))
        return self.paths[-1]

    def prepare_codes(self, chips):
        self.pn_i_states = code_states(self.pn_i, model.PN_I_TAPS, model.PN_WIDTH, chips, model.short_step)
        self.pn_q_states = code_states(self.pn_q, model.PN_Q_TAPS, model.PN_WIDTH, chips, model.short_step)
        self.long_states = [code_states(t.long_code, model.LONG_CODE_TAPS, model.LONG_CODE_WIDTH, chips)
                            for t in self.transmitters]

    def finger(self, path, group, batch, user=None, pilot=(0, 0), enable=1):
        chip = model.GROUP_CHIPS * group + model.BATCH_CHIPS * batch
        transmitter = self.transmitters[path.transmitter]
        return model.Finger(enable=enable, pn_i=self.pn_i_states[chip], pn_q=self.pn_q_states[chip],
                            user=transmitter.user if user is None else user, group=group % 16, batch=batch,
                            start=(2 * chip + path.delay) % model.START_MODULUS,
                            long_code=self.long_states[path.transmitter][chip], pilot_i=pilot[0], pilot_q=pilot[1])

    # events

    def event(self, time, opcode, argument=0):
        order = -1 if time == IMMEDIATE else time
        self.events.append((len(self.epochs) - 1, order, len(self.events), time, opcode, argument))

    def plan(self, time, length, slack=0):
        """The time at which the bench's queue is free after the packet, the packet's deadline, and the window in
        which it takes effect."""
        time = 0 if time == IMMEDIATE else time
        start = max(time, self.queue_free)
        queue_free = start + self.samples(WORD_CYCLES * length + 4 + slack)
        deadline = queue_free + self.samples(40)
        return queue_free, deadline, Window(max(time, self.reset_end + 1), deadline + self.timing.write)

    def send(self, time, words, slack=0):
        for word in words:
            self.event(time, EVENT_CFG, word)
        self.queue_free, deadline, window = self.plan(time, len(words), slack)
        self.event(self.events[-1][3], EVENT_DEADLINE, deadline)
        return window

    def may_hold(self, time, antenna, index, slack):
        """Whether a lane may hold the finger while a write to it is on its way. The test uses the window that the
        write has when it meets no hold, because a write that meets none in that window takes effect within it."""
        window = self.plan(time, 5, slack)[2]
        history = [("clear", clear, ready) for clear, ready in self.epoch.clears]
        history += [("write", written, finger) for written, finger in self.epoch.finger_writes.get((antenna, index), [])]
        history.sort(key=lambda entry: entry[1].early)
        spans = model.hold_spans(history, self.timing, window.late + 4)
        return any(span.overlaps(window) for span in spans)

    def write_finger(self, time, antenna, index, finger, slack=0):
        words = model.finger_packet(antenna, index, finger)
        if self.may_hold(time, antenna, index, slack):
            slack += HOLD_CYCLES
            self.held_writes += 1
        window = self.send(time, words, slack)
        written = model.Finger.from_words(words[1] << 32 | words[2], words[3] << 32 | words[4])
        self.epoch.finger_writes.setdefault((antenna, index), []).append((window, written))
        return window

    def write_user(self, time, user, active, threshold, setpoint):
        window = self.send(time, model.user_packet(user, active, threshold, setpoint))
        self.epoch.user_writes.append((window, user, active, threshold, setpoint, self.phase))
        return window

    def write_user_split(self, header_time, time, user, active, threshold, setpoint):
        """A USER packet whose header is sent at header_time and its payload at time. The packet takes effect with
        its payload, and the caller sends no other word in between, since the decoder takes the next word as the
        payload."""
        header, payload = model.user_packet(user, active, threshold, setpoint)
        self.send(header_time, [header])
        if self.queue_free > time:
            raise model.ModelError(f"the payload at {time} would wait behind other words")
        window = self.send(time, [payload])
        self.epoch.user_writes.append((window, user, active, threshold, setpoint, self.phase))
        return window

    def dec_ready(self, time, mode):
        self.event(time, EVENT_DEC_READY, mode)
        self.epoch.ready_modes.append((-1 if time == IMMEDIATE else time, mode))

    def cfg_gaps(self, time, level):
        self.event(time, EVENT_CFG_GAPS, level)

    def core_reset(self, time, hold_cycles=40, after_release=0, later=0, lost_word=None, cut=False):
        """A core reset at time, or with after_release a number of core cycles after the release of the reset
        before, which the bench waits for from time on, or with later a number of core cycles after time.

        lost_word is given when the radio clock stands still from time through the reset and the sweep. Sample
        time then stops, and the buffers miss only that word, which still holds the word 256 before it.

        With cut the bench itself starts the reset, when the header of the packet sent at time is taken."""
        if after_release:
            time = max(time, self.release + self.samples(after_release))
            event_time = self.release
        else:
            event_time = time
        frozen = lost_word is not None

        # words still queued at the reset are taken once the top's sweep is over
        delay = 1 if frozen else self.samples(hold_cycles + SWEEP_CYCLES) + 1
        epoch = len(self.epochs) - 1
        self.events = [event[:5] + (event[5] + delay,) if event[0] == epoch and event[4] == EVENT_DEADLINE
                       and event[5] >= time else event for event in self.events]
        if cut:
            pass
        elif later:
            self.event(event_time, EVENT_CORE_RESET_LATER, later << 16 | hold_cycles)
        else:
            self.event(event_time, EVENT_CORE_RESET, after_release << 16 | hold_cycles)
        self.epoch.phase_ends[self.phase] = time
        self.phase += 1
        release = time + 1 if frozen else time + self.samples(later + hold_cycles) + 1
        self.release = release
        self.reset_end = release if frozen else release + self.samples(80)
        self.epoch.resets.append((Window(time, self.reset_end), self.phase - 1))
        if frozen:
            self.epoch.clears.append((Window(time, release), 0))
            self.epoch.lost[lost_word] = lost_word - 256
            self.queue_free = release
        else:
            self.epoch.clears.append((Window(time, release), release + self.timing.ready))
            self.queue_free = release + self.samples(SWEEP_CYCLES)
        self.dec_ready(time, READY_HIGH)

    def cut_packet(self, time, words, hold_cycles=30):
        """Sends a packet and resets the core once its header is taken, before any payload word. The packet has
        no effect, and the searcher drops its payload and sends the packets queued behind it from their header."""
        if self.queue_free > time:
            raise model.ModelError(f"the packet cut at {time} would wait behind other words")
        if model.packet_length(words[0]) != len(words) or len(words) < 2:
            raise model.ModelError("only a whole packet with a payload can be cut after its header")
        self.event(time, EVENT_CUT, hold_cycles)
        for word in words:
            self.event(time, EVENT_CFG, word)
        self.core_reset(time, hold_cycles=hold_cycles, cut=True)
        return model.words_after_reset(words, 1)

    def radio_reset(self, time, hold_edges=6, phases=(0, 0, 0, 0), pause=0):
        """Strobe phase k puts the first strobe after the release on radio edge k + 1. With pause the radio clock
        stands still for that many core cycles from the release, which sample time does not see."""
        argument = pause << 16 | hold_edges << 8 | sum(phase << (2 * antenna) for antenna, phase in enumerate(phases))
        self.pause_cycles += pause
        self.event(time, EVENT_RADIO_RESET, argument)
        self.epoch.length = max(self.epoch.length, time)
        self.epoch.phase_ends[self.phase] = time
        self.phase += 1
        self.epochs.append(Epoch(first_phase=self.phase))
        self.epoch.clears.append((Window(0, 0), self.timing.ready))
        self.reset_end = self.samples(80)
        self.queue_free = self.samples(SWEEP_CYCLES)
        self.dec_ready(IMMEDIATE, READY_HIGH)

    def pause_clock(self, sample, cycles, edges=2, antenna=0, core=False):
        """Holds the radio clock, or with core the core clock, low for a number of core cycles, from the given
        number of radio falling edges after the antenna was given sample - 1. Sample time stops with the radio
        clock and runs on with the core clock held."""
        self.event(sample - 8, EVENT_CLOCK_PAUSE, cycles << 15 | int(core) << 14 | antenna << 12 | edges << 8 | 8)
        self.pause_cycles += 0 if core else cycles

    def end(self, time):
        self.epoch.length = max(self.epoch.length, time)
        self.epoch.phase_ends[self.phase] = time
        self.event(time, EVENT_END)
        self.watchdog_ns = int(sum(epoch.length for epoch in self.epochs) * self.sample_ns * 1.5 + 200_000
                               + self.pause_cycles * CORE_NS)

    # model

    @staticmethod
    def delivery_start(epoch, time):
        """The first sample at or after time at which dec_ready is not held low, or None."""
        modes = sorted(epoch.ready_modes)
        level = READY_HIGH
        for moment, mode in modes:
            if moment <= time:
                level = mode
        if level != READY_LOW:
            return time
        return next((moment for moment, mode in modes if moment > time and mode != READY_LOW), None)

    def delivered(self, epoch):
        def check(phase, time):
            end = epoch.phase_ends.get(phase)
            if end is None:
                return False
            start = self.delivery_start(epoch, time)
            return start is not None and start + self.timing.drain < end
        return check

    def deadline_word(self, number, item):
        """The last sample at which a required decision may leave: the queue's drain time after the decision is
        made and dec_ready is no longer held low, the same allowance that makes the decision required."""
        if not item.required:
            return DEADLINE_NONE
        start = self.delivery_start(self.epochs[number], item.latest)
        return DEADLINE_NONE if start is None else min(start + self.timing.drain, DEADLINE_NONE - 1)

    def evaluate(self):
        streams = synthesize(self)
        self.streams = streams
        self.expectations = []
        self.results = []
        for number, epoch in enumerate(self.epochs):
            results = []
            buffers = [self.buffer_view(stream, epoch) for stream in streams]
            for (antenna, index), writes in sorted(epoch.finger_writes.items()):
                history = [("clear", window, ready) for window, ready in epoch.clears]
                history += [("write", window, finger) for window, finger in writes]
                history.sort(key=lambda entry: entry[1].early)
                results += model.finger_results(buffers[antenna], antenna, index, history, self.timing,
                                                epoch.length)
            closes = []
            phase_of = self.phase_at(epoch)
            group = 0
            while model.marker_sample(group) + self.timing.close < epoch.length:
                marker = model.marker_sample(group)
                window = Window(marker - 4, marker + self.timing.close)
                lost = [Window(reset.early, ready) for reset, ready in epoch.clears if reset.late > 0]
                if any(Window(gap.early - self.timing.margin, gap.late + self.timing.margin).overlaps(window)
                       for gap in lost):
                    if not any(gap.early < window.early and window.late < gap.late for gap in lost):
                        raise model.ModelError(f"marker of group {group} near a reset")
                else:
                    closes.append((window, group, phase_of(window.early)))
                group += 1
            self.results.append(results)
            self.expectations += [(number, item) for item in model.epoch_decisions(
                results, epoch.user_writes, closes, epoch.resets, self.delivered(epoch), phase_of(epoch.length))]

    def buffer_view(self, stream, epoch):
        """Samples as a lane reads them from its buffer, where a word that capture never wrote still holds the
        word written 256 words before it."""
        view = stream.copy()
        for word, kept in epoch.lost.items():
            view[4 * word:4 * word + 4] = stream[4 * kept:4 * kept + 4]
        return view

    def phase_at(self, epoch):
        def phase(time):
            count = epoch.first_phase
            for window, _ in epoch.resets:
                if window.early <= time:
                    count += 1
            return count
        return phase

    # case file

    def expectation_word(self, item):
        word = item.kind << 62 | item.user << 56 | item.group << 52 | (item.phase & 15) << 48
        word |= int(item.required) << 47 | int(item.drop_set) << 46 | min(item.earliest, (1 << 25) - 1)
        if item.kind == model.KIND_POWER:
            raises = sum(1 << value for value in item.raises)
            outcomes = sum(1 << outcome for outcome in item.outcomes)
            return word | item.count[0] << 38 | item.count[1] << 30 | raises << 28 | outcomes << 25
        ack = item.repetitions.get(model.OUTCOME_ACK, (0, 0))
        nak = item.repetitions.get(model.OUTCOME_NAK, (0, 0))
        outcomes = sum(1 << (outcome - 1) for outcome in item.outcomes)
        return word | ack[0] << 44 | ack[1] << 42 | nak[0] << 40 | nak[1] << 38 | outcomes << 36

    def words(self):
        """The case file as 64-bit words.

        Header: 0 magic and word count, 1 watchdog in microseconds and radio period in picoseconds, 2 scale
        shift, noise bits and short PN states at chip 0, 3 samples and chips to synthesize, 4 counts of
        transmitters, paths, events and expected decisions, 5 to 8 each antenna's noise seed and sample
        checksum, 9 the figures and the dropped set, 10 the strobe phases after the first release. Then two
        words per transmitter, one per path, one per event and one per expected decision, then one deadline word
        per expected decision in the same order.
        """
        ordered = sorted(self.expectations, key=lambda entry: (entry[1].phase, entry[1].earliest))
        expectations = [item for _, item in ordered]
        events = [event[3:] for event in sorted(self.events)]
        header = [
            0xACDE0001 << 32,
            self.watchdog_ns // 1000 << 32 | round(self.radio_ns * 1000),
            self.shift << 56 | self.noise_bits << 48 | self.pn_i << 32 | self.pn_q << 16,
            self.length << 32 | (self.length // 2 + 1),
            len(self.transmitters) << 48 | len(self.paths) << 32 | len(events) << 16 | len(expectations),
        ]
        header += [seed << 32 | checksum(stream) for seed, stream in zip(self.noise_seeds, self.streams)]
        figures = 0
        if self.figures is not None:
            figures |= 1 << 63 | (self.figures[0] & 15) << 48 | (self.figures[1] & 15) << 44
        if self.drop is not None:
            figures |= 1 << 31 | self.drop[0] << 16 | self.drop[1] << 8
        header.append(figures)
        header.append(sum(phase << (2 * antenna) for antenna, phase in enumerate(self.initial_phases)))
        body = []
        for transmitter in self.transmitters:
            body.append(transmitter.long_code << 22 | (transmitter.pilot & 0x7FF) << 11 | (transmitter.ack & 0x7FF))
            body.append(transmitter.user << 58 | symbol_code(transmitter.symbols))
        for path in self.paths:
            body.append(path.antenna << 62 | path.transmitter << 56 | path.delay << 40 | (path.gain_i & 0xFFFF) << 24
                        | (path.gain_q & 0xFFFF) << 8 | (path.off_weight & 0xFF))
        for time, opcode, argument in events:
            body.append(opcode << 56 | (time & 0xFFFFFF) << 32 | argument)
        body += [self.expectation_word(item) for item in expectations]
        body += [self.deadline_word(number, item) for number, item in ordered]
        words = header + body
        words[0] |= len(words)
        return words

    def write(self, folder):
        lines = [f"// generated by tests/cases/make_cases.py for the {self.name} run; do not edit"]
        lines += [f"{word:016x}" for word in self.words()]
        (folder / f"{self.name}.hex").write_text("\n".join(lines) + "\n")


# runs

def choose_threshold(case, user, results, prefer_crossing, fraction=0.5):
    """A threshold whose outcome no arrival order changes: crossing near the given fraction of the first group's
    sum if one exists, else never crossing."""
    by_group = {}
    for item in sorted(results, key=lambda item: item.result.group):
        by_group.setdefault(item.result.group, []).append(item)
    groups = list(by_group.values())
    if not groups:
        return 1023
    reach = max(sum(abs(item.result.soft) for item in items) for items in groups) // 64 + 2
    first = abs(sum(item.result.soft for item in groups[0]))
    candidates = range(1, min(1023, reach) + 1)
    # a single repetition is preferred, else one outcome over a range of repetitions
    if prefer_crossing:
        ordered = sorted(candidates, key=lambda value: abs(value * 64 - fraction * first))
        for spread in (lambda possible: possible, lambda possible: {outcome for outcome, _ in possible}):
            for threshold in ordered:
                bounds = [model.crossing_bound(items, threshold) for items in groups]
                if len(spread(bounds[0][0])) == 1 and not bounds[0][1] \
                        and all(len(spread(bound[0])) <= 1 for bound in bounds):
                    return threshold
    for threshold in candidates:
        if all(not model.crossing_bound(items, threshold)[0] for items in groups):
            return threshold
    return 1023


def choose_setpoint(results, want_raise):
    pilot = sum(item.result.pilot_energy for item in results)
    noise = sum(item.result.noise_energy for item in results)
    if noise == 0:
        return 16
    balance = 16 * pilot / noise
    setpoint = balance * (1.5 if want_raise else 0.6)
    return max(1, min(4095, round(setpoint)))


def workload(settings=None):
    case = Case("workload", RADIO_NS, seed=11, service_cycles=FULL_LOAD_CYCLES)
    case.shift = 6
    case.noise_bits = 1
    rng = case.random
    paths = {}
    for user in range(model.USERS):
        symbols = [rng.choice((1, -1, 0)), rng.choice((1, -1, 0))]
        transmitter = case.transmitter(user, pilot=5, ack=9, symbols=symbols)
        base = 16 + (user * 37) % 200
        magnitude = rng.choice((10, 14, 18, 24))
        for antenna in range(model.ANTENNAS):
            for k, offset in enumerate((0, 2, 5, 11)):
                delay = 2 * (base + offset + rng.randrange(3)) + (user + k + antenna) % 2
                paths[(antenna, 4 * user + k)] = case.path(antenna, transmitter, delay, magnitude=magnitude)
    case.prepare_codes(4 * model.GROUP_CHIPS)
    end = model.marker_sample(0) + case.timing.close + case.timing.drain + 16

    for user in range(model.USERS):
        threshold, setpoint = (settings or {}).get(user, (1023, 16))
        case.write_user(0, user, True, threshold, setpoint)
    order = sorted(paths, key=lambda key: (paths[key].delay, key[0], key[1]))
    for antenna, index in order:
        case.write_finger(0, antenna, index, case.finger(paths[(antenna, index)], 0, 0))
    case.figures = (0, 0)
    case.end(end)
    return case


def build_workload():
    draft = workload()
    draft.evaluate()
    settings = {}
    results = [item for epoch in draft.results for item in epoch]
    for user in range(model.USERS):
        mine = [item for item in results if item.result.user == user]
        symbol = draft.transmitters[user].symbols[0]
        threshold = choose_threshold(draft, user, mine, prefer_crossing=symbol != 0, fraction=0.3 + 0.1 * (user % 6))
        group0 = [item for item in mine if item.result.group == 0]
        settings[user] = (threshold, choose_setpoint(group0, user % 2 == 1))
    case = workload(settings)
    case.evaluate()
    return case


def group_results(case, path, group, pilot=(0, 0), batches=model.BATCHES_PER_GROUP):
    """Results of one finger over a group, served in order, for tuning a case."""
    streams = case.streams if hasattr(case, "streams") else synthesize(case)
    case.streams = streams
    finger = case.finger(path, group, 0, pilot=pilot)
    start = 2 * model.GROUP_CHIPS * group + path.delay
    results = []
    for _ in range(batches):
        result, finger = model.run_batch(streams[path.antenna], start, finger, path.antenna)
        results.append(result)
        start += model.BATCH_SAMPLES
    return results


def exact_threshold(case, path, group, sign):
    """A pilot estimate and threshold at which the ACK sum reaches exactly threshold x 64 on the last batch."""
    for step in range(400):
        pilot = (case.random.randrange(-200, 200), case.random.randrange(-200, 200))
        sums = np.cumsum([result.soft for result in group_results(case, path, group, pilot)])
        total = int(sums[-1])
        if total * sign % 64 or not 0 < total * sign <= 1023 * 64 or np.abs(sums[:-1]).max() >= abs(total):
            continue
        return pilot, total * sign // 64
    raise model.ModelError("no exact threshold found")


def channels(settings=None):
    settings = settings or {}
    case = Case("channels", 20.0, seed=23)
    case.shift = 6
    case.noise_bits = 2
    case.initial_phases = (2, 2, 2, 2)
    special = {1: (1 << 42) - 1, 2: 1 << 41, 3: 0x2AAAAAAAAAA, 4: 0x15555555555}
    paths = {}

    # user 0: four paths spread over 256 chips on every antenna
    spread = case.transmitter(0, pilot=8, ack=12, symbols=(1, -1, 1))
    for antenna in range(4):
        for k, delay in enumerate((100, 270, 441, 612)):
            paths[(antenna, k)] = case.path(antenna, spread, delay + antenna % 2, magnitude=30)

    # users 1 to 4: masked long codes, one path per antenna at a common delay
    for user in range(1, 5):
        transmitter = case.transmitter(user, pilot=8, ack=14, symbols=((1, -1, 0), (-1, 1, 0), (1, 1, 0), (-1, -1, 0))[user - 1],
                                       long_code=special[user])
        for antenna in range(4):
            paths[(antenna, 4 + user)] = case.path(antenna, transmitter, 120 + 37 * user, magnitude=36)

    # users 5 to 8: early, exact last-repetition ACK, exact last-repetition NAK, never
    early = case.transmitter(5, pilot=8, ack=16, symbols=(1, 1, 0))
    last_ack = case.transmitter(6, pilot=8, ack=6, symbols=(1, 0, 0))
    last_nak = case.transmitter(7, pilot=8, ack=6, symbols=(-1, 0, 0))
    never = case.transmitter(8, pilot=8, ack=12, symbols=(0, 0, 0))
    for antenna in range(4):
        paths[(antenna, 10)] = case.path(antenna, early, 301, magnitude=36)
        paths[(antenna, 13)] = case.path(antenna, never, 333 + 2 * antenna, magnitude=30)
    paths[(3, 11)] = case.path(3, last_ack, 181, magnitude=40)
    paths[(1, 12)] = case.path(1, last_nak, 203, magnitude=40)

    # user 10: a late crossing in group 2, after the queue has drained
    late = case.transmitter(10, pilot=8, ack=16, symbols=(0, 0, 1))
    paths[(0, 14)] = case.path(0, late, 480, magnitude=40)

    # user 9: six fingers on each antenna, more results than the count holds
    crowd = case.transmitter(9, pilot=8, ack=8, symbols=(-1, 1, 0))
    for antenna in range(4):
        for k in range(6):
            paths[(antenna, 20 + k)] = case.path(antenna, crowd, 140 + 61 * k + 3 * antenna, magnitude=16)

    case.prepare_codes(6 * model.GROUP_CHIPS)
    case.epoch.length = model.marker_sample(1) + 400
    case.paths_by_finger = paths
    pilots = settings.get("pilots", {})

    for user in range(model.USERS):
        threshold, setpoint = settings.get(user, (1023, 16))
        case.write_user(0, user, True, threshold, setpoint)
    for (antenna, index), path in sorted(paths.items(), key=lambda item: item[1].delay):
        case.write_finger(0, antenna, index, case.finger(path, 0, 0, pilot=pilots.get((antenna, index), (0, 0))))

    # idle users written again with their own settings while results flow and groups close
    for number, time in enumerate(list(range(2000, 2400, 40)) + list(range(4560, 4720, 8))
                                  + list(range(7640, 7800, 8))):
        user = 11 + number % 53
        threshold, setpoint = settings.get(user, (1023, 16))
        case.write_user(time, user, True, threshold, setpoint)
    return case


def build_channels():
    draft = channels()
    draft.epoch.length = model.marker_sample(1) + 1100
    draft.epoch.phase_ends[0] = draft.epoch.length
    draft.evaluate()
    results = draft.results[0]
    settings = {"pilots": {}}
    for user in range(model.USERS):
        settings[user] = (1023, 16)
    for user in (0, 1, 2, 3, 4, 5, 8, 9):
        mine = [item for item in results if item.result.user == user]
        fraction = {0: 0.5, 1: 0.3, 2: 0.5, 3: 0.7, 4: 0.9, 5: 0.1, 9: 0.6}.get(user, 0.5)
        threshold = choose_threshold(draft, user, mine, prefer_crossing=user != 8, fraction=fraction)
        group0 = [item for item in mine if item.result.group == 0]
        settings[user] = (threshold, choose_setpoint(group0, user % 2 == 0))
    for user, key, sign in ((6, (3, 11), 1), (7, (1, 12), -1)):
        pilot, threshold = exact_threshold(draft, draft.paths_by_finger[key], 0, sign)
        settings["pilots"][key] = pilot
        settings[user] = (threshold, 24)
    values = [item.result.soft for item in sorted(results, key=lambda item: item.result.start)
              if item.result.user == 10 and item.result.group == 2]
    settings[10] = (max(1, (sum(values[:5]) + sum(values[:6])) // 128), 16)

    probe = channels(settings)
    probe.end(model.marker_sample(1) + 1100)
    probe.evaluate()
    release = model.marker_sample(1) + probe.timing.close + 8
    acks = sorted((item for _, item in probe.expectations if item.kind == model.KIND_ACK), key=lambda item: item.earliest)
    stall = None
    for item in acks:
        candidate = item.earliest - 4
        inside = [other for other in acks if other.earliest > candidate and other.latest < release]
        crossing = [other for other in acks if other.earliest <= candidate <= other.latest]
        if not crossing and len(inside) >= 3 and all(other.required for other in inside) \
                and candidate < model.marker_sample(0) - 20:
            stall = candidate
    if stall is None:
        raise model.ModelError("no place to stall the decision queue")

    case = channels(settings)
    case.dec_ready(stall, READY_LOW)
    case.dec_ready(release, READY_TOGGLE)
    case.dec_ready(release + 60, READY_RANDOM)
    case.end(model.marker_sample(1) + 1100)
    case.evaluate()

    # the power-control decisions of group 1 are the last to enter the full queue
    inside = [item for _, item in case.expectations if item.earliest >= stall and item.latest <= release]
    near = [item for _, item in case.expectations if item not in inside and
            (item.earliest <= stall <= item.latest or item.earliest <= release + case.timing.drain
             and item.latest >= release)]
    if near or any(not item.required for item in inside):
        raise model.ModelError(f"decisions near the stall edges: {near}")
    for item in inside:
        if item.kind == model.KIND_POWER and item.group == 1:
            item.drop_set = 1
    entering = len(inside)
    if entering < 131:
        raise model.ModelError(f"only {entering} decisions enter the stalled queue")
    case.drop = (entering - 129, entering - 128)
    return case


def resets(settings=None):
    settings = settings or {}
    case = Case("resets", 20.0, seed=37)
    case.noise_bits = 2
    case.noise_seeds = [0x2F6E2B1D] * 4
    case.initial_phases = (2, 2, 2, 2)
    transmitters = {}
    for user, (pilot, ack, symbols) in {0: (8, 14, (1, -1, 1)), 1: (8, 12, (-1, 1, 1)), 2: (8, 12, (1, 1, -1)),
                                         3: (8, 12, (1, 1, 1)), 4: (8, 16, (1, -1, 1))}.items():
        transmitters[user] = case.transmitter(user, pilot, ack, symbols)
    filler = case.transmitter(12, pilot=8, ack=0, symbols=())
    paths = {}

    # every antenna receives the same signal, with off-time samples at zero
    for antenna in range(4):
        paths[(antenna, "a")] = case.path(antenna, transmitters[0], 150, gain=(30, -12), off_weight=0)
        paths[(antenna, "b")] = case.path(antenna, transmitters[1], 231, gain=(-20, 26), off_weight=0)
        paths[(antenna, "c")] = case.path(antenna, transmitters[2], 199, gain=(33, 5), off_weight=0)
        paths[(antenna, "d")] = case.path(antenna, transmitters[4], 262, gain=(12, 34), off_weight=0)
        paths[(antenna, "e")] = case.path(antenna, transmitters[0], 320, gain=(24, 20), off_weight=0)
        paths[(antenna, "f")] = case.path(antenna, transmitters[2], 331, gain=(-28, 18), off_weight=0)
        paths[(antenna, "g")] = case.path(antenna, transmitters[3], 407, gain=(20, 20), off_weight=0)
    case.prepare_codes(8 * model.GROUP_CHIPS)
    case.paths_by_finger = paths

    def user(time, number, active=True):
        threshold, setpoint = settings.get(number, (1023, 16))
        case.write_user(time, number, active, threshold, setpoint)

    # epoch 0: traffic until a radio reset with decisions waiting in the queue
    for number in range(8):
        user(0, number)
    first = [(antenna, 0, "a") for antenna in range(4)] + [(0, 1, "b"), (0, 2, "d"), (1, 3, "c"), (2, 3, "c")]
    first += [(antenna, 4 + antenna, "d") for antenna in range(4)]
    for antenna, index, key in first:
        path = paths[(antenna, key)]
        finger = case.finger(path, 0, 0, user=index if index >= 4 else None)
        if key == "d" and index < 4:
            finger = case.finger(path, 0, 0, user=1)
        case.write_finger(0, antenna, index, finger)
    if settings.get("stall"):
        case.dec_ready(settings["stall"], READY_LOW)
    case.radio_reset(settings.get("radio", 2000), hold_edges=6, phases=(0, 1, 2, 3))

    # epoch 1: user 3 and finger 2 of antenna 0 are not written again
    for number in (0, 1, 2, 4, 5, 6, 7):
        user(IMMEDIATE, number)
    for antenna, index, key in first:
        if (antenna, index) == (0, 2):
            continue
        path = paths[(antenna, key)]
        case.write_finger(IMMEDIATE, antenna, index, case.finger(path, 0, 0, user=index if index >= 4 else None))
    core = settings.get("core", model.marker_sample(0) + 1500)

    # sixteen fingers on each antenna come due just ahead of the core reset, for users that stay inactive
    due = core - 20 - model.DUE_AGE - 2 * model.GROUP_CHIPS
    batch, delay = divmod(due, model.BATCH_SAMPLES)
    for antenna in range(4):
        for k in range(16):
            path = case.path(antenna, filler, delay, gain=(0, 0))
            case.write_finger(IMMEDIATE, antenna, 100 + k, case.finger(path, 1, batch, user=12 + k % 4))
    if settings.get("stall2"):
        case.dec_ready(settings["stall2"], READY_LOW)

    # configuration words still in flight when the core reset comes: unused fingers, written disabled
    for k in range(12):
        case.write_finger(core - 6, 2 * (k % 2), 200 + k, case.finger(paths[(0, "a")], 3, 0, enable=0))
    case.core_reset(core, hold_cycles=30)
    for k in range(20):
        case.write_finger(core, 2 * (k % 2), 200 + k, case.finger(paths[(0, "a")], 3, 0, enable=0))

    # after the core reset: users 0, 2 and 4 and the fingers of users 0 and 2 again, in group 2
    for number in (0, 2, 4):
        user(core, number)
    for antenna in range(4):
        case.write_finger(core, antenna, 9, case.finger(paths[(antenna, "e")], 2, 0))
    case.write_finger(core, 1, 10, case.finger(paths[(1, "f")], 2, 3))
    case.write_finger(core, 2, 10, case.finger(paths[(2, "f")], 2, 3))
    case.dec_ready(core + 100, READY_TOGGLE)
    case.end(model.marker_sample(2) + case.timing.close + case.timing.drain + 40)
    return case


def build_resets():
    draft = resets()
    draft.evaluate()
    settings = {}
    results = [item for epoch in draft.results for item in epoch]
    for number in range(8):
        mine = [item for item in results if item.result.user == number and item.window.early < 4600]
        group0 = [item for item in mine if item.result.group == 0]
        fraction = (0.15, 0.3, 0.25, 0.5, 0.6, 0.6, 0.6, 0.6)[number]
        threshold = choose_threshold(draft, number, mine, prefer_crossing=True, fraction=fraction)
        settings[number] = (threshold, choose_setpoint(group0, number in (0, 2, 4, 5, 6, 7)))
    for number in (5, 6, 7):
        settings[number] = settings[4]

    # the queue is stalled ahead of decisions that are certain, so that each reset finds them waiting
    probe = resets(settings)
    probe.evaluate()
    acks = [item for _, item in probe.expectations if item.kind == model.KIND_ACK]
    waiting = [item for item in acks if item.phase == 0 and item.required and 1400 < item.earliest and item.latest < 1900]
    late = [item for item in acks if item.phase == 1 and item.required and item.earliest > model.marker_sample(0) + 200]
    if not waiting or not late:
        raise model.ModelError("no ACK decision waits in the queue at a reset")
    settings["stall"] = min(item.earliest for item in waiting) - 4
    settings["radio"] = max(item.latest for item in acks if item.phase == 0 and item.earliest < 1900) + 40
    settings["stall2"] = min(item.earliest for item in late) - 4
    settings["core"] = max(item.latest for item in late) + 20
    case = resets(settings)
    case.evaluate()
    lost = [item for _, item in case.expectations if not item.required]
    if len(lost) < 2:
        raise model.ModelError("the resets find no decision in the queue")
    return case


def quiet_time(case, results, target, keys=(), users=()):
    """First time from target at which a write of the given fingers or users meets none of their results."""
    length = case.samples(WORD_CYCLES * 5 + 4) + case.samples(40) + case.timing.write + 4
    busy = [item.window for item in results if (item.result.antenna, item.result.finger) in keys
            or item.result.user in users]
    time = target
    while any(window.overlaps(Window(time - 2, time + length)) for window in busy):
        time += 1
    return time


def reconfig(settings=None, times=None):
    settings = settings or {}
    times = times or {}
    case = Case("reconfig", 20.0, seed=41)
    case.noise_bits = 2
    case.initial_phases = (1, 3, 0, 2)
    paths = {}
    transmitters = {}
    for user in range(16):
        symbols = [case.random.choice((1, -1, 0)) for _ in range(3)]
        transmitters[user] = case.transmitter(user, pilot=8, ack=case.random.choice((10, 14, 18)), symbols=symbols)
    for user in range(16):
        if user in (6, 7, 8):
            continue
        paths[(user % 4, user)] = case.path(user % 4, transmitters[user], 120 + 23 * user, magnitude=30)
        if user % 2 == 0:
            paths[((user + 1) % 4, 16 + user)] = case.path((user + 1) % 4, transmitters[user], 140 + 29 * user, magnitude=26)
    for antenna in range(4):
        paths[(antenna, 40)] = case.path(antenna, transmitters[6], 300 + antenna, magnitude=30)
        paths[(antenna, "held")] = case.path(antenna, transmitters[7], 300 + antenna, magnitude=30)
    paths[(0, "moved")] = case.path(0, transmitters[8], 210, magnitude=34)
    paths[(1, "delay")] = case.path(1, transmitters[1], 190, magnitude=28)
    paths[(3, 9)] = case.path(3, transmitters[3], 250, magnitude=30)
    case.prepare_codes(8 * model.GROUP_CHIPS)
    case.paths_by_finger = paths

    def user(time, number, active=True, key=None):
        threshold, setpoint = settings.get(key or number, (1023, 16))
        case.write_user(time, number, active, threshold, setpoint)

    case.dec_ready(0, READY_RANDOM)
    case.cfg_gaps(0, 96)
    for number in range(16):
        user(0, number)
    for key, path in sorted(paths.items(), key=lambda item: item[1].delay):
        if isinstance(key[1], int) and key != (3, 9):
            case.write_finger(0, key[0], key[1], case.finger(path, 0, 0))

    moves = []
    if "move" in times:
        moves.append((times["move"], lambda t: case.write_finger(t, 0, 0, case.finger(paths[(0, "moved")], 1, 6))))
    if "delay" in times:
        moves.append((times["delay"], lambda t: case.write_finger(t, 1, 1, case.finger(paths[(1, "delay")], 1, 4))))
    if "disable" in times:
        moves.append((times["disable"], lambda t: case.write_finger(t, 2, 2, case.finger(paths[(2, 2)], 1, 7, enable=0))))
    if "add" in times:
        moves.append((times["add"], lambda t: case.write_finger(t, 3, 9, case.finger(paths[(3, 9)], 1, 2))))
    if "user" in times:
        moves.append((times["user"], lambda t: user(t, 9, key="user9")))
    if "off" in times:
        moves.append((times["off"], lambda t: user(t, 5, active=False)))
    if "on" in times:
        moves.append((times["on"], lambda t: user(t, 5)))
    for antenna in range(4):
        if ("held", antenna) in times:
            moves.append((times[("held", antenna)], lambda t, a=antenna: case.write_finger(
                t, a, 40, case.finger(paths[(a, "held")], 1, 6))))

    # more packets for antenna 0 queue behind its write to a held finger
    if ("held", 0) in times:
        for k in range(4):
            moves.append((times[("held", 0)], lambda t, k=k: case.write_finger(
                t, 0, 70 + k, case.finger(paths[(0, "held")], 3, 0, enable=0))))
    for time, action in sorted(moves, key=lambda item: item[0]):
        action(time)

    # fingers written long after their batch, between packets of unknown kinds
    for k, time in enumerate(range(1400, 1600, 25)):
        case.send(time, [(0x3 + 4 * (k % 4)) << 28 | k << 8])
        case.write_finger(time, k % 4, 60 + k, case.finger(paths[(k % 4, "held")], 0, 0, user=7))
        case.send(time, [0x0C000000 | k])
    case.end(model.marker_sample(2) + case.timing.close + case.timing.drain + 60)
    return case


def build_reconfig():
    draft = reconfig()
    draft.evaluate()
    results = draft.results[0]
    times = {}
    times["move"] = quiet_time(draft, results, 3072 + 600, keys={(0, 0)})
    times["delay"] = quiet_time(draft, results, 3072 + 300, keys={(1, 1)})
    times["disable"] = quiet_time(draft, results, 3072 + 1300, keys={(2, 2)})
    times["add"] = 3072 + 200
    times["user"] = quiet_time(draft, results, 3072 + 1000, users={9})
    times["off"] = quiet_time(draft, results, 3072 + 1400, users={5})
    times["on"] = quiet_time(draft, results, model.marker_sample(1) + 120, users={5})
    for antenna in range(4):
        due = next(item.result.start for item in results if (item.result.antenna, item.result.finger) == (antenna, 40)
                   and item.result.group == 1 and item.result.repetition == 1 and item.result.start % 768 >= 0
                   and (item.result.start - 300 - antenna) // 256 % 12 == 5) + model.DUE_AGE
        times[("held", antenna)] = due + 3 * antenna
    draft = reconfig(times=times)
    draft.evaluate()
    results = draft.results[0]
    settings = {}
    for number in range(16):
        mine = [item for item in results if item.result.user == number]
        group0 = [item for item in mine if item.result.group == 0]
        prefer = draft.transmitters[number].symbols[0] != 0
        threshold = choose_threshold(draft, number, mine, prefer_crossing=prefer, fraction=0.3 + 0.05 * number)
        settings[number] = (threshold, choose_setpoint(group0, number % 3 == 0))
    settings["user9"] = (max(1, settings[9][0] // 2), settings[9][1] * 2)
    case = reconfig(settings, times)
    case.evaluate()
    if any(item.result.finger >= 60 for item in case.results[0]):
        raise model.ModelError("a stale finger gives a result")
    optional = {(item.result.antenna, item.result.finger) for item in case.results[0]
                if item.optional and item.window.late <= case.epoch.length}
    if optional - {(antenna, 40) for antenna in range(4)}:
        raise model.ModelError(f"writes meet results of fingers {optional}")
    return case


def burst(settings=None):
    settings = settings or {}
    case = Case("burst", RADIO_NS, seed=53, service_cycles=FULL_LOAD_CYCLES)
    case.noise_bits = 1
    case.initial_phases = (3, 0, 1, 2)
    paths = {}
    for user in range(model.USERS):
        transmitter = case.transmitter(user, pilot=5, ack=9, symbols=(case.random.choice((1, -1, 0)), 0))
        for antenna in range(model.ANTENNAS):
            for k in range(4):
                paths[(antenna, 4 * user + k)] = case.path(antenna, transmitter, 200 + 8 * antenna + k,
                                                           magnitude=case.random.choice((10, 16, 22)))
    case.prepare_codes(3 * model.GROUP_CHIPS)
    case.paths_by_finger = paths
    for user in range(model.USERS):
        threshold, setpoint = settings.get(user, (1023, 16))
        case.write_user(0, user, True, threshold, setpoint)

    # on each antenna every finger comes due within four samples, from the third batch on
    for index in range(model.FINGERS):
        for antenna in range(model.ANTENNAS):
            case.write_finger(0, antenna, index, case.finger(paths[(antenna, index)], 0, 2))
    case.end(model.marker_sample(0) + case.timing.close + case.timing.drain + 16)
    return case


def build_burst():
    draft = burst()
    draft.evaluate()
    results = draft.results[0]
    settings = {}
    for user in range(model.USERS):
        mine = [item for item in results if item.result.user == user]
        prefer = draft.transmitters[user].symbols[0] != 0
        threshold = choose_threshold(draft, user, mine, prefer_crossing=prefer, fraction=0.4)
        settings[user] = (threshold, choose_setpoint(mine, user % 2 == 0))
    case = burst(settings)
    case.evaluate()
    return case


def links():
    case = Case("links", RADIO_NS, seed=61)
    case.noise_bits = 3
    case.initial_phases = (2, 2, 2, 2)
    idle = model.Finger()

    # a core reset in the middle of packets to antenna 2, after which the searcher drops the rest of the packet
    # that the reset ended
    for k in range(24):
        case.write_finger(40, 2, 128 + k, idle)
    case.core_reset(41, hold_cycles=30)

    # one-cycle core resets at each cycle around the end of the partitions' sweep, while they return credits
    case.core_reset(case.queue_free + 4, hold_cycles=0)
    for delay in range(512, 524):
        for k in range(3):
            case.write_finger(case.release, 0, 160 + k, idle)
        case.core_reset(case.release, hold_cycles=0, after_release=delay)

    # after a radio reset the first packet goes to antenna 3, and antenna 1 takes each sample three edges after
    # the others
    case.radio_reset(case.queue_free + 4, hold_edges=6, phases=(2, 1, 2, 2))
    for k in range(4):
        case.write_finger(IMMEDIATE, 3, 128 + k, idle)
    for user in range(4):
        case.write_user(IMMEDIATE, user, True, 1023, 16)

    # the radio clock stops after three partitions have written the marker word of group 0
    case.pause_clock(model.marker_sample(0), 1500)
    case.end(model.marker_sample(0) + case.timing.close + case.timing.drain + 40)
    return case


def build_links():
    case = links()
    case.evaluate()
    return case


def slow(settings=None):
    settings = settings or {}
    radio_ns = 500.0
    pause = math.ceil(72 * radio_ns / CORE_NS)
    case = Case("slow", radio_ns, seed=71, service_cycles=SERVICE_CYCLES + 4 * pause)
    case.noise_bits = 2
    case.initial_phases = (2, 2, 2, 2)
    pilots = settings.get("pilots", {})

    # sixteen users on antenna 0, four for each place of a batch's last word in a four-word group, and four
    # on antenna 1; each ACK sum reaches its threshold exactly at the end of repetition 0, or misses it by one
    paths = {}
    for user in range(20):
        transmitter = case.transmitter(user, pilot=16, ack=16, symbols=(1,))
        antenna, delay = (0, 97 + 2 * user) if user < 16 else (1, 69 + 2 * user)
        paths[user] = case.path(antenna, transmitter, delay, magnitude=20)
    case.prepare_codes(model.GROUP_CHIPS)
    case.paths_by_finger = paths
    for user in paths:
        threshold = settings.get(user, 1023)
        case.write_user(0, user, True, threshold, 16)
    for user, path in paths.items():
        case.write_finger(0, path.antenna, user, case.finger(path, 0, 1, pilot=pilots.get(user, (0, 0))))

    # the core clock stops for four and a half words, four times, ten words apart, while antenna 1 fills its
    # sample buffer with the first batch of its fingers
    first = (model.BATCH_SAMPLES + paths[16].delay) // 4
    for offset in (8, 18, 28, 38):
        case.pause_clock(4 * (first + offset), pause, antenna=1, core=True)
    case.end(4 * model.BATCH_SAMPLES + 300)
    return case


def tune_crossing(case, path, exact, tries=4000):
    """A pilot estimate and threshold at which the ACK sum of batches 1 and 2 reaches threshold x 64 exactly, or
    stays one short of it so that batch 3 crosses instead."""
    streams = case.streams if hasattr(case, "streams") else synthesize(case)
    case.streams = streams
    for _ in range(tries):
        pilot = (case.random.randrange(-1000, 1000), case.random.randrange(-1000, 1000))
        finger = case.finger(path, 0, 1, pilot=pilot)
        start = model.BATCH_SAMPLES + path.delay
        soft = []
        for _ in range(3):
            result, finger = model.run_batch(streams[path.antenna], start, finger, path.antenna)
            soft.append(result.soft)
            start += model.BATCH_SAMPLES
        total = soft[0] + soft[1]
        if total <= 64 or soft[2] <= 0:
            continue
        if exact and total % 64 == 0 and soft[0] < total and total // 64 <= 1023:
            return pilot, total // 64
        if not exact and total % 64 == 63 and soft[0] < total and total // 64 + 1 <= 1023:
            return pilot, total // 64 + 1
    raise model.ModelError("no pilot estimate gives an exact crossing")


def build_slow():
    draft = slow()
    settings = {"pilots": {}}
    for user, path in draft.paths_by_finger.items():
        pilot, threshold = tune_crossing(draft, path, exact=user % 2 == 0)
        settings["pilots"][user] = pilot
        settings[user] = threshold
    case = slow(settings)
    case.evaluate()
    return case


def groups():
    case = Case("groups", 20.0, seed=83, service_cycles=SERVICE_CYCLES + 80)
    case.noise_bits = 2
    case.initial_phases = (2, 2, 2, 2)
    paired = case.transmitter(1, pilot=8, ack=12, symbols=(1, -1, 0, 1, -1, 0, 1, -1, 0))
    ahead = case.transmitter(2, pilot=8, ack=12, symbols=(-1, 1, 0, -1, 1, 0, -1, 1, 0))
    paths = {"paired": case.path(0, paired, 150, magnitude=30), "ahead": case.path(0, ahead, 210, magnitude=30)}
    case.prepare_codes(model.GROUP_CHIPS)
    case.paths_by_finger = paths
    for user in range(3):
        case.write_user(0, user, True, 1023, 16)

    # six fingers due together, labelled eight groups ahead of their samples, so that the combiner drops
    # every result they send
    for k in range(6):
        finger = dataclasses.replace(case.finger(paths["ahead"], 0, 1), group=8)
        case.write_finger(0, 0, 200 + k, finger)

    # pairs of packets to antenna 0 with k unknown words between them, which the top drops, so that across the
    # pairs the second packet reaches the configuration receiver at each depth of its buffer while the first
    # one leaves it
    spacer = 0x3 << 28
    for k in range(8):
        case.write_finger(200, 0, 20 + 2 * k, model.Finger())
        if k:
            case.send(200, [spacer | k] * k)
        case.write_finger(200, 0, 21 + 2 * k, case.finger(paths["paired"], 0, 2))
        case.send(200, [spacer] * 20)

    # the core clock stops across the marker word of group 1, so that it and the word after it wait together
    case.pause_clock(4 * model.marker_word(1) + 2, 80, edges=0, core=True)

    # the run goes on through the close of group 8, the first whose number needs bit 3
    case.end(model.marker_sample(8) + case.timing.close + case.timing.drain + 40)
    return case


def build_groups():
    case = groups()
    case.evaluate()
    return case


def hold(settings=None):
    settings = settings or {}
    case = Case("hold", 20.0, seed=97)
    case.noise_bits = 2
    case.initial_phases = (2, 2, 2, 2)
    paths = {}
    transmitters = {user: case.transmitter(user, pilot=8, ack=12, symbols=(1, -1)) for user in (3, 4, 5, 6)}
    paths["lost"] = case.path(0, transmitters[3], 244, magnitude=30)
    paths["held"] = case.path(0, transmitters[4], 188, magnitude=30)
    for antenna in range(4):
        paths[(antenna, 5)] = case.path(antenna, transmitters[5], 120 + 40 * antenna, magnitude=26)
        paths[(antenna, 6)] = case.path(antenna, transmitters[6], 230 + 10 * antenna, magnitude=26)
    case.prepare_codes(model.GROUP_CHIPS)
    case.paths_by_finger = paths

    # epoch 0: the radio clock stops in the middle of a word, with a core reset and its sweep inside the stop,
    # so that the buffers miss that one word and keep the one 256 words before it, which was written
    lost = 470
    case.pause_clock(4 * lost + 2, 1500, edges=0)
    case.core_reset(4 * lost + 2, hold_cycles=30, later=200, lost_word=lost)
    for user in (3, 4):
        threshold, setpoint = settings.get(user, (1023, 16))
        case.write_user(4 * lost + 2, user, True, threshold, setpoint)

    # a batch over the lost word, labelled the last of its group so that its ACK decision rests on it alone
    pilot = settings.get("pilot", (0, 0))
    finger = dataclasses.replace(case.finger(paths["lost"], 0, 6, pilot=pilot), batch=11)
    case.write_finger(4 * lost + 2, 0, 10, finger)

    # Three fingers come due together, and the third one waits in the second slot of lane 0 from sample 2252 to
    # 2267 of this run. The write that disables it is sent at sample 2260 and must wait for its store.
    for k in range(3):
        case.write_finger(4 * lost + 2, 0, 60 + k, case.finger(paths["held"], 0, 7))
    case.write_finger(2260, 0, 62, case.finger(paths["held"], 0, 7, enable=0))
    case.radio_reset(model.marker_sample(0) + case.timing.close + case.timing.drain + 40, pause=1500)

    # epoch 1: the radio clock stands still from the release of the radio reset, and the links still carry
    # every result afterwards
    for user in (5, 6):
        case.write_user(IMMEDIATE, user, True, 1023, 16)
    for antenna in range(4):
        for user in (5, 6):
            case.write_finger(IMMEDIATE, antenna, user, case.finger(paths[(antenna, user)], 0, 0))
    case.end(model.marker_sample(0) + case.timing.close + case.timing.drain + 40)
    return case


def tune_lost_word(case, path, batch, tries=4000):
    """A pilot estimate and threshold at which the batch's ACK value crosses the threshold only if the lost word
    was written after all."""
    written = synthesize(case)[path.antenna]
    kept = case.buffer_view(written, case.epochs[0])
    start = 2 * model.BATCH_CHIPS * batch + path.delay
    for _ in range(tries):
        pilot = (case.random.randrange(-1000, 1000), case.random.randrange(-1000, 1000))
        finger = case.finger(path, 0, batch, pilot=pilot)
        missed = abs(model.run_batch(kept, start, finger)[0].soft)
        threshold = abs(model.run_batch(written, start, finger)[0].soft) // 64
        if 1 <= threshold <= 1023 and missed < 64 * threshold:
            return pilot, threshold
    raise model.ModelError("no pilot estimate separates the lost word")


def build_hold():
    draft = hold()
    pilot, threshold = tune_lost_word(draft, draft.paths_by_finger["lost"], 6)
    case = hold({"pilot": pilot, 3: (threshold, 16)})
    case.evaluate()
    return case


def rewrite(settings=None):
    settings = settings or {}
    fingers = 20
    case = Case("rewrite", 20.0, seed=103, service_cycles=SERVICE_CYCLES + fingers * 75 // 2)
    case.noise_bits = 2
    case.initial_phases = (3, 1, 0, 2)
    rng = case.random
    transmitters = [case.transmitter(user, pilot=8, ack=12, symbols=(rng.choice((1, -1, 0)), rng.choice((1, -1, 0))))
                    for user in range(10)]

    # twenty fingers on each antenna, two for each user, spread over 270 samples of delay
    paths, owner = {}, {}
    for antenna in range(model.ANTENNAS):
        for k in range(fingers):
            key = (antenna, 11 * k + 3)
            owner[key] = (k + 3 * antenna) % len(transmitters)
            paths[key] = case.path(antenna, transmitters[owner[key]], 40 + 13 * k + 5 * antenna + rng.randrange(3),
                                   magnitude=rng.choice((16, 22, 28)))
    case.prepare_codes(3 * model.GROUP_CHIPS)
    case.paths_by_finger = paths
    for user in range(len(transmitters)):
        threshold, setpoint = settings.get(user, (1023, 16))
        case.write_user(0, user, True, threshold, setpoint)
    for key, path in sorted(paths.items(), key=lambda item: item[1].delay):
        case.write_finger(0, *key, case.finger(path, 0, 1))

    def waited(key, time):
        return (time - paths[key].delay - model.DUE_AGE) % model.BATCH_SAMPLES

    def context(key, time, kind):
        """The path's oldest batch that the lane still serves, its next batch that is not yet due, or that
        batch with the finger off."""
        path = paths[key]
        window = case.plan(time, 5, HOLD_CYCLES)[2]
        if kind == "behind":
            number = (window.early - model.DUE_AGE - path.delay) // model.BATCH_SAMPLES
            while model.BATCH_SAMPLES * number + path.delay < (window.late + case.timing.service
                                                              + case.timing.margin - model.LAST_AGE):
                number += 1
        else:
            number = (time - 200 - path.delay) // model.BATCH_SAMPLES + 1
        group, batch = divmod(number, model.BATCHES_PER_GROUP)
        pilot = (rng.randrange(-300, 300), rng.randrange(-300, 300))
        return case.finger(path, group, batch, pilot=pilot, enable=int(kind != "off"))

    # A burst every 200 samples goes to one antenna. It first rewrites three fingers of users 5 to 9 whose
    # batch came due at least 20 samples before, so that a lane may hold them. A one-word packet of an unknown
    # opcode follows the second and the third. The decoder drops it at once, so its deadline is the first that
    # a held write ahead of it can miss. The burst then puts the finger of users 0 to 4 with the oldest batch
    # behind, so that its next batch comes due at once, and the next burst rewrites it again after the lane
    # has served that batch. Each user sees one kind of rewrite, and its result count shows that kind.
    time, burst, behind = 900, 0, []
    while time < 7000:
        mine = sorted((key for key in paths if key[0] == burst % model.ANTENNAS), key=lambda key: waited(key, time))
        held = [key for key in mine if owner[key] >= 5 and waited(key, time) >= 20][:3]
        for number, key in enumerate(held):
            case.write_finger(time, *key, context(key, time, rng.choices(("behind", "ahead", "off"), (7, 2, 1))[0]))
            if number:
                case.send(time, [0x3 << 28 | burst])
        oldest = [key for key in mine if owner[key] < 5][-1]
        for key in [oldest] + behind[-1:]:
            case.write_finger(time, *key, context(key, time, "behind"))
        behind.append(oldest)
        time += 200
        burst += 1
    case.end(model.marker_sample(1) + case.timing.close + case.timing.drain + 40)
    return case


def build_rewrite():
    draft = rewrite()
    draft.evaluate()
    results = draft.results[0]
    settings = {}
    for user in range(len(draft.transmitters)):
        mine = [item for item in results if item.result.user == user]
        prefer = draft.transmitters[user].symbols[0] != 0
        threshold = choose_threshold(draft, user, mine, prefer_crossing=prefer, fraction=0.3 + 0.05 * user)
        group0 = [item for item in mine if item.result.group == 0]
        settings[user] = (threshold, choose_setpoint(group0, user % 2 == 0))
    case = rewrite(settings)
    case.evaluate()
    return case


def interrupt(settings=None):
    settings = settings or {}
    case = Case("interrupt", 20.0, seed=131)
    case.noise_bits = 2
    case.initial_phases = (2, 2, 2, 2)
    paths = {}
    for user in range(4):
        transmitter = case.transmitter(user, pilot=8, ack=14, symbols=((1,), (-1,), (1,), (-1,))[user])
        for antenna in range(4):
            paths[(antenna, user)] = case.path(antenna, transmitter, 110 + 10 * user + 3 * antenna, magnitude=30)
    case.prepare_codes(model.GROUP_CHIPS)
    case.paths_by_finger = paths

    def write_all(time):
        for user in range(4):
            threshold, setpoint = settings.get(user, (1023, 16))
            case.write_user(time, user, True, threshold, setpoint)
        after = 0 if time == IMMEDIATE else time
        for (antenna, user), path in sorted(paths.items()):
            batch = max(0, -(-(after + 200 - path.delay) // model.BATCH_SAMPLES))
            case.write_finger(time, antenna, user, case.finger(path, 0, batch))

    # users and fingers, then a FINGER packet and later a USER packet that a core reset cuts after the header;
    # the searcher writes everything again behind each
    write_all(0)
    first = settings.get("first", 1100)
    finger = case.finger(paths[(1, 2)], 0, 6)
    case.cut_packet(first, model.finger_packet(1, 40, finger))
    write_all(first)
    second = settings.get("second", 2400)
    case.cut_packet(second, model.user_packet(3, True, 1, 4095))
    write_all(second)

    # A radio reset while both lanes of antenna 0 hold fingers, from sample 4775 to 4795 of this run, and every
    # finger written again during the sweeps.
    case.radio_reset(4787, hold_edges=6, phases=(0, 1, 2, 3))
    write_all(IMMEDIATE)
    case.end(model.marker_sample(0) + case.timing.close + case.timing.drain + 40)
    return case


def build_interrupt():
    # the fingers' batches share one phase, so each reset goes into the first gap between their results
    draft = interrupt()
    draft.evaluate()
    windows = [item.window for epoch in draft.results for item in epoch]
    settings = {}
    for key, target in (("first", 1100), ("second", 2400)):
        time = target
        while any(window.overlaps(Window(time - 4, time + draft.samples(30 + 80) + 4)) for window in windows):
            time += 1
        settings[key] = time

    draft = interrupt(settings)
    draft.evaluate()
    results = [item for epoch in draft.results for item in epoch]
    for user in range(4):
        mine = [item for item in results if item.result.user == user and item.window.early > settings["second"]]
        group0 = [item for item in mine if item.result.group == 0]
        threshold = choose_threshold(draft, user, mine, prefer_crossing=True, fraction=0.3 + 0.15 * user)
        settings[user] = (threshold, choose_setpoint(group0, user % 2 == 0))
    case = interrupt(settings)
    case.evaluate()
    return case


def order(settings=None):
    settings = settings or {}
    case = Case("order", 20.0, seed=139)
    case.noise_bits = 0
    case.initial_phases = (2, 2, 2, 2)
    rising = case.transmitter(0, pilot=8, ack=16, symbols=(1,))
    falling = case.transmitter(1, pilot=8, ack=10, symbols=(-1,))

    # Without noise the two fingers of each user give the same values as those of the other user, a result that
    # crosses the threshold alone and one that takes the sum back below it. User 0 hears the crossing one first
    # and user 1 last, 400 samples apart. The users' delays differ by 8 samples so that their results do not
    # reach the combiner together.
    layout = {(0, 0): (rising, 40), (1, 0): (falling, 440), (2, 1): (rising, 448), (3, 1): (falling, 48)}
    paths = {key: case.path(key[0], transmitter, delay, gain=(120, 0), off_weight=0)
             for key, (transmitter, delay) in layout.items()}
    case.prepare_codes(2 * model.GROUP_CHIPS)
    case.paths_by_finger = paths
    threshold = settings.get("threshold", 1023)
    for user in (0, 1):
        case.write_user(0, user, True, threshold, 16)
    for (antenna, user), path in sorted(paths.items()):
        case.write_finger(0, antenna, user, case.finger(path, 0, 11, user=user))
    case.end(model.marker_sample(0) + case.timing.close + case.timing.drain + 40)
    return case


def build_order():
    draft = order()
    draft.evaluate()
    first = {}
    for item in draft.results[0]:
        if item.result.group == 0:
            first.setdefault(item.result.user, []).append(item)
    arrivals = {user: sorted(items, key=lambda item: item.window.early) for user, items in first.items()}
    rising, falling = (item.result.soft for item in arrivals[0])
    if [item.result.soft for item in arrivals[1]] != [falling, rising]:
        raise model.ModelError("the two users do not see the same results in opposite order")
    for items in arrivals.values():
        if items[1].window.early - items[0].window.late < 100:
            raise model.ModelError("the arrival order of a user's two results is close to ambiguous")
    threshold = rising // 64
    if not (rising >= 64 * threshold > max(abs(falling), rising + falling) and falling < 0 < threshold):
        raise model.ModelError(f"results {rising} and {falling} give no order-dependent crossing")
    case = order({"threshold": threshold})
    case.evaluate()
    acks = {(item.user, item.group): item for _, item in case.expectations if item.kind == model.KIND_ACK}
    if set(acks) != {(0, 0)} or not acks[(0, 0)].required or acks[(0, 0)].outcomes != (model.OUTCOME_ACK,):
        raise model.ModelError(f"the model does not give one ACK for user 0 alone: {acks}")
    return case


def released(case, paths, group, batch):
    """The first sample after every span in which a lane may hold a finger of these paths for the given batch. A
    write sent then leaves the batch's result certain and meets no hold."""
    start = 2 * (model.GROUP_CHIPS * group + model.BATCH_CHIPS * batch) + max(path.delay for path in paths)
    return start + model.DUE_AGE + case.timing.service + 2


def single(settings=None):
    settings = settings or {}
    case = Case("single", 20.0, seed=151)
    case.noise_bits = 2
    case.initial_phases = (2, 2, 2, 2)
    paths = {}
    for index, user, delay, symbol in ((10, 1, 100, 1), (13, 2, 100, -1), (23, 3, 102, 1)):
        transmitter = case.transmitter(user, pilot=8, ack=14, symbols=(symbol,))
        paths[index] = case.path(0, transmitter, delay, magnitude=100)
    case.prepare_codes(model.GROUP_CHIPS)
    case.paths_by_finger = paths
    for user in (1, 2, 3):
        threshold, setpoint = settings.get(user, (1023, 16))
        case.write_user(0, user, True, threshold, setpoint)

    # Three fingers of antenna 0 come due in one pass of the scheduler. Lane 0 takes fingers 10 and 13 and lane 1
    # finger 23 alone. Lane 1's result reaches the result sender in the same cycle as lane 0's second one, so it
    # waits a cycle for the sender, and each finger is written disabled before its next batch, so neither lane
    # loads a finger again. Each user's power-control decision must count its one result exactly once. The
    # indices and delays place the two results in one cycle only for the lanes' and the scheduler's present cycle
    # timing, which the specification leaves free, so tests/gating/run.sh checks that the wait still happens.
    for index, path in paths.items():
        case.write_finger(0, 0, index, case.finger(path, 0, 10))
    off = released(case, paths.values(), 0, 10)
    for index, path in paths.items():
        case.write_finger(off, 0, index, case.finger(path, 0, 10, enable=0))
    case.end(model.marker_sample(0) + case.timing.close + case.timing.drain + 40)
    return case


def build_single():
    draft = single()
    draft.evaluate()
    settings = {}
    for user in (1, 2, 3):
        mine = [item for item in draft.results[0] if item.result.user == user]
        if len(mine) != 1 or mine[0].optional:
            raise model.ModelError(f"user {user} has {len(mine)} results, expected one that is certain")
        settings[user] = (choose_threshold(draft, user, mine, prefer_crossing=True), choose_setpoint(mine, user == 2))
    case = single(settings)
    case.evaluate()
    return case


def together(settings=None):
    settings = settings or {}
    case = Case("together", 20.0, seed=163)
    case.noise_bits = 2
    case.initial_phases = (1, 1, 1, 1)
    layout = ((160, 1, (1, 1)), (163, 2, (-1, 1)), (173, 3, (1, -1)))
    transmitters = {user: case.transmitter(user, pilot=8, ack=14, symbols=symbols) for _, user, symbols in layout}
    paths = {(antenna, index): case.path(antenna, transmitters[user], 106, magnitude=60)
             for antenna in range(model.ANTENNAS) for index, user, _ in layout}
    lone = case.path(0, case.transmitter(4, pilot=8, ack=14, symbols=(0, 0, 1)), 100, magnitude=100)
    case.prepare_codes(3 * model.GROUP_CHIPS)
    case.paths_by_finger = paths
    for user in transmitters:
        threshold, setpoint = settings.get(user, (1023, 16))
        case.write_user(0, user, True, threshold, setpoint)

    # Every partition serves the same three fingers in batch 4 of group 1, within a cycle of its marker for group
    # 0. Lane 1's only result reaches the result sender with the marker and is sent first, and lane 0's last one
    # comes a cycle later and waits behind the marker. Each link then carries three words at once, down to its
    # last credit, and they wait in the top's result buffers while the close of group 0 begins. The fingers are
    # written disabled before their next batch, so neither lane of any partition loads a finger again. As in
    # single, the placement holds only for the present cycle timing of the lanes and the scheduler.
    for (antenna, index), path in paths.items():
        case.write_finger(0, antenna, index, case.finger(path, 1, 4))
    off = released(case, paths.values(), 1, 4)
    for (antenna, index), path in paths.items():
        case.write_finger(off, antenna, index, case.finger(path, 1, 4, enable=0))

    # After the close of group 1, a lone finger of antenna 0 gives two results that meet no other request, for the
    # latency check, and the second one crosses the threshold, so the run lasts until the first has been judged.
    # They come too late to release a result that a stopped lane may still hold.
    after = model.marker_sample(1) + case.timing.close + 12
    threshold, setpoint = settings.get(4, (1023, 16))
    case.write_user(after, 4, True, threshold, setpoint)
    case.write_finger(after, 0, 200, case.finger(lone, 2, 6))
    case.end(released(case, [lone], 2, 7) + case.timing.drain + 40)
    return case


def build_together():
    draft = together()
    draft.evaluate()
    settings = {}
    for user in (1, 2, 3):
        mine = [item for item in draft.results[0] if item.result.user == user]
        if len(mine) != model.ANTENNAS or any(item.optional for item in mine):
            raise model.ModelError(f"user {user} has {len(mine)} results, expected one certain result per antenna")
        settings[user] = (choose_threshold(draft, user, mine, prefer_crossing=True, fraction=0.3 + 0.2 * user),
                          choose_setpoint(mine, user != 2))
    mine = sorted((item for item in draft.results[0] if item.result.user == 4 and not item.optional),
                  key=lambda item: item.window.early)
    threshold = abs(sum(item.result.soft for item in mine)) // 64
    if len(mine) != 2 or not abs(mine[0].result.soft) < 64 * threshold:
        raise model.ModelError("the lone finger's second result cannot be the one that crosses")
    settings[4] = (threshold, 16)
    case = together(settings)
    case.evaluate()
    return case


def behind(settings=None):
    settings = settings or {}
    case = Case("behind", 20.0, seed=167)
    case.noise_bits = 2
    case.initial_phases = (1, 1, 1, 1)
    shared = {user: case.transmitter(user, pilot=8, ack=14, symbols=symbols) for user, symbols in ((1, (1, 1)),
                                                                                                    (3, (1, -1)))}
    own = {antenna: case.transmitter(5 + antenna, pilot=8, ack=14, symbols=(0, (1, -1)[antenna % 2]))
           for antenna in range(model.ANTENNAS)}
    paths = {}
    for antenna in range(model.ANTENNAS):
        paths[(antenna, 160)] = case.path(antenna, shared[1], 106, magnitude=60)
        paths[(antenna, 163)] = case.path(antenna, own[antenna], 106, gain=(100, 0))
        paths[(antenna, 173)] = case.path(antenna, shared[3], 106, magnitude=60)
    lone = case.path(0, case.transmitter(4, pilot=8, ack=14, symbols=(0, 0, 1)), 100, magnitude=100)
    case.prepare_codes(3 * model.GROUP_CHIPS)
    case.paths_by_finger = paths
    for user in (1, 3, 5, 6, 7, 8):
        threshold, setpoint = settings.get(user, (1023, 16))
        case.write_user(0, user, True, threshold, setpoint)

    # The fingers, delays and strobe phases of together, so that on every partition lane 0's last result again
    # waits a cycle behind the marker of group 0. That result is finger 163's, which here belongs to a user of
    # its own on each antenna (users 5 to 8), received on that antenna alone with a real channel gain. Its ACK
    # decision, an ACK on antennas 0 and 2 and a NAK on 1 and 3, therefore rests on that one result, and the
    # result's Q product alone stays below the threshold. A result that changes while it waits changes the
    # decision. The fingers are written disabled before their next batch.
    for (antenna, index), path in paths.items():
        case.write_finger(0, antenna, index, case.finger(path, 1, 4))
    off = released(case, paths.values(), 1, 4)
    for (antenna, index), path in paths.items():
        case.write_finger(off, antenna, index, case.finger(path, 1, 4, enable=0))

    # the lone finger of together, for the latency check
    after = model.marker_sample(1) + case.timing.close + 12
    threshold, setpoint = settings.get(4, (1023, 16))
    case.write_user(after, 4, True, threshold, setpoint)
    case.write_finger(after, 0, 200, case.finger(lone, 2, 6))
    case.end(released(case, [lone], 2, 7) + case.timing.drain + 40)
    return case


def q_product(result):
    """The ACK value of a result from its Q product alone, as the lane's total holds it after the last step, for a
    finger written with a pilot estimate of zero."""
    scaled = [model.saturate(model.saturate(value, 17) >> 5, 11) for value in result.sums]
    return model.saturate((scaled[3] * (scaled[1] >> 1)) >> 6, 15)


def build_behind():
    draft = behind()
    draft.evaluate()
    settings = {}
    for user in (1, 3, 5, 6, 7, 8):
        mine = [item for item in draft.results[0] if item.result.user == user]
        expected = model.ANTENNAS if user < 5 else 1
        if len(mine) != expected or any(item.optional for item in mine):
            raise model.ModelError(f"user {user} has {len(mine)} results, expected {expected} that are certain")
        if user < 5:
            threshold = choose_threshold(draft, user, mine, prefer_crossing=True, fraction=0.3 + 0.2 * user)
        else:
            result = mine[0].result
            threshold = abs(result.soft) // 64
            if not 0 < threshold or abs(q_product(result)) >= 64 * threshold:
                raise model.ModelError(f"user {user}: result {result.soft} with Q product {q_product(result)} "
                                       "gives no threshold that only the whole result reaches")
        settings[user] = (threshold, choose_setpoint(mine, user % 2 == 1))
    mine = sorted((item for item in draft.results[0] if item.result.user == 4 and not item.optional),
                  key=lambda item: item.window.early)
    threshold = abs(sum(item.result.soft for item in mine)) // 64
    if len(mine) != 2 or not abs(mine[0].result.soft) < 64 * threshold:
        raise model.ModelError("the lone finger's second result cannot be the one that crosses")
    settings[4] = (threshold, 16)
    case = behind(settings)
    case.evaluate()
    acks = {item.user: item for _, item in case.expectations if item.kind == model.KIND_ACK}
    for antenna in range(model.ANTENNAS):
        outcome = (model.OUTCOME_ACK, model.OUTCOME_NAK)[antenna % 2]
        item = acks.get(5 + antenna)
        if item is None or not item.required or item.outcomes != (outcome,):
            raise model.ModelError(f"user {5 + antenna} has no certain decision {outcome}: {item}")
    return case


def header(settings=None):
    settings = settings or {}
    case = Case("header", 20.0, seed=173)
    case.noise_bits = 6
    case.initial_phases = (2, 2, 2, 2)
    path = case.path(0, case.transmitter(11, pilot=8, ack=14, symbols=(1, -1)), 140, magnitude=40)
    case.prepare_codes(2 * model.GROUP_CHIPS)
    case.paths_by_finger = {11: path}
    threshold, setpoint = settings.get(11, (1023, 16))
    case.write_user(0, 11, True, threshold, setpoint)

    # The decoder keeps the setpoint of the last USER payload it took until the next one, here user 12's, which
    # gives user 11's results the other power-control bit.
    case.write_user(0, 12, True, 1023, settings.get(12, 16))
    case.write_finger(0, 0, 11, case.finger(path, 0, 0))

    # The header of a USER packet for user 11 follows at once, and its payload only after the close of group 0,
    # so that every result of group 0 and the close itself come between them. The packet takes effect with its
    # payload, so user 11's power-control decision for group 0 counts all twelve results at its first setpoint.
    # The payload writes the same settings again, in a gap between the results of group 1.
    payload = settings.get("payload")
    if payload is None:
        case.send(0, model.user_packet(11, True, threshold, setpoint)[:1])
    else:
        case.write_user_split(0, payload, 11, True, threshold, setpoint)
    case.end(model.marker_sample(0) + case.timing.close + case.timing.drain + 40)
    return case


def build_header():
    draft = header()
    draft.evaluate()
    results = draft.results[0]
    group0 = [item for item in results if item.result.group == 0]
    if len(group0) != model.BATCHES_PER_GROUP or any(item.optional for item in group0):
        raise model.ModelError(f"user 11 has {len(group0)} results in group 0, expected twelve that are certain")
    own, other = choose_setpoint(group0, False), choose_setpoint(group0, True)
    for setpoint, bit in ((own, 0), (other, 1)):
        bits = model.power_bound(group0, setpoint)[1]
        if bits != (bit,):
            raise model.ModelError(f"setpoint {setpoint} gives user 11 the power-control bits {bits}, not {bit}")
    settings = {11: (1023, own), 12: other}
    header_taken = max(event[5] for event in draft.events if event[4] == EVENT_DEADLINE)
    if min(item.window.early for item in group0) <= header_taken:
        raise model.ModelError("a result of group 0 may come before the header is taken")
    close_end = model.marker_sample(0) + draft.timing.close
    settings["payload"] = quiet_time(draft, results, close_end + 1, users={11})
    case = header(settings)
    case.evaluate()
    power = [item for _, item in case.expectations if item.kind == model.KIND_POWER and item.user == 11]
    if len(power) != 1 or not power[0].required or power[0].raises != (0,) or power[0].count != (12, 12):
        raise model.ModelError(f"user 11 has no certain power-control decision of twelve results: {power}")
    return case


def inserted(settings=None):
    settings = settings or {}
    case = Case("inserted", 20.0, seed=179)
    case.noise_bits = 5
    case.initial_phases = (2, 2, 2, 2)

    # The run of 14 zeros ends at chip 300 of the in-phase code and at chip 301 of the quadrature code, so both
    # inserted chips fall in batch 2, one at each of the two code steps that the lane takes per cycle.
    case.pn_i = run_end_state(model.PN_I_TAPS, 300)
    case.pn_q = run_end_state(model.PN_Q_TAPS, 301)
    path = case.path(0, case.transmitter(5, pilot=8, ack=0, symbols=()), 140, magnitude=160)
    case.prepare_codes(2 * model.GROUP_CHIPS)
    case.paths_by_finger = {17: path}
    threshold, setpoint = settings.get(5, (1023, 16))
    case.write_user(0, 5, True, threshold, setpoint)
    case.write_finger(0, 0, 17, case.finger(path, 0, 0))
    case.end(model.marker_sample(0) + case.timing.close + case.timing.drain + 40)
    return case


def build_inserted():
    draft = inserted()
    draft.evaluate()
    group0 = sorted((item for item in draft.results[0] if item.result.group == 0), key=lambda item: item.result.start)
    if len(group0) != model.BATCHES_PER_GROUP or any(item.optional for item in group0):
        raise model.ModelError(f"user 5 has {len(group0)} results in group 0, expected twelve that are certain")
    setpoint = choose_setpoint(group0, False)

    # A lane that misses the inserted chips loses the pilot from batch 2 on while its noise energy grows. The
    # setpoint must turn the power-control bit even if those batches lose their pilot energy and no more.
    lost = [dataclasses.replace(item, result=dataclasses.replace(item.result, pilot_energy=0)) if batch >= 2 else item
            for batch, item in enumerate(group0)]
    bits = model.power_bound(group0, setpoint)[1], model.power_bound(lost, setpoint)[1]
    if bits != ((0,), (1,)):
        raise model.ModelError(f"setpoint {setpoint} gives the power-control bits {bits}, not 0 and then 1")
    case = inserted({5: (1023, setpoint)})
    case.evaluate()
    power = [item for _, item in case.expectations if item.kind == model.KIND_POWER and item.user == 5]
    if len(power) != 1 or not power[0].required or power[0].raises != (0,) or power[0].count != (12, 12):
        raise model.ModelError(f"user 5 has no certain power-control decision of twelve results: {power}")
    return case


def restart():
    case = Case("restart", RADIO_NS, seed=181)
    case.noise_bits = 3
    case.initial_phases = (2, 2, 2, 2)

    # The core reset comes 200 samples before the marker of group 2, at a sample time from 8,192 to 15,383. The
    # close of group 2 then realigns the user after the writes that follow the reset and before finger 17's first
    # batch is due, so every result the finger sends afterwards is counted.
    reset = model.marker_sample(2) - 200
    transmitter = case.transmitter(9, pilot=8, ack=0, symbols=())
    first = case.path(1, transmitter, (reset + 135) % model.BATCH_SAMPLES, magnitude=60)
    second = case.path(1, transmitter, 70, magnitude=60)
    case.prepare_codes(6 * model.GROUP_CHIPS)
    case.paths_by_finger = {17: first, 18: second}
    case.write_user(0, 9, True, 1023, 16)
    case.write_finger(0, 1, 17, case.finger(first, 0, 1))

    # After the reset the searcher writes the user and finger 17 again at once, with a start 135 samples ahead of
    # the reset, which a write position still at zero reads as stale. The scheduler begins its pass at finger 0
    # when the partition's sweep ends, and at the rated radio period it reaches finger 17 after the finger is
    # written and well before the first sample word after ready.
    case.core_reset(reset, hold_cycles=3)
    case.write_user(reset, 9, True, 1023, 16)
    group, batch = divmod((reset + 135) // model.BATCH_SAMPLES, model.BATCHES_PER_GROUP)
    case.write_finger(reset, 1, 17, case.finger(first, group, batch))

    # finger 18 of the same user, written once the buffers hold samples again
    later = reset + 400
    group, batch = divmod((later + 100) // model.BATCH_SAMPLES + 1, model.BATCHES_PER_GROUP)
    case.write_finger(later, 1, 18, case.finger(second, group, batch))
    case.end(model.marker_sample(4) + case.timing.close + case.timing.drain + 40)
    return case


def build_restart():
    case = restart()
    case.evaluate()
    results = [item for item in case.results[0] if item.result.start > model.marker_sample(2) - 200]
    first = [item for item in results if item.result.finger == 17]
    if not first or min(item.window.early for item in first) <= model.marker_sample(2) + case.timing.close:
        raise model.ModelError("finger 17 may send a result before the close that realigns its user")
    power = {item.group: item for _, item in case.expectations if item.kind == model.KIND_POWER and item.phase == 1}
    for group in (3, 4):
        counted = sum(1 for item in results if item.result.group == group)
        item = power.get(group)
        if item is None or not item.required or item.count != (counted, counted):
            raise model.ModelError(f"group {group} has no certain power-control decision of {counted} results: {item}")
    return case


# Each antenna has two sets of four users with one finger each. The four fingers of a set share a path delay, so
# they are due in the same scheduler pass and run in the two slots of both lanes. The second set is half a batch
# later and meets the scheduler at another point of its pass.
PERIOD_FINGERS = (40, 48)
PERIOD_DELAYS = (100, 140, 180, 220)

# The zero detect of a short PN step can fire on its own states (0 and 1) or, with bit k stuck at 0, on 1 << k and
# (1 << k) | 1, for k from 1 to 14.
ZERO_DETECT_STATES = {0, 1} | {1 << k for k in range(1, model.PN_WIDTH)} | {1 << k | 1 for k in range(1, model.PN_WIDTH)}
CODE_MUTANTS = [(code, parity, bit) for code in ("pn_i", "pn_q") for parity in (0, 1)
                for bit in (None,) + tuple(range(1, model.PN_WIDTH))]


def zero_detect_parts(taps):
    """The states of ZERO_DETECT_STATES in code order, from the end of the longest stretch without one, split in two
    parts of about equal span. Each part is given by its first state and its span in chips."""
    states = code_states(1, taps, model.PN_WIDTH, 1 << model.PN_WIDTH, model.short_step)
    places = sorted(position for position, state in enumerate(states) if state in ZERO_DETECT_STATES)
    count = len(places)
    gaps = [((places[(n + 1) % count] - places[n]) % len(states), n) for n in range(count)]
    first = (max(gaps)[1] + 1) % count
    order = [(places[(first + n) % count] - places[first]) % len(states) for n in range(count)]
    split = min(range(1, count), key=lambda n: max(order[n - 1], order[-1] - order[n]))
    return ((states[places[first]], order[split - 1]),
            (states[places[(first + split) % count]], order[-1] - order[split]))


def chip_state(taps, state, chips):
    """The short PN state the given number of chips before state."""
    states = code_states(state, taps, model.PN_WIDTH, 1 << model.PN_WIDTH, model.short_step)
    return states[-chips % len(states)]


def mutant_bits(state, taps, chips, parity, bit):
    """Code bits of a short PN generator whose zero detect is stuck at the code steps of the given chip parity: the
    insertion is never made (bit None) or the detect ignores the given state bit."""
    bits = np.empty(chips, dtype=np.int64)
    ignored = 0 if bit is None else 1 << bit
    for chip in range(chips):
        bits[chip] = state & 1
        if chip % 2 != parity:
            run = state >> 1 == 0
        else:
            run = bit is not None and (state & ~ignored) >> 1 == 0
        feedback = ((state & taps).bit_count() ^ run) & 1
        state = state >> 1 | feedback << (model.PN_WIDTH - 1)
    return bits


def finger_sums(case, path, results, pn_i, pn_q):
    """Sums of a finger's batches, taken from its results, with the given code bits of every chip."""
    long_bits = code_bits(case.transmitters[path.transmitter].long_code, model.LONG_CODE_TAPS,
                          model.LONG_CODE_WIDTH, len(pn_i))
    chips = np.array([(item.result.start - path.delay) // 2 for item in results])
    span = chips[:, None] + np.arange(model.BATCH_CHIPS)[None, :]
    on_time = case.streams[path.antenna][2 * span + path.delay]
    on_time_i, on_time_q = model.sample_parts(on_time)
    sign_i = 1 - 2 * (pn_i[span] ^ long_bits[span])
    sign_q = 1 - 2 * (pn_q[span] ^ long_bits[span])
    chip_i = sign_i * on_time_i + sign_q * on_time_q
    chip_q = sign_i * on_time_q - sign_q * on_time_i
    k = np.arange(model.BATCH_CHIPS)
    ack_walsh = 1 - 2 * (k >> 2 & 1)
    noise_walsh = 1 - 2 * (k >> 3 & 1)
    return np.stack([chip_i.sum(1), chip_q.sum(1), (ack_walsh * chip_i).sum(1), (ack_walsh * chip_q).sum(1),
                     (noise_walsh * chip_i).sum(1), (noise_walsh * chip_q).sum(1)], axis=1)


def finger_rerun(results, sums):
    pilot_i = pilot_q = 0
    changed = []
    for item, row in zip(results, sums):
        soft, pilot_energy, noise_energy, pilot_i, pilot_q = model.post_process([int(v) for v in row], pilot_i, pilot_q)
        changed.append(dataclasses.replace(item, result=dataclasses.replace(
            item.result, soft=soft, pilot_energy=pilot_energy, noise_energy=noise_energy)))
    return changed


def power_groups(items):
    by_group = {}
    for item in items:
        near = item.result.start // (2 * model.GROUP_CHIPS)
        by_group.setdefault(near - (near - item.result.group) % 16, []).append(item)
    return by_group


def period(part, odd, settings=None):
    settings = settings or {}
    name = ("period_first", "period_second")[part] + ("_odd" if odd else "")
    case = Case(name, 20.0, seed=191 + 2 * part + odd)
    case.noise_bits = 6
    case.initial_phases = (2, 2, 2, 2)

    # A run holds at most 16 groups of power-control decisions, so the states of ZERO_DETECT_STATES are split over
    # two runs. Each part of both codes lies from chip 2 on, or from chip 3 in the odd run, so every state meets the
    # other code step of the cycle in the odd run. The run ends after the close of the group that follows the
    # last state.
    last = 0
    case.zero_spans = {}
    for code, taps in (("pn_i", model.PN_I_TAPS), ("pn_q", model.PN_Q_TAPS)):
        state, span = zero_detect_parts(taps)[part]
        setattr(case, code, chip_state(taps, state, 2 + odd))
        case.zero_spans[code] = range(2 + odd, 3 + odd + span)
        last = max(last, 2 + odd + span)
    last_group = last // model.GROUP_CHIPS + 1

    paths = {}
    for antenna, delay in enumerate(PERIOD_DELAYS):
        for offset, first in enumerate(PERIOD_FINGERS):
            for slot in range(4):
                user = 32 + 8 * antenna + 4 * offset + slot
                transmitter = case.transmitter(user, pilot=8, ack=0, symbols=())
                paths[(antenna, first + slot)] = case.path(antenna, transmitter, delay + 128 * offset, magnitude=80)
    case.prepare_codes(model.BATCH_CHIPS)
    case.paths_by_finger = paths
    for path in paths.values():
        user = case.transmitters[path.transmitter].user
        threshold, setpoint = settings.get(user, (1023, 16))
        case.write_user(0, user, True, threshold, setpoint)
    for (antenna, index), path in paths.items():
        case.write_finger(0, antenna, index, case.finger(path, 0, 0))
    case.end(model.marker_sample(last_group) + case.timing.close + case.timing.drain + 40)
    return case


def period_mutants(case):
    """The mutants of CODE_MUTANTS whose states fall on their code step within the run's part."""
    mutants = []
    for code, parity, bit in CODE_MUTANTS:
        taps = model.PN_I_TAPS if code == "pn_i" else model.PN_Q_TAPS
        span = case.zero_spans[code]
        states = code_states(getattr(case, code), taps, model.PN_WIDTH, span.stop, model.short_step)
        fires = {0, 1} if bit is None else {1 << bit, 1 << bit | 1}
        if any(states[chip] in fires and chip % 2 == parity for chip in span):
            mutants.append((code, parity, bit))
    return mutants


def period_missed(case, setpoints, mutants):
    """For each mutant, the users whose power-control decisions it does not turn when it acts on their finger."""
    chips = case.length // 2 + 1
    codes = {"pn_i": (case.pn_i, model.PN_I_TAPS), "pn_q": (case.pn_q, model.PN_Q_TAPS)}
    normal = {code: code_bits(state, taps, model.PN_WIDTH, chips, model.short_step)
              for code, (state, taps) in codes.items()}
    expected = {(item.user, item.earliest): item for _, item in case.expectations if item.kind == model.KIND_POWER}
    missed = {}
    for code, parity, bit in mutants:
        state, taps = codes[code]
        bits = dict(normal, **{code: mutant_bits(state, taps, chips, parity, bit)})
        missed[(code, parity, bit)] = set(setpoints)
        for user, setpoint in setpoints.items():
            mine = sorted((item for item in case.results[0] if item.result.user == user),
                          key=lambda item: item.result.start)
            path = case.paths_by_finger[(mine[0].result.antenna, mine[0].result.finger)]
            changed = finger_rerun(mine, finger_sums(case, path, mine, bits["pn_i"], bits["pn_q"]))
            for group, items in power_groups(changed).items():
                item = expected.get((user, model.marker_sample(group)))
                if item is not None and item.required and not set(model.power_bound(items, setpoint)[1]) & set(item.raises):
                    missed[(code, parity, bit)].discard(user)
                    break
    return missed


def power_sums(items, setpoints):
    """Power-control sums of a group's results at every setpoint given."""
    pilot = sum(item.result.pilot_energy for item in items)
    noise = np.array([item.result.noise_energy for item in items])
    return pilot - ((setpoints[:, None] * noise[None, :]) >> 4).sum(axis=1)


def period_setpoint(case, user, mutants):
    """The setpoint at the middle of the widest range at which every mutant turns one of the user's required
    power-control decisions when it acts on the user's finger."""
    chips = case.length // 2 + 1
    codes = {"pn_i": (case.pn_i, model.PN_I_TAPS), "pn_q": (case.pn_q, model.PN_Q_TAPS)}
    normal = {code: code_bits(state, taps, model.PN_WIDTH, chips, model.short_step)
              for code, (state, taps) in codes.items()}
    required = {item.earliest for _, item in case.expectations if item.kind == model.KIND_POWER
                and item.user == user and item.required}
    mine = sorted((item for item in case.results[0] if item.result.user == user), key=lambda item: item.result.start)
    if any(item.optional and model.marker_sample(group) in required
           for group, items in power_groups(mine).items() for item in items):
        raise model.ModelError(f"user {user} has results that may not count")
    path = case.paths_by_finger[(mine[0].result.antenna, mine[0].result.finger)]
    setpoints = np.arange(1, 4096)
    groups = {group: power_sums(items, setpoints) < 0 for group, items in power_groups(mine).items()
              if model.marker_sample(group) in required}
    caught = np.ones(len(setpoints), dtype=bool)
    for code, parity, bit in mutants:
        state, taps = codes[code]
        bits = dict(normal, **{code: mutant_bits(state, taps, chips, parity, bit)})
        changed = finger_rerun(mine, finger_sums(case, path, mine, bits["pn_i"], bits["pn_q"]))
        turned = np.zeros(len(setpoints), dtype=bool)
        for group, items in power_groups(changed).items():
            if group in groups:
                turned |= groups[group] != (power_sums(items, setpoints) < 0)
        caught &= turned
    edges = np.flatnonzero(np.diff(np.concatenate(([0], caught.astype(int), [0]))))
    if not len(edges):
        raise model.ModelError(f"no setpoint lets every mutant turn a decision of user {user}")
    start, stop = max(zip(edges[::2], edges[1::2]), key=lambda run: run[1] - run[0])
    return int(setpoints[(start + stop - 1) // 2])


def build_period(part, odd):
    draft = period(part, odd)
    draft.evaluate()
    mutants = period_mutants(draft)
    settings = {}
    setpoints = {}
    for path in draft.paths:
        user = draft.transmitters[path.transmitter].user
        setpoints[user] = period_setpoint(draft, user, mutants)
        settings[user] = (1023, setpoints[user])
    case = period(part, odd, settings)
    case.evaluate()

    # A mutant whose states fall on its code step within the part must turn a decision of every user, whichever
    # lane and slot run the user's finger, and every mutant must be one of those in one of the four runs.
    for mutant, users in period_missed(case, setpoints, mutants).items():
        if users:
            raise model.ModelError(f"mutant {mutant} turns no decision of the users {sorted(users)}")
    covered = {mutant for other in range(4) for mutant in period_mutants(period(other // 2, other % 2 == 1))}
    if set(CODE_MUTANTS) - covered:
        raise model.ModelError(f"the mutants {sorted(set(CODE_MUTANTS) - covered, key=str)} act in no run")
    return case

RUNS = {
    "workload": build_workload,
    "channels": build_channels,
    "resets": build_resets,
    "reconfig": build_reconfig,
    "burst": build_burst,
    "links": build_links,
    "slow": build_slow,
    "groups": build_groups,
    "hold": build_hold,
    "rewrite": build_rewrite,
    "interrupt": build_interrupt,
    "order": build_order,
    "single": build_single,
    "together": build_together,
    "behind": build_behind,
    "header": build_header,
    "inserted": build_inserted,
    "restart": build_restart,
    "period_first": lambda: build_period(0, False),
    "period_first_odd": lambda: build_period(0, True),
    "period_second": lambda: build_period(1, False),
    "period_second_odd": lambda: build_period(1, True),
}


def main():
    parser = argparse.ArgumentParser(description="Writes the bench's case files.")
    parser.add_argument("runs", nargs="*", default=list(RUNS), help="runs to write (default: all)")
    parser.add_argument("--out", type=pathlib.Path, default=pathlib.Path(__file__).resolve().parent)
    arguments = parser.parse_args()
    for name in arguments.runs:
        case = RUNS[name]()
        case.write(arguments.out)
        required = sum(1 for _, item in case.expectations if item.required)
        print(f"{name}: {len(case.paths)} paths, {len(case.events)} events, {case.held_writes} of the finger writes "
              f"may meet a hold, {len(case.expectations)} decisions ({required} required), "
              f"{sum(epoch.length for epoch in case.epochs)} samples")


if __name__ == "__main__":
    main()

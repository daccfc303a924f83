import dataclasses
import functools
import itertools

import numpy as np

PN_WIDTH = 15
PN_I_TAPS = 0x23A1
PN_Q_TAPS = 0x1C79
LONG_CODE_WIDTH = 42
LONG_CODE_TAPS = 0x0A8E6F04EF

BATCH_CHIPS = 128
BATCHES_PER_GROUP = 12
GROUP_CHIPS = BATCH_CHIPS * BATCHES_PER_GROUP
BATCH_SAMPLES = 2 * BATCH_CHIPS
START_MODULUS = 16384
DUE_AGE = 260
LAST_AGE = 1000
FUTURE_AGE = 8192
USERS = 64
FINGERS = 256
ANTENNAS = 4

OPCODE_FINGER = 1
OPCODE_USER = 2
KIND_POWER = 1
KIND_ACK = 2
OUTCOME_NONE = 0
OUTCOME_ACK = 1
OUTCOME_NAK = 2


class ModelError(Exception):
    pass


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# code generators

def step(state, taps, width):
    feedback = (state & taps).bit_count() & 1
    return (state >> 1) | (feedback << (width - 1))


def short_step(state, taps, width=PN_WIDTH):
    # the zero state comes between state 1 and the top bit alone, so the run of 14 zeros becomes 15
    if state == 1:
        return 0
    if state == 0:
        return 1 << (width - 1)
    return step(state, taps, width)


@functools.lru_cache(maxsize=1 << 16)
def code_run(state, taps, width, advance=step):
    bits = np.empty(BATCH_CHIPS, dtype=np.int64)
    for k in range(BATCH_CHIPS):
        bits[k] = state & 1
        state = advance(state, taps, width)
    return bits, state


# words at the ports and in the context memory

@dataclasses.dataclass
class Finger:
    enable: int = 0
    pn_i: int = 0
    pn_q: int = 0
    user: int = 0
    group: int = 0
    batch: int = 0
    start: int = 0
    long_code: int = 0
    pilot_i: int = 0
    pilot_q: int = 0

    def word0(self):
        return ((self.enable & 1) << 63 | (self.pn_i & 0x7FFF) << 48 | (self.pn_q & 0x7FFF) << 33
                | (self.user & 63) << 27 | (self.group & 15) << 23 | (self.batch & 15) << 19
                | (self.start % START_MODULUS) << 5)

    def word1(self):
        return (self.long_code & ((1 << 42) - 1)) << 22 | (self.pilot_i & 0x7FF) << 11 | (self.pilot_q & 0x7FF)

    @classmethod
    def from_words(cls, word0, word1):
        return cls(enable=word0 >> 63 & 1, pn_i=word0 >> 48 & 0x7FFF, pn_q=word0 >> 33 & 0x7FFF,
                   user=word0 >> 27 & 63, group=word0 >> 23 & 15, batch=word0 >> 19 & 15,
                   start=word0 >> 5 & 0x3FFF, long_code=word1 >> 22, pilot_i=signed(word1 >> 11, 11),
                   pilot_q=signed(word1, 11))


def finger_packet(antenna, index, finger):
    header = OPCODE_FINGER << 28 | antenna << 26 | index << 18
    word0, word1 = finger.word0(), finger.word1()
    return [header, word0 >> 32, word0 & 0xFFFFFFFF, word1 >> 32, word1 & 0xFFFFFFFF]


def user_packet(user, active, threshold, setpoint):
    header = OPCODE_USER << 28 | user << 20 | int(active) << 19
    return [header, (threshold & 0x3FF) << 22 | (setpoint & 0xFFF) << 10]


def packet_length(header):
    opcode = header >> 28 & 15
    return 5 if opcode == OPCODE_FINGER else 2 if opcode == OPCODE_USER else 1


def words_after_reset(words, taken):
    """Words that the searcher still sends when a core reset comes after the first taken words of the stream have
    been taken. The reset ends the packet in progress, so the rest of that packet is dropped and the next word
    sent is a header."""
    position = 0
    while position < taken:
        position += packet_length(words[position])
    return words[position:]


def marker_word(group):
    return 768 * group + 1152


def marker_sample(group):
    return 4 * (marker_word(group) + 1)


def sample_parts(samples):
    samples = np.asarray(samples, dtype=np.int64)
    return ((samples >> 8 & 0xFF) ^ 0x80) - 0x80, ((samples & 0xFF) ^ 0x80) - 0x80


# finger lane

@dataclasses.dataclass
class Result:
    antenna: int
    finger: int
    user: int
    group: int
    repetition: int
    soft: int
    pilot_energy: int
    noise_energy: int
    start: int
    sums: tuple = ()


def despread(on_time_i, on_time_q, finger):
    pn_i_bits, pn_i_next = code_run(finger.pn_i, PN_I_TAPS, PN_WIDTH, short_step)
    pn_q_bits, pn_q_next = code_run(finger.pn_q, PN_Q_TAPS, PN_WIDTH, short_step)
    long_bits, long_next = code_run(finger.long_code, LONG_CODE_TAPS, LONG_CODE_WIDTH)
    sign_i = 1 - 2 * (pn_i_bits ^ long_bits)
    sign_q = 1 - 2 * (pn_q_bits ^ long_bits)
    chip_i = sign_i * on_time_i + sign_q * on_time_q
    chip_q = sign_i * on_time_q - sign_q * on_time_i
    k = np.arange(BATCH_CHIPS)
    ack_walsh = 1 - 2 * (k >> 2 & 1)
    noise_walsh = 1 - 2 * (k >> 3 & 1)
    sums = (chip_i.sum(), chip_q.sum(), (ack_walsh * chip_i).sum(), (ack_walsh * chip_q).sum(),
            (noise_walsh * chip_i).sum(), (noise_walsh * chip_q).sum())
    return tuple(int(value) for value in sums), (pn_i_next, pn_q_next, long_next)


def energy(value_i, value_q):
    return min(32767, (value_i * value_i + value_q * value_q) >> 5)


def post_process(sums, pilot_i, pilot_q):
    scaled = [saturate(saturate(value, 17) >> 5, 11) for value in sums]
    estimate_i = (pilot_i + scaled[0]) >> 1
    estimate_q = (pilot_q + scaled[1]) >> 1
    soft = saturate((scaled[2] * estimate_i + scaled[3] * estimate_q) >> 6, 15)
    return soft, energy(scaled[0], scaled[1]), energy(scaled[4], scaled[5]), estimate_i, estimate_q


def run_batch(samples, start, finger, antenna=0, index=0):
    """One lane visit on samples indexed by unwrapped sample time; returns the result and the stored finger."""
    on_time = samples[start:start + BATCH_SAMPLES:2]
    if start < 0 or len(on_time) < BATCH_CHIPS:
        raise ModelError(f"batch at sample {start} lies outside the generated samples")
    sums, codes = despread(*sample_parts(on_time), finger)
    soft, pilot_energy, noise_energy, estimate_i, estimate_q = post_process(sums, finger.pilot_i, finger.pilot_q)
    result = Result(antenna, index, finger.user, finger.group, finger.batch // 3, soft, pilot_energy,
                    noise_energy, start, sums)
    batch, group = finger.batch + 1, finger.group
    if batch == BATCHES_PER_GROUP:
        batch, group = 0, (group + 1) % 16
    stored = dataclasses.replace(finger, pn_i=codes[0], pn_q=codes[1], long_code=codes[2],
                                 start=(finger.start + BATCH_SAMPLES) % START_MODULUS, batch=batch, group=group,
                                 pilot_i=estimate_i, pilot_q=estimate_q)
    return result, stored


# arrival windows

@dataclasses.dataclass
class Timing:
    """Latencies that the cases allow, in samples of the run."""
    service: int   # from a finger becoming due to its result reaching the combiner
    close: int     # from the last marker word being written to the end of the close
    write: int     # from the last word of a packet being taken to its effect
    ready: int     # from the end of a reset to the first word that capture writes
    drain: int     # for queued decisions to leave while dec_ready is high
    margin: int = 8


@dataclasses.dataclass(frozen=True)
class Window:
    early: int
    late: int

    def overlaps(self, other):
        return not (self.late < other.early or other.late < self.early)


@dataclasses.dataclass
class TimedResult:
    result: Result
    window: Window
    optional: bool


def age(position, start):
    return (position - start) % START_MODULUS


def first_batch(window, finger, timing):
    """Unwrapped start of the first batch that a write leads to, or None when the lane retires the finger."""
    start = window.early - age(window.early, finger.start)
    if window.early - start >= FUTURE_AGE:
        start += START_MODULUS
    if window.late - start + timing.service <= LAST_AGE - timing.margin and window.early - start > timing.margin - FUTURE_AGE:
        return start
    if LAST_AGE + timing.margin < window.early - start and window.late - start < FUTURE_AGE - timing.margin:
        return None
    raise ModelError(f"finger write at {window.early}..{window.late} leaves start {finger.start} near a limit")


@dataclasses.dataclass
class Visit:
    position: int      # the write in the history whose context the lane serves
    start: int | None  # unwrapped start of the batch, or None when the lane retires the finger
    window: Window     # earliest load and latest arrival of the result at the combiner
    optional: bool


def finger_visits(history, timing, end):
    """Lane visits of one finger in one epoch, in order of time within each write.

    history is a time-ordered list of ("write", window, finger) and ("clear", window, ready) entries, where a
    clear is a reset that empties the context memory and ready is the first sample time that capture writes
    after it. A batch becomes due when its samples are in the buffer and the batch before it is stored, so
    its result may come as late as the later of the two plus the service time. A batch that the next entry
    may overtake gives an optional result, and so does every batch after it that may still become due before
    that entry takes effect.
    """
    visits = []
    for position, entry in enumerate(history):
        if entry[0] != "write" or not entry[2].enable:
            continue
        _, window, finger = entry
        following = history[position + 1][1] if position + 1 < len(history) else None
        start = first_batch(window, finger, timing)
        if start is None:
            visits.append(Visit(position, None, Window(window.early, window.late + timing.service), False))
            continue
        ready = max((item[2] for item in history[:position] if item[0] == "clear"), default=0)
        stored = window.late
        optional = False
        while True:
            if start < ready + timing.margin:
                raise ModelError(f"batch at {start} precedes sample {ready}")
            if start + BATCH_SAMPLES + 4 > end:
                break
            if following is not None and following.late < start + BATCH_SAMPLES:
                break
            arrival = Window(max(start + BATCH_SAMPLES, window.early), max(start + DUE_AGE, stored) + timing.service)
            if arrival.late - start > LAST_AGE - timing.margin:
                raise ModelError(f"batch at {start} may be loaded after age {LAST_AGE}")
            optional = optional or arrival.late > end or following is not None and not arrival.late < following.early
            visits.append(Visit(position, start, arrival, optional))
            stored = arrival.late
            start += BATCH_SAMPLES
    return visits


def finger_results(samples, antenna, index, history, timing, end):
    """Results of one finger in one epoch, from the visits that serve a batch."""
    try:
        visits = finger_visits(history, timing, end)
    except ModelError as error:
        raise ModelError(f"antenna {antenna} finger {index}: {error}") from None
    results = []
    position = None
    for visit in visits:
        if visit.start is None:
            continue
        if visit.position != position:
            position, finger = visit.position, history[visit.position][2]
        result, finger = run_batch(samples, visit.start, finger, antenna, index)
        results.append(TimedResult(result, visit.window, visit.optional))
    return results


def hold_spans(history, timing, end):
    """Times at which a lane may hold the finger, from its load to its store or release. The store follows the
    result into the sender within a few cycles, so a span ends one sample after the result's window."""
    return [Window(visit.window.early, visit.window.late + 1) for visit in finger_visits(history, timing, end)]


# combiner

@dataclasses.dataclass
class Expectation:
    kind: int
    user: int
    group: int
    phase: int
    earliest: int
    required: bool
    count: tuple = (0, 0)
    raises: tuple = ()
    outcomes: tuple = ()
    repetitions: dict = dataclasses.field(default_factory=dict)
    latest: int = 0
    drop_set: int = 0


@dataclasses.dataclass
class Accumulator:
    threshold: int
    setpoint: int
    results: list = dataclasses.field(default_factory=list)


def power_term(result, setpoint):
    return result.pilot_energy - ((setpoint * result.noise_energy) >> 4)


def crossing_bound(results, threshold):
    """ACK decisions that some arrival order within the windows can give.

    Returns the set of (outcome, repetition), whether no decision is possible, and the window of the results
    that can cross. The set may hold outcomes that no order gives, never fewer than the orders give.
    """
    limit = threshold * 64
    if not results:
        return set(), True, Window(0, 0)
    values = np.array([item.result.soft for item in results], dtype=np.int64)
    early = np.array([item.window.early for item in results])
    late = np.array([item.window.late for item in results])
    optional = np.array([item.optional for item in results])
    others = ~np.eye(len(results), dtype=bool)
    before = others & ~optional[None, :] & (late[None, :] < early[:, None])
    maybe = others & ~before & (early[None, :] <= late[:, None])
    if limit == 0:
        first = ~before.any(axis=1)
        ack, nak = first & (values > 0), first & (values <= 0)
    else:
        base = before.astype(np.int64) @ values
        low = np.maximum(base + maybe.astype(np.int64) @ np.minimum(values, 0), 1 - limit)
        high = np.minimum(base + maybe.astype(np.int64) @ np.maximum(values, 0), limit - 1)
        reachable = low <= high
        ack, nak = reachable & (high + values >= limit), reachable & (low + values <= -limit)
    possible = {(OUTCOME_ACK, results[j].result.repetition) for j in np.flatnonzero(ack)}
    possible |= {(OUTCOME_NAK, results[j].result.repetition) for j in np.flatnonzero(nak)}
    crossing = np.flatnonzero(ack | nak)
    certain = int(values[~optional].sum())
    low = certain + int(np.minimum(values[optional], 0).sum())
    high = certain + int(np.maximum(values[optional], 0).sum())
    if limit == 0:
        none_possible = bool(optional.all())
    else:
        none_possible = not (low >= limit or high <= -limit)

        # results apply in arrival order, so a result that crosses in every order makes the decision certain
        # even when later results take the sum back
        floor = base + maybe.astype(np.int64) @ np.minimum(values, 0) + values
        ceiling = base + maybe.astype(np.int64) @ np.maximum(values, 0) + values
        if (~optional & ((floor >= limit) | (ceiling <= -limit))).any():
            none_possible = False
    span = Window(int(early[crossing].min()), int(late[crossing].max())) if len(crossing) else Window(0, 0)
    return possible, none_possible, span


def power_bound(results, setpoint):
    terms = [(power_term(item.result, setpoint), item.optional) for item in results]
    if sum(max(0, t) for t, _ in terms) >= 1 << 21 or sum(min(0, t) for t, _ in terms) < -(1 << 21):
        raise ModelError("the power-control sum may saturate")
    certain = sum(t for t, optional in terms if not optional)
    low = certain + sum(min(0, t) for t, optional in terms if optional)
    high = certain + sum(max(0, t) for t, optional in terms if optional)
    count = sum(1 for _, optional in terms if not optional)
    counts = (min(255, count), min(255, count + sum(1 for _, optional in terms if optional)))
    return counts, tuple(sorted({int(low < 0), int(high < 0)}))


@dataclasses.dataclass
class Barrier:
    kind: str          # user, close or reset
    window: Window
    phase: int
    group: int = 0     # unwrapped group of a close
    active: bool = False
    threshold: int = 0
    setpoint: int = 0


def user_decisions(user, results, barriers, delivered_by, last_phase):
    """Expected decisions of one user in one epoch.

    results are TimedResult of this user, barriers the user's packets, the closes and the core resets in order
    of time, and delivered_by(phase, time) tells whether a decision made at that time leaves the queue before
    the phase ends. A result must not straddle a barrier unless the barrier is the close of the group before
    its own, where both sides add it to the same sums.
    """
    expected = []
    state = dict(active=False, threshold=0, setpoint=0, current=0)
    sums = {}

    def clear_all():
        sums.clear()
        for offset in (0, 1):
            sums[(state["current"] + offset) % 16] = Accumulator(state["threshold"], state["setpoint"])

    def finish(group, accumulator, phase):
        possible, none_possible, span = crossing_bound(accumulator.results, accumulator.threshold)
        if not possible:
            return
        repetitions = {}
        for outcome, repetition in possible:
            low, high = repetitions.get(outcome, (3, 0))
            repetitions[outcome] = (min(low, repetition), max(high, repetition))
        required = not none_possible and delivered_by(phase, span.late)
        expected.append(Expectation(KIND_ACK, user, group, phase, span.early, required,
                                    outcomes=tuple(sorted(repetitions)), repetitions=repetitions,
                                    latest=span.late))

    def outcome_set(accumulator):
        possible, none_possible, _ = crossing_bound(accumulator.results, accumulator.threshold)
        return tuple(sorted({outcome for outcome, _ in possible} | ({OUTCOME_NONE} if none_possible else set())))

    def dropped_across(barrier, group):
        if barrier.kind == "close":
            following = (barrier.group + 1) % 16
            after = state["active"] and group in (following, (following + 1) % 16)
        elif barrier.kind == "user":
            after = barrier.active and group in sums
        else:
            after = False
        return not (state["active"] and group in sums) and not after

    clear_all()
    pending = sorted(results, key=lambda item: item.window.early)
    for barrier in barriers:
        here = [item for item in pending if item.window.early <= barrier.window.late]
        for item in here:
            straddles = item.window.late >= barrier.window.early

            # a result that neither side of the barrier counts may fall on either side
            if straddles and dropped_across(barrier, item.result.group):
                pending.remove(item)
                continue
            if straddles and not (barrier.kind == "close" and state["current"] == barrier.group % 16
                                  and item.result.group == (barrier.group + 1) % 16):
                if barrier.kind == "reset" and item.optional:
                    continue
                raise ModelError(f"user {user}: result of group {item.result.group} at {item.window} "
                                 f"straddles the {barrier.kind} at {barrier.window}")
        for item in here:
            if item.window.late >= barrier.window.early:
                continue
            pending.remove(item)
            group = item.result.group
            if state["active"] and group in sums:
                sums[group].results.append(item)
        if barrier.kind == "user":
            for group, accumulator in sums.items():
                finish(group, accumulator, barrier.phase)
            state.update(active=barrier.active, threshold=barrier.threshold, setpoint=barrier.setpoint)
            clear_all()
        elif barrier.kind == "close":
            group = barrier.group % 16
            following = (group + 1) % 16
            if state["current"] == group:
                closing = sums.pop(group)
                finish(group, closing, barrier.phase)
                if state["active"]:
                    # the close waits for the last sample of every partition's marker word
                    counts, raises = power_bound(closing.results, closing.setpoint)
                    expected.append(Expectation(KIND_POWER, user, group, barrier.phase, marker_sample(barrier.group),
                                                delivered_by(barrier.phase, barrier.window.late),
                                                count=counts, raises=raises, outcomes=outcome_set(closing),
                                                latest=barrier.window.late))
                state["current"] = following
                sums[(following + 1) % 16] = Accumulator(state["threshold"], state["setpoint"])
            else:
                for stale, accumulator in sums.items():
                    finish(stale, accumulator, barrier.phase)
                state["current"] = following
                clear_all()
            straddling = [item for item in pending if item.window.early <= barrier.window.late]
            for item in straddling:
                pending.remove(item)
                if state["active"] and item.result.group in sums:
                    sums[item.result.group].results.append(item)
        elif barrier.kind == "reset":
            for group, accumulator in sums.items():
                finish(group, accumulator, barrier.phase)
            pending = [item for item in pending if item.window.early > barrier.window.late]
            state.update(active=False, threshold=0, setpoint=0, current=0)
            clear_all()
    for item in pending:
        if state["active"] and item.result.group in sums:
            sums[item.result.group].results.append(item)
    for group, accumulator in sums.items():
        finish(group, accumulator, last_phase)
    return expected


def epoch_decisions(results, user_writes, closes, resets, delivered_by, last_phase):
    """Decisions of every user in one epoch.

    user_writes holds (window, user, active, threshold, setpoint, phase), closes (window, group, phase) and
    resets (window, phase), where a reset's window runs from its assertion to the end of the top's sweep.
    """
    decisions = []
    for user in range(USERS):
        barriers = [Barrier("user", window, phase, active=active, threshold=threshold, setpoint=setpoint)
                    for window, who, active, threshold, setpoint, phase in user_writes if who == user]
        barriers += [Barrier("close", window, phase, group=group) for window, group, phase in closes]
        barriers += [Barrier("reset", window, phase) for window, phase in resets]
        barriers.sort(key=lambda barrier: barrier.window.early)
        mine = [item for item in results if item.result.user == user]
        # rewriting a user that has no results with its own settings changes nothing, wherever it falls
        harmless, settings = set(), None
        for barrier in barriers:
            if barrier.kind == "user":
                if not mine and settings == (barrier.active, barrier.threshold, barrier.setpoint):
                    harmless.add(id(barrier))
                settings = (barrier.active, barrier.threshold, barrier.setpoint)
        for first, second in itertools.combinations(barriers, 2):
            if first.window.overlaps(second.window) and not {id(first), id(second)} & harmless:
                raise ModelError(f"user {user}: {first.kind} at {first.window} meets {second.kind} at {second.window}")
        decisions += user_decisions(user, mine, barriers, delivered_by, last_phase)
    return decisions

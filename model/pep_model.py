from collections import deque
from dataclasses import dataclass, field

LANES = 4
TONES = 128
SLOTS = 16
WINDOW_SAMPLES = 24
TEMPLATE_TAPS = 64
FRAME_BITS = 20
FRAME_MASK = (1 << FRAME_BITS) - 1
SINCE_MAX = 63
LAST_CAPTURE_SINCE = WINDOW_SAMPLES - 3


# fixed-point helpers

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


def in_range(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def clip(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    result = min(max(value, low), high)
    return result, result != value


def sat16(value):
    return clip(value, 16)[0]


def require(condition, message):
    if not condition:
        raise ValueError(message)


# trigger rules

@dataclass(frozen=True)
class LaneConfig:
    shift: int = 4
    slope_threshold: int = 0
    holdoff_length: int = 0

    def __post_init__(self):
        require(0 <= self.shift <= 15, f"shift {self.shift} is not u4")
        require(in_range(self.slope_threshold, 16),
                f"slope_threshold {self.slope_threshold} is not s16")
        require(0 <= self.holdoff_length <= 63,
                f"holdoff_length {self.holdoff_length} is not u6")

    @property
    def effective_shift(self):
        return self.shift or 1


@dataclass
class PixelState:
    baseline: int
    threshold: int
    last: int = 0
    last_valid: bool = False
    since: int = SINCE_MAX
    dropped: bool = False

    def __post_init__(self):
        require(in_range(self.baseline, 24), f"baseline {self.baseline} is not s24")
        require(in_range(self.threshold, 16), f"threshold {self.threshold} is not s16")
        require(0 <= self.since <= SINCE_MAX, f"since {self.since} outside 0 to 63")

    @classmethod
    def from_pixel_data(cls, data):
        return cls(baseline=signed(data >> 16, 16) << 8, threshold=signed(data, 16))

    def sweep(self):
        self.last_valid = False
        self.since = SINCE_MAX
        self.dropped = False


@dataclass(frozen=True)
class TriggerOutcome:
    x: int
    x0: int
    slope: int
    quiet: bool
    fire: bool
    since: int
    baseline: int


def trigger(state, phase, config, capturing):
    require(in_range(phase, 16), f"phase {phase} is not s16")
    reference = state.baseline >> 8
    x = sat16(phase - reference)
    x0 = sat16(state.last - reference)
    slope = phase - state.last

    quiet = state.since >= config.holdoff_length
    armed = state.last_valid and quiet
    fire = armed and x > state.threshold and slope > config.slope_threshold
    since = 0 if fire else min(state.since + 1, SINCE_MAX)

    baseline = state.baseline
    if not fire and quiet and not capturing:
        baseline += ((phase << 8) - baseline) >> config.effective_shift

    return TriggerOutcome(x, x0, slope, quiet, fire, since, baseline)


def write_back(state, phase, outcome, dropped=False):
    state.baseline = outcome.baseline
    state.since = outcome.since
    if outcome.fire:
        state.dropped = dropped
    state.last = phase
    state.last_valid = True


def step_pixel(state, phase, config, capturing=False, dropped=False):
    outcome = trigger(state, phase, config, capturing)
    write_back(state, phase, outcome, dropped)
    return outcome


# fit

@dataclass(frozen=True)
class Fit:
    energy: int
    scale: int
    saturated: bool
    partner_dropped: bool
    terms: tuple


def fit(samples, coefficients, retrigger=False, offset=0, scale=None, templates=None):
    require(len(samples) == WINDOW_SAMPLES, "a window holds 24 samples")
    require(len(coefficients) == WINDOW_SAMPLES, "a pixel has 24 coefficients")
    saturated = False
    partner_dropped = False
    terms = list(samples)

    if retrigger:
        require(1 <= offset <= 22, f"retrigger offset {offset} outside 1 to 22")
        if scale is None:
            partner_dropped = True
        else:
            require(templates is not None and len(templates) == TEMPLATE_TAPS,
                    "a lane has 64 template taps")
            for i, sample in enumerate(samples):
                correction = (scale * templates[i + offset]) >> 7
                terms[i], clipped = clip(sample - correction, 16)
                saturated |= clipped

    accumulator = sum(c * y for c, y in zip(coefficients, terms))
    energy = accumulator >> 15
    return Fit(energy, energy >> 8, saturated, partner_dropped, tuple(terms))


# event word

@dataclass(frozen=True)
class Event:
    lane: int
    tone: int
    frame: int
    energy: int
    retrigger: bool = False
    partner_dropped: bool = False
    saturated: bool = False
    drop_before: bool = False

    def word(self):
        return pack_event(self.lane, self.tone, self.frame, self.energy,
                          self.retrigger, self.partner_dropped, self.saturated,
                          self.drop_before)


def pack_event(lane, tone, frame, energy, retrigger=False, partner_dropped=False,
               saturated=False, drop_before=False):
    require(0 <= lane < LANES, f"lane {lane} outside 0 to 3")
    require(0 <= tone < TONES, f"tone {tone} outside 0 to 127")
    require(0 <= frame <= FRAME_MASK, f"frame index {frame} is not u20")
    require(in_range(energy, 24), f"energy {energy} is not s24")
    return (lane << 62 | tone << 55 | frame << 35 | unsigned(energy, 24) << 11
            | int(retrigger) << 10 | int(partner_dropped) << 9 | int(saturated) << 8
            | int(drop_before) << 7)


def unpack_event(word):
    require(0 <= word < 1 << 64, "an event word has 64 bits")
    require(word & 0x7F == 0, f"event word {word:016x} has bits 6:0 set")
    return Event(lane=word >> 62,
                 tone=(word >> 55) & 0x7F,
                 frame=(word >> 35) & FRAME_MASK,
                 energy=signed(word >> 11, 24),
                 retrigger=bool(word >> 10 & 1),
                 partner_dropped=bool(word >> 9 & 1),
                 saturated=bool(word >> 8 & 1),
                 drop_before=bool(word >> 7 & 1))


# event queue and formatter

QUEUE_DEPTH = 256
SKID_DEPTH = 2
DROP_BEFORE = 1 << 7


class EventQueue:
    # One call of step is one core cycle, and ready is evt_ready at the edge
    # that ends it. Fitter results are words that the model passes through,
    # apart from bit 7, which the queue writes.
    def __init__(self, fitters=1):
        require(1 <= fitters <= 3, f"{fitters} fitters, where 1 to 3 are allowed")
        self.fitters = fitters
        self.merge_depth = 4 if fitters > 2 else 2
        self.cycle = 0
        self.log = []
        self.reset()

    def reset(self):
        self.merge = deque()
        self.queue = deque()
        self.drop_mark = False
        self.read_pending = False
        self.read_word = 0
        self.data_valid = False
        self.data = 0
        self.skid = []
        self.outstanding = 0
        self.ready = False
        self.valid = False
        self.word = 0
        self.drop_counted_late = False
        self.sent = 0
        self.dropped = 0
        self.log.append((self.cycle, "reset", None))

    def step(self, results=(), ready=False):
        results = list(results)
        require(len(results) <= self.fitters,
                f"{len(results)} results in one cycle from {self.fitters} fitters")

        # merge head, written or dropped
        head = self.merge[0] if self.merge else None
        full = len(self.queue) == QUEUE_DEPTH
        write = head is not None and not full
        drop = head is not None and full

        # formatter
        load = self.ready and (bool(self.skid) or self.data_valid)
        read = not write and bool(self.queue) and self.outstanding - load < SKID_DEPTH
        transferred = self.word if self.valid and self.ready else None

        # queue and drop mark
        if write:
            written = head & ~DROP_BEFORE | int(self.drop_mark) << 7
            self.queue.append(written)
            self.log.append((self.cycle, "write", written))
        if drop:
            self.log.append((self.cycle, "drop", head))
        self.drop_mark = drop or (self.drop_mark and not write)
        if head is not None:
            self.merge.popleft()
        self.merge.extend(results)
        require(len(self.merge) <= self.merge_depth, "merge buffer overflow")

        # read pipeline
        returned = self.read_pending
        returned_word = self.read_word
        if read:
            self.read_word = self.queue.popleft()
        self.read_pending = read

        # skid buffer and port
        if self.ready:
            self.valid = load
            if load:
                self.word = self.skid[0] if self.skid else self.data
        push = self.data_valid and not (load and not self.skid)
        if load and self.skid:
            self.skid.pop(0)
        if push:
            self.skid.append(self.data)
        require(len(self.skid) <= SKID_DEPTH, "skid buffer overflow")
        self.outstanding += read - load
        self.data_valid = returned
        if returned:
            self.data = returned_word
        self.ready = ready

        # counters, the drop a cycle late as in the chip
        if transferred is not None:
            self.sent += 1
            self.log.append((self.cycle, "transfer", transferred))
        self.dropped += self.drop_counted_late
        self.drop_counted_late = drop

        self.cycle += 1
        return transferred


# memory words

def pack_halves(values, per_word):
    words = []
    for start in range(0, len(values), per_word):
        word = 0
        for k, value in enumerate(values[start:start + per_word]):
            require(in_range(value, 16), f"value {value} is not s16")
            word |= unsigned(value, 16) << (16 * k)
        words.append(word)
    return words


def unpack_halves(words, per_word):
    return [signed(word >> (16 * k), 16) for word in words for k in range(per_word)]


def window_start_word(x0, x):
    return pack_halves([x0, x], 2)[0]


def window_words(samples):
    require(len(samples) == WINDOW_SAMPLES, "a window holds 24 samples")
    return pack_halves(samples, 2)


def coefficient_words(coefficients):
    require(len(coefficients) == WINDOW_SAMPLES, "a pixel has 24 coefficients")
    return pack_halves(coefficients, 4)


def template_words(templates):
    require(len(templates) == TEMPLATE_TAPS, "a lane has 64 template taps")
    return pack_halves(templates, 4)


def coefficient_address(lane, tone, macro):
    return (lane << 7 | tone) << 3 | macro


def template_address(lane, word):
    return 1 << 31 | lane << 4 | word


def pixel_data(baseline, threshold):
    require(in_range(baseline, 16), f"baseline {baseline} is not an s16 phase")
    require(in_range(threshold, 16), f"threshold {threshold} is not s16")
    return unsigned(baseline, 16) << 16 | unsigned(threshold, 16)


# slot manager and fitter

@dataclass(eq=False)
class Window:
    lane: int
    slot: int
    tone: int
    frame: int
    samples: list
    retrigger: bool = False
    offset: int = 0
    source: "Window | None" = None
    partner: "Window | None" = None
    scale: int | None = None
    aborted: bool = False
    result: Fit | None = None
    completed_at: tuple | None = None


class LaneModel:
    # A slot is free again release_delay words after the word that wrote its
    # sample 23, where the chip frees it only after the arbiter and a fitter
    # have served it. Only a trigger dropped for want of a free slot, and a
    # retrigger that follows such a drop, depend on this delay. Every other
    # outcome is fixed by the words alone.
    def __init__(self, lane, config, pixels, coefficients, templates, release_delay=0):
        require(len(pixels) == TONES, "a lane has 128 pixels")
        self.lane = lane
        self.config = config
        self.states = [PixelState.from_pixel_data(pixel_data(*pixel)) for pixel in pixels]
        self.coefficients = coefficients
        self.templates = templates
        self.release_delay = release_delay
        self.slots = [None] * SLOTS
        self.free_from = [0] * SLOTS
        self.index = 0
        self.epoch = 0
        self.last_frame = None
        self.expected = None
        self.windows = []
        self.events = []
        self.counters = dict(WORDS=0, FRAMES=0, TRIGGERS=0, RETRIGGERS=0, PULSES_DROPPED=0)
        self.jobs = dict(JOBS_ISOLATED=0, JOBS_RETRIG=0, WINDOWS_ABORTED=0, PARTNER_DROPPED=0)

    def word(self, frame, tone, phase):
        if self.expected is None:
            require(tone == 0, f"lane {self.lane} joins at tone {tone}, not at a frame mark")
        else:
            require((frame, tone) == self.expected,
                    f"lane {self.lane} word ({frame}, {tone}) out of order, "
                    f"expected {self.expected}")
        self.expected = (frame, tone + 1) if tone < TONES - 1 else ((frame + 1) & FRAME_MASK, 0)
        if self.last_frame is not None and frame < self.last_frame:
            self.epoch += 1
        self.last_frame = frame
        position = ((self.epoch << FRAME_BITS) + frame) * TONES + tone
        self.counters["WORDS"] += 1
        self.counters["FRAMES"] += tone == 0

        state = self.states[tone]
        fills = [(window, len(window.samples)) for window in self.slots
                 if window is not None and window.tone == tone]
        outcome = trigger(state, phase, self.config, bool(fills))

        # append to capturing windows
        completed = []
        for window, _ in fills:
            window.samples.append(outcome.x)
            if len(window.samples) == WINDOW_SAMPLES:
                self.slots[window.slot] = None
                self.free_from[window.slot] = self.index + 1 + self.release_delay
                window.completed_at = position
                completed.append(window)

        # new trigger
        kept = False
        if outcome.fire:
            # the window of a dropped trigger would still capture while since is at most 21
            dropped_capturing = not fills and state.dropped and state.since <= LAST_CAPTURE_SINCE
            self.counters["TRIGGERS"] += 1
            self.counters["RETRIGGERS"] += bool(fills) or dropped_capturing
            slot = self.free_slot()
            kept = len(fills) < 2 and slot is not None
            if not kept:
                self.counters["PULSES_DROPPED"] += 1
            else:
                window = Window(self.lane, slot, tone, frame, [outcome.x0, outcome.x])
                if fills:
                    source, fill = fills[0]
                    window.retrigger = True
                    window.offset = fill - 1
                    window.source = source
                    source.partner = window
                elif dropped_capturing:
                    window.retrigger = True
                    window.offset = state.since + 1
                self.slots[slot] = window
                self.windows.append(window)
        write_back(state, phase, outcome, dropped=not kept)

        # jobs run after the word, once any partner is recorded
        for window in completed:
            self.job(window)

        self.index += 1

    def free_slot(self):
        for slot in range(SLOTS):
            if self.slots[slot] is None and self.free_from[slot] <= self.index:
                return slot
        return None

    def job(self, window):
        require(window.tone in self.coefficients,
                f"lane {self.lane} tone {window.tone} triggered without coefficients")
        scale = None
        if window.retrigger:
            scale, window.scale = window.scale, None
            self.jobs["JOBS_RETRIG"] += 1
        else:
            self.jobs["JOBS_ISOLATED"] += 1
        result = fit(window.samples, self.coefficients[window.tone], window.retrigger,
                     window.offset, scale, self.templates)
        self.jobs["PARTNER_DROPPED"] += result.partner_dropped
        window.result = result
        if window.partner is not None:
            window.partner.scale = result.scale
        event = Event(self.lane, window.tone, window.frame, result.energy, window.retrigger,
                      result.partner_dropped, result.saturated)
        self.events.append((window.completed_at, event))

    def leave_run(self):
        # aborted windows, in slot order
        for slot in range(SLOTS):
            window = self.slots[slot]
            if window is None:
                continue
            window.aborted = True
            window.scale = None
            self.counters["PULSES_DROPPED"] += 1
            self.jobs["WINDOWS_ABORTED"] += 1

        # the sweep before the next run is taken as long enough to free every slot
        self.slots = [None] * SLOTS
        self.free_from = [0] * SLOTS
        for state in self.states:
            state.sweep()
        self.expected = None

    def open_windows(self):
        return [window for window in self.slots if window is not None]


@dataclass
class LaneInput:
    config: LaneConfig
    pixels: list
    coefficients: dict
    templates: list
    runs: list = field(default_factory=list)


@dataclass
class BlockResult:
    events: list
    lane_counters: list
    top_counters: dict
    open_windows: list
    windows: list


def run_block(lanes, release_delay=0):
    require(len(lanes) == LANES, "the block has four lanes")
    models = []
    for number, lane in enumerate(lanes):
        model = LaneModel(number, lane.config, lane.pixels, lane.coefficients,
                          lane.templates, release_delay)
        for count, run in enumerate(lane.runs):
            if count:
                model.leave_run()
            for frame, tone, phase in run:
                model.word(frame, tone, phase)
        models.append(model)

    timed = sorted(((when, model.lane, event) for model in models for when, event in model.events),
                   key=lambda item: item[:2])
    top = dict(JOBS_ISOLATED=0, JOBS_RETRIG=0, WINDOWS_ABORTED=0, PARTNER_DROPPED=0)
    for model in models:
        for name in top:
            top[name] += model.jobs[name]
    top["EVENTS_SENT"] = len(timed)
    return BlockResult(events=[event for _, _, event in timed],
                       lane_counters=[dict(model.counters) for model in models],
                       top_counters=top,
                       open_windows=[window for model in models for window in model.open_windows()],
                       windows=[window for model in models for window in model.windows])


def frame_words(first_frame, phases_by_frame):
    words = []
    for count, phases in enumerate(phases_by_frame):
        require(len(phases) == TONES, "a frame holds 128 words")
        frame = (first_frame + count) & FRAME_MASK
        words.extend((frame, tone, phase) for tone, phase in enumerate(phases))
    return words

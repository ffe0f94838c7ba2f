#!/usr/bin/env python3
import argparse
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

import pep_model as pep

CASE_PATH = Path(__file__).resolve().parent.parent / "tests" / "cases" / "model_pulses.hex"
COMMAND = "python3 model/gen_cases.py"
SEED = 1729
FRAMES = 80
IDLE_FRAMES = 2
NOISE = 6
QUIET = 0x7FFF

TAG_CASE = 0x01
TAG_LANES = 0x10
TAG_PIXELS = 0x20
TAG_MEMORY = 0x30
TAG_WORDS = 0x40
TAG_EVENTS = 0x50
TAG_COUNTERS = 0x60
TAG_END = 0xFF

LANE_REGISTERS = dict(TRIGGERS=0x0012, RETRIGGERS=0x0013, PULSES_DROPPED=0x0014)
TOP_REGISTERS = dict(JOBS_ISOLATED=0x0010, JOBS_RETRIG=0x0011, EVENTS_SENT=0x0015,
                     WINDOWS_ABORTED=0x0017, PARTNER_DROPPED=0x0018)


@dataclass
class Pixel:
    tone: int
    baseline: int
    threshold: int
    gain: int
    pulses: list
    shape: dict = field(default_factory=dict)


@dataclass
class LanePlan:
    config: pep.LaneConfig
    template_gain: int
    pixels: list


# tone 17 of lane 1 fires again 22 words after its dropped third trigger,
# the last word at which that window would still capture. lane 2 runs with
# shift 0, which is taken as 1, and its pair sits at offset 9, the first
# that holdoff 8 allows. lane 3 has its templates at twice the matched gain
# and tone 1 has full-scale coefficients, so the scaled first pulse
# overshoots and saturates the retrigger's terms.
PLANS = [
    LanePlan(pep.LaneConfig(shift=4, slope_threshold=200, holdoff_length=4), 16384, [
        Pixel(3, 1200, 300, 20000, [(4, 3000), (40, 8000)]),
        Pixel(40, -3000, 300, 19000, [(6, 5000), (28, 4000)]),
        Pixel(77, 0, 300, 18000, [(8, 6000), (20, 5000), (38, 3000)]),
        Pixel(126, 500, 300, 17000, [(50, 7000), (55, 6000)]),
    ]),
    LanePlan(pep.LaneConfig(shift=6, slope_threshold=150, holdoff_length=0), 16384, [
        Pixel(0, 2000, 300, 20000, [(5, 4000), (6, 6000)]),
        Pixel(17, -500, 300, 19500, [(10, 3000), (13, 4000), (16, 5000), (38, 4000)]),
        Pixel(64, 100, 300, 19000, [(30, 10000), (54, 2000)]),
        Pixel(127, -10000, 300, 18500, [(20, 45000)]),
    ]),
    LanePlan(pep.LaneConfig(shift=0, slope_threshold=300, holdoff_length=8), 16384, [
        Pixel(9, 20000, 400, 20000, [(12, 10000)], {13: -32768, 14: -32768, 15: -32768}),
        Pixel(50, -1500, 400, 19000, [(25, 6000), (34, 5000)]),
        Pixel(100, 3000, 400, 18000, [(8, 1500), (45, 3500)]),
    ]),
    LanePlan(pep.LaneConfig(shift=15, slope_threshold=100, holdoff_length=2), 32767, [
        Pixel(1, -10000, 300, 32767, [(10, 35000), (13, 8000)]),
        Pixel(33, 800, 300, 20000, [(5, 4000), (27, 4000)]),
        Pixel(90, -2500, 300, 19000, [(15, 2500), (45, 4000), (48, 4000)]),
    ]),
]


# pulse shapes

def decay(amplitude, samples):
    return amplitude * 5 ** samples // 6 ** samples


def coefficients_for(gain):
    return [-(gain // 8)] + [decay(gain, i) for i in range(23)]


def templates_for(gain):
    return [0] + [decay(gain, j) for j in range(63)]


# stimulus

def build_lanes(lead_in=0, trailing=0, plans=PLANS, seed=SEED):
    rng = random.Random(seed)
    lanes = []
    idle_phases = []
    for lane, plan in enumerate(plans):
        pixels = []
        idle = []
        for tone in range(pep.TONES):
            baseline = rng.randint(-4000, 4000)
            pixels.append((baseline, QUIET))
            idle.append(pep.sat16(baseline + rng.randint(-300, 300)))
        frames = [list(idle) for _ in range(FRAMES)]
        coefficients = {}
        for pixel in plan.pixels:
            pixels[pixel.tone] = (pixel.baseline, pixel.threshold)
            idle[pixel.tone] = pixel.baseline
            coefficients[pixel.tone] = coefficients_for(pixel.gain)
            for frame in range(FRAMES):
                phase = pixel.baseline
                if IDLE_FRAMES <= frame < FRAMES - IDLE_FRAMES:
                    phase += rng.randint(-NOISE, NOISE)
                    for start, amplitude in pixel.pulses:
                        if frame >= start:
                            phase += decay(amplitude, frame - start)
                    phase = pixel.shape.get(frame, phase)
                frames[frame][pixel.tone] = pep.sat16(phase)
        frames = [list(idle)] * lead_in + frames + [list(idle)] * trailing
        lanes.append(pep.LaneInput(config=plan.config, pixels=pixels, coefficients=coefficients,
                                   templates=templates_for(plan.template_gain),
                                   runs=[pep.frame_words(0, frames)]))
        idle_phases.append(idle)
    return lanes, idle_phases


# case checks

def coverage(result):
    windows = result.windows
    samples = [sample for window in windows for sample in window.samples]
    offsets = {window.offset for window in windows if window.retrigger}
    problems = []
    for name, seen in [
        ("a retrigger at offset 1", 1 in offsets),
        ("a retrigger at offset 22 (template tap 45)", 22 in offsets),
        ("a chained retrigger", any(w.retrigger and w.partner is not None for w in windows)),
        ("a third window dropped", any(c["PULSES_DROPPED"] for c in result.lane_counters)),
        ("a retrigger on a dropped trigger",
         any(w.retrigger and w.source is None for w in windows)
         and any(e.retrigger and e.partner_dropped for e in result.events)),
        ("a saturated event", any(event.saturated for event in result.events)),
        ("a window sample at 32767", 32767 in samples),
        ("a window sample at -32768", -32768 in samples),
        ("events on every lane", {event.lane for event in result.events} == {0, 1, 2, 3}),
    ]:
        if not seen:
            problems.append(f"the case lacks {name}")
    if result.open_windows:
        problems.append(f"{len(result.open_windows)} windows still capture at the last frame")
    return problems


def shifted(events, frames):
    return [pep.Event(e.lane, e.tone, e.frame + frames, e.energy, e.retrigger,
                      e.partner_dropped, e.saturated) for e in events]


def robustness(result):
    problems = []
    lead_lanes, _ = build_lanes(lead_in=3)
    if sorted(e.word() for e in run(lead_lanes).events) != \
            sorted(e.word() for e in shifted(result.events, 3)):
        problems.append("idle frames before the case change its events")
    trail_lanes, _ = build_lanes(trailing=40)
    trailed = run(trail_lanes)
    if trailed.events != result.events or any(
            trailed.lane_counters[lane][name] != result.lane_counters[lane][name]
            for lane in range(pep.LANES) for name in LANE_REGISTERS):
        problems.append("idle frames after the case change its events")
    lanes, _ = build_lanes()
    if run(lanes, release_delay=4 * pep.TONES).events != result.events:
        problems.append("the events depend on when slots are released")
    return problems


def run(lanes, release_delay=0):
    return pep.run_block(lanes, release_delay)


# file

def section(lines, tag, entries, label):
    lines.append(f"{tag << 56 | len(entries):016x} // {label}")
    lines.extend(f"{entry:016x}" for entry in entries)


def render(lanes, idle_phases, result):
    lines = [f"// written by {COMMAND}, do not edit"]
    section(lines, TAG_CASE, [FRAMES], "frames")

    section(lines, TAG_LANES, [
        lane << 60 | lanes[lane].config.shift << 40 | lanes[lane].config.holdoff_length << 32
        | pep.unsigned(lanes[lane].config.slope_threshold, 16)
        for lane in range(pep.LANES)], "lanes")

    section(lines, TAG_PIXELS, [
        lane << 60 | tone << 48 | pep.unsigned(idle_phases[lane][tone], 16) << 32
        | pep.pixel_data(*lanes[lane].pixels[tone])
        for lane in range(pep.LANES) for tone in range(pep.TONES)], "pixels")

    records = []
    for lane in range(pep.LANES):
        for tone, coefficients in sorted(lanes[lane].coefficients.items()):
            for macro, word in enumerate(pep.coefficient_words(coefficients)):
                records += [pep.coefficient_address(lane, tone, macro), word]
        for number, word in enumerate(pep.template_words(lanes[lane].templates)):
            records += [pep.template_address(lane, number), word]
    lines.append(f"{TAG_MEMORY << 56 | len(records) // 2:016x} // memory records")
    lines.extend(f"{entry:016x}" for entry in records)

    words = []
    for lane in range(pep.LANES):
        for frame, tone, phase in lanes[lane].runs[0]:
            if phase != idle_phases[lane][tone]:
                words.append((frame, tone, lane, phase))
    section(lines, TAG_WORDS, [
        lane << 60 | frame << 40 | tone << 32 | pep.unsigned(phase, 16)
        for frame, tone, lane, phase in sorted(words)], "words")

    section(lines, TAG_EVENTS, [event.word() for event in result.events], "events")

    counters = []
    for name, address in TOP_REGISTERS.items():
        counters.append(address << 32 | result.top_counters[name])
    for lane in range(pep.LANES):
        for name, address in LANE_REGISTERS.items():
            counters.append((lane + 1) << 60 | address << 32 | result.lane_counters[lane][name])
    section(lines, TAG_COUNTERS, counters, "counters")

    section(lines, TAG_END, [], "end")
    return "\n".join(lines) + "\n"


def generate():
    lanes, idle_phases = build_lanes()
    result = run(lanes)
    problems = coverage(result) + robustness(result)
    return render(lanes, idle_phases, result), problems


# reading back

def read_case(path):
    entries = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.split("//")[0].strip()
        if not text:
            continue
        if len(text) != 16:
            raise ValueError(f"{path}:{number}: '{text}' is not 16 hex digits")
        entries.append(int(text, 16))

    sections = {}
    position = 0
    while True:
        if position >= len(entries):
            raise ValueError(f"{path}: no end section")
        header = entries[position]
        tag, count = header >> 56, header & 0xFFFFFFFF
        size = 2 * count if tag == TAG_MEMORY else count
        if tag == TAG_END:
            break
        if tag in sections:
            raise ValueError(f"{path}: section {tag:02x} appears twice")
        sections[tag] = entries[position + 1:position + 1 + size]
        position += 1 + size
    if position + 1 != len(entries):
        raise ValueError(f"{path}: lines after the end section")
    for tag in (TAG_CASE, TAG_LANES, TAG_PIXELS, TAG_MEMORY, TAG_WORDS, TAG_EVENTS, TAG_COUNTERS):
        if tag not in sections:
            raise ValueError(f"{path}: section {tag:02x} is missing")
    return sections


def lanes_from_case(sections):
    frames = sections[TAG_CASE][0] & 0xFFFF
    configs = {}
    for entry in sections[TAG_LANES]:
        configs[entry >> 60] = pep.LaneConfig(shift=entry >> 40 & 0xF,
                                              slope_threshold=pep.signed(entry, 16),
                                              holdoff_length=entry >> 32 & 0x3F)
    pixels = [[None] * pep.TONES for _ in range(pep.LANES)]
    phases = [[[0] * pep.TONES for _ in range(frames)] for _ in range(pep.LANES)]
    for entry in sections[TAG_PIXELS]:
        lane, tone = entry >> 60, entry >> 48 & 0x7F
        state = pep.PixelState.from_pixel_data(entry & 0xFFFFFFFF)
        pixels[lane][tone] = (state.baseline >> 8, state.threshold)
        for frame in range(frames):
            phases[lane][frame][tone] = pep.signed(entry >> 32, 16)

    coefficient_memory = {}
    template_memory = {}
    records = sections[TAG_MEMORY]
    for address, data in zip(records[0::2], records[1::2]):
        if address >> 31:
            template_memory[address >> 4 & 0x3, address & 0xF] = data
        else:
            coefficient_memory[address >> 10 & 0x3, address >> 3 & 0x7F, address & 0x7] = data

    for entry in sections[TAG_WORDS]:
        lane, frame, tone = entry >> 60, entry >> 40 & pep.FRAME_MASK, entry >> 32 & 0x7F
        phases[lane][frame][tone] = pep.signed(entry, 16)

    lanes = []
    for lane in range(pep.LANES):
        coefficients = {}
        for tone in {key[1] for key in coefficient_memory if key[0] == lane}:
            words = [coefficient_memory[lane, tone, macro] for macro in range(6)]
            coefficients[tone] = pep.unpack_halves(words, 4)
        templates = pep.unpack_halves([template_memory[lane, w] for w in range(16)], 4)
        lanes.append(pep.LaneInput(config=configs[lane], pixels=pixels[lane],
                                   coefficients=coefficients, templates=templates,
                                   runs=[pep.frame_words(0, phases[lane])]))
    return lanes


def check(path):
    problems = []
    try:
        text = Path(path).read_text()
    except OSError as error:
        return [f"cannot read {path}: {error}"]
    expected, generation_problems = generate()
    problems += generation_problems
    if text != expected:
        problems.append(f"{path} differs from a fresh run of {COMMAND}")
    try:
        sections = read_case(path)
        result = run(lanes_from_case(sections))
    except (ValueError, KeyError, IndexError, TypeError) as error:
        return problems + [f"{path} does not read back: {error}"]
    if [event.word() for event in result.events] != sections[TAG_EVENTS]:
        problems.append(f"{path}: the model run from the file gives other events")
    counters = {}
    for name, address in TOP_REGISTERS.items():
        counters[address] = result.top_counters[name]
    for lane in range(pep.LANES):
        for name, address in LANE_REGISTERS.items():
            counters[(lane + 1) << 16 | address] = result.lane_counters[lane][name]
    listed = {entry >> 60 << 16 | entry >> 32 & 0xFFFF: entry & 0xFFFFFFFF
              for entry in sections[TAG_COUNTERS]}
    if listed != counters:
        problems.append(f"{path}: the model run from the file gives other counters")
    return problems


def main():
    parser = argparse.ArgumentParser(description="write or check the directed model case")
    parser.add_argument("--out", type=Path, default=CASE_PATH)
    parser.add_argument("--check", action="store_true",
                        help="compare the file with a fresh run and read it back")
    arguments = parser.parse_args()

    if arguments.check:
        problems = check(arguments.out)
        for problem in problems:
            print(f"error: {problem}", file=sys.stderr)
        print(f"{arguments.out}: {'FAIL' if problems else 'ok'}")
        return 1 if problems else 0

    text, problems = generate()
    for problem in problems:
        print(f"error: {problem}", file=sys.stderr)
    if problems:
        return 1
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(text)
    print(f"wrote {arguments.out} ({text.count(chr(10))} lines)")
    return 0


if __name__ == "__main__":
    sys.exit(main())

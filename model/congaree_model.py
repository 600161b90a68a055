#!/usr/bin/env python3
import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path

SUPER_LAYERS = 5
SEGMENTS = 16
HOLD_COUNT = 9
SUPPRESSION_FRAMES = 3
LOOKUPS_PER_FRAME = 4
FITTER_INTERVAL = 40
TRACK_LATENCY = 49
FRAME_NUMBER_MASK = (1 << 20) - 1
COUNTER_MAX = 0xFFFF
COUNTER_NAMES = ("frames", "misaligned", "tracks", "dropped_lookups", "unseeded", "dropped_candidates")

WAIT, FIRST, SECOND = 0, 1, 2

# register map
ALT_SELECT_BASE = 0x0002
COUNTER_BASE = 0x0008
LR_TABLE_BASE = 0x1000
LR_TABLE_STRIDE = 0x100
LR_TABLE_WORDS = 256
WEIGHT_BASES = (0x2000, 0x2200)
WEIGHT_WORDS = 512


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# frame decode

LAYER_BIT_OFFSET = (2, 21, 40, 58, 78)
LAYER_WIRES = ((-2, 17), (-1, 17), (-1, 16), (-1, 17), (-2, 17))
BITMAP_BITS = 96

PATTERN_WIRES = ((0, -1), (0, 0), (0, 1), (1, 0), (1, 1), (2, 0), (3, 0), (3, 1), (4, -1), (4, 0), (4, 1))
LAYER_FIELDS = (0x007, 0x018, 0x020, 0x0C0, 0x700)
FIRST_PRIORITY_BIT = 0x020
SECOND_PRIORITY_BITS = 0x0C0


def wire_bit(layer, wire):
    low, high = LAYER_WIRES[layer]
    if not low <= wire <= high:
        raise ValueError(f"wire {wire} of L{layer} is not in the bitmap")
    return LAYER_BIT_OFFSET[layer] + wire


def segment_pattern(bitmap, segment):
    pattern = 0
    for bit, (layer, offset) in enumerate(PATTERN_WIRES):
        pattern |= ((bitmap >> wire_bit(layer, segment + offset)) & 1) << bit
    return pattern


def layers_hit(pattern):
    return sum(1 for mask in LAYER_FIELDS if pattern & mask)


def first_priority_hit(pattern):
    return bool(pattern & FIRST_PRIORITY_BIT) and layers_hit(pattern) >= 4


def second_priority_hit(pattern):
    if pattern & FIRST_PRIORITY_BIT:
        return False
    return bool(pattern & SECOND_PRIORITY_BITS) and layers_hit(pattern) >= 4


def stream_bitmap(beats):
    return ((beats[1] << 64) | beats[0]) & ((1 << BITMAP_BITS) - 1)


def stream_drifts(beats):
    times = (beats[3] << 64) | beats[2]
    return [(times >> (8 * segment)) & 0xFF for segment in range(SEGMENTS)]


def encode_stream(bitmap, drifts, reserved=0):
    low = bitmap | ((reserved & 0xFFFFFFFF) << BITMAP_BITS)
    times = 0
    for segment, drift in enumerate(drifts):
        times |= (drift & 0xFF) << (8 * segment)
    mask = (1 << 64) - 1
    return [low & mask, low >> 64, times & mask, times >> 64]


@dataclass
class Frame:
    cycle: int
    beats: list

    @property
    def beat3_cycle(self):
        return self.cycle + 3


def frame_entry(frame):
    entry = frame.cycle & 0xFFFFFFFF
    for layer in reversed(range(SUPER_LAYERS)):
        for beat in reversed(range(4)):
            entry = (entry << 64) | frame.beats[layer][beat]
    return entry


def frame_from_entry(entry):
    beats = [[(entry >> (256 * layer + 64 * beat)) & ((1 << 64) - 1) for beat in range(4)]
             for layer in range(SUPER_LAYERS)]
    return Frame(entry >> 1280, beats)


# segment state machines

def next_state(state, counter, first, second, suppressed):
    # at counter 0 the segment acts as in wait, so a suppressed hit lets it lapse
    if state != WAIT and counter > 0:
        if state == SECOND and first:
            return FIRST, HOLD_COUNT, True
        return state, counter - 1, False
    if first:
        return FIRST, HOLD_COUNT, True
    if second and not suppressed:
        return SECOND, HOLD_COUNT, True
    return WAIT, 0, False


def is_suppressed(left_hit, right_hit, left_history, right_history):
    return left_hit or right_hit or bool(left_history) or bool(right_history)


def shift_history(history, hit):
    return ((history << 1) | int(hit)) & ((1 << SUPPRESSION_FRAMES) - 1)


class SuperLayer:
    def __init__(self):
        self.state = [WAIT] * SEGMENTS
        self.counter = [0] * SEGMENTS
        self.history = [0] * (SEGMENTS + 2)
        self.priority = [0] * SEGMENTS
        self.drift = [0] * SEGMENTS
        self.code = [0] * SEGMENTS

    def active(self, segment):
        return self.state[segment] != WAIT

    def expiring(self, segment):
        return self.active(segment) and self.counter[segment] == 0

    def active_segments(self):
        return [segment for segment in range(SEGMENTS) if self.active(segment)]

    def tick(self, bitmap, drifts):
        # index 0 is the outside neighbour -1 and index 17 the outside neighbour 16
        patterns = [segment_pattern(bitmap, segment) for segment in range(-1, SEGMENTS + 1)]
        first = [first_priority_hit(pattern) for pattern in patterns]
        second = [second_priority_hit(pattern) for pattern in patterns]

        emitted = []
        for segment in range(SEGMENTS):
            index = segment + 1
            suppressed = is_suppressed(first[index - 1], first[index + 1],
                                       self.history[index - 1], self.history[index + 1])
            state, counter, emits = next_state(self.state[segment], self.counter[segment],
                                               first[index], second[index], suppressed)
            self.state[segment] = state
            self.counter[segment] = counter
            if emits:
                self.priority[segment] = int(state == FIRST)
                self.drift[segment] = drifts[segment]
                self.code[segment] = 0
                emitted.append(segment)

        # the history takes the raw first-priority hit, so a held segment still suppresses
        self.history = [shift_history(history, hit) for history, hit in zip(self.history, first)]
        return emitted, patterns[1:SEGMENTS + 1]


# left-right lookup

def lookup_address(alternate, pattern):
    return (alternate << 7) | (pattern >> 4)


def lookup_code(word, pattern):
    return (word >> (2 * (pattern & 0xF))) & 3


def signed_drift(drift, code):
    if code == 1:
        return -(drift >> 1)
    if code == 2:
        return drift >> 1
    return 0


# candidate builder

def choose_seed(pending, priority):
    # the priority is the record's, from the last emission
    first = [segment for segment in pending if priority[segment]]
    if first:
        return min(first)
    return min(pending) if pending else None


def nearest_segment(active, seed):
    best = None
    for segment in sorted(active):
        if best is None or abs(segment - seed) < abs(best - seed):
            best = segment
    return best


def candidate_expiring(layers, seed, contributors):
    # only the seed and the chosen segments count, an expiring segment elsewhere in a layer does not
    if layers[0].expiring(seed):
        return True
    return any(segment is not None and layers[layer].expiring(segment)
               for layer, segment in enumerate(contributors, start=1))


def is_complete(contributors, expiring):
    return contributors == 4 or (contributors == 3 and expiring)


def expert_of(mask):
    if mask == 0xF:
        return 0
    return [layer for layer in range(1, SUPER_LAYERS) if not mask >> (layer - 1) & 1][0]


def layer_inputs(azimuth, priority, drift, code):
    return [azimuth, signed_drift(drift, code), 64 * priority + 16 * code]


# fitter

HIDDEN = 32
INPUTS = 15
LANES = 16
FETCHES = 39
BIAS_FETCHES = 5
HIDDEN_FETCHES = 30
EXPERT_STRIDE = 80
EXPERT_WORDS = 78
OUTPUT_FETCHES = ((0, 0), (1, 0), (0, 1), (1, 1))


@dataclass
class ExpertWeights:
    bias: list = field(default_factory=lambda: [0] * (HIDDEN + 2))
    w1: list = field(default_factory=lambda: [[0] * INPUTS for _ in range(HIDDEN)])
    w2: list = field(default_factory=lambda: [[0] * HIDDEN for _ in range(2)])


def activation(s):
    if s >= 191:
        return 127
    if s >= 64:
        return 32 + (s >> 1)
    if s >= -64:
        return s
    if s >= -190:
        return -32 + (s >> 1)
    return -127


def check_accumulator(value):
    if not -(1 << 23) <= value < (1 << 23):
        raise OverflowError(f"accumulator {value} exceeds 24 bits")
    return value


def hidden_sums(x, weights):
    return [check_accumulator(weights.bias[n] + sum(x[i] * weights.w1[n][i] for i in range(INPUTS)))
            for n in range(HIDDEN)]


def hidden_value(a):
    return activation(a >> 7)


def output_value(y):
    return max(-32768, min(32767, y >> 2))


def output_saturated(y):
    return not -32768 <= y >> 2 <= 32767


def saturation_flag(sums):
    return int(any(output_saturated(y) for y in sums))


def output_sums(hidden, weights):
    return [check_accumulator(weights.bias[HIDDEN + o] + sum(h * w for h, w in zip(hidden, weights.w2[o])))
            for o in range(2)]


def fit(x, weights):
    hidden = [hidden_value(a) for a in hidden_sums(x, weights)]
    sums = output_sums(hidden, weights)
    return [output_value(y) for y in sums], saturation_flag(sums)


# weight memory layout

def fetch_address(expert, fetch, port):
    return EXPERT_STRIDE * expert + 2 * fetch + port


def fetch_fields(fetch, macro, port):
    # yields (kind, indices, bit offset, width) for every field of the word fetched
    if fetch < BIAS_FETCHES:
        word_index = 4 * fetch + 2 * macro + port
        if word_index > HIDDEN // 2:
            return []
        return [("bias", (2 * word_index,), 0, 16), ("bias", (2 * word_index + 1,), 16, 16)]
    lanes = [8 * macro + 4 * port + byte for byte in range(4)]
    if fetch < BIAS_FETCHES + HIDDEN_FETCHES:
        group, column = divmod(fetch - BIAS_FETCHES, INPUTS)
        return [("w1", (LANES * group + lane, column), 8 * byte, 8) for byte, lane in enumerate(lanes)]
    output, half = OUTPUT_FETCHES[fetch - BIAS_FETCHES - HIDDEN_FETCHES]
    return [("w2", (output, LANES * half + lane), 8 * byte, 8) for byte, lane in enumerate(lanes)]


def read_expert(memories, expert):
    weights = ExpertWeights()
    for fetch in range(FETCHES):
        for macro in range(2):
            for port in range(2):
                fields = fetch_fields(fetch, macro, port)
                if not fields:
                    continue
                word = memories[macro][fetch_address(expert, fetch, port)]
                for kind, indices, offset, width in fields:
                    value = signed(word >> offset, width)
                    if kind == "bias":
                        weights.bias[indices[0]] = value
                    else:
                        getattr(weights, kind)[indices[0]][indices[1]] = value
    return weights


def expert_words(expert, weights):
    words = {}
    for fetch in range(FETCHES):
        for macro in range(2):
            for port in range(2):
                fields = fetch_fields(fetch, macro, port)
                if not fields:
                    continue
                word = 0
                for kind, indices, offset, width in fields:
                    if kind == "bias":
                        value = weights.bias[indices[0]]
                    else:
                        value = getattr(weights, kind)[indices[0]][indices[1]]
                    word |= (value & ((1 << width) - 1)) << offset
                words[(macro, fetch_address(expert, fetch, port))] = word
    return words


# track word

def track_word(outputs, saturated, seed, mask, expert, frame_number):
    return ((outputs[0] & 0xFFFF)
            | (outputs[1] & 0xFFFF) << 16
            | seed << 32
            | mask << 36
            | expert << 40
            | saturated << 43
            | (frame_number & FRAME_NUMBER_MASK) << 44)


# slice

@dataclass
class Track:
    frame_index: int
    frame_number: int
    start_cycle: int
    issue_cycle: int
    seed: int
    mask: int
    expert: int
    inputs: list
    outputs: list
    saturated: int
    word: int


@dataclass
class FrameResult:
    frame_index: int
    frame_number: int
    emitted: list
    codes: list
    dropped_lookups: int
    lost_seeds: list
    seed: int = None
    contributors: list = None
    complete: bool = False
    started: bool = False
    track: Track = None


class Slice:
    def __init__(self, tables=None, weights=None):
        self.alt_select = [0] * SUPER_LAYERS
        self.tables = tables if tables is not None else [{} for _ in range(SUPER_LAYERS)]
        self.weights = weights if weights is not None else [{}, {}]
        self.layers = [SuperLayer() for _ in range(SUPER_LAYERS)]
        self.pending = set()
        self.frame_number = 0
        self.frame_index = -1
        self.last_cycle = None
        self.fitter_free_cycle = None
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)

    def count(self, name, amount=1):
        self.counters[name] = min(COUNTER_MAX, self.counters[name] + amount)

    def write(self, address, data):
        if ALT_SELECT_BASE <= address < ALT_SELECT_BASE + SUPER_LAYERS:
            self.alt_select[address - ALT_SELECT_BASE] = data & 0xFFFF
        elif COUNTER_BASE <= address < COUNTER_BASE + len(COUNTER_NAMES):
            self.counters[COUNTER_NAMES[address - COUNTER_BASE]] = data & 0xFFFF
        elif LR_TABLE_BASE <= address < LR_TABLE_BASE + SUPER_LAYERS * LR_TABLE_STRIDE:
            layer, word = divmod(address - LR_TABLE_BASE, LR_TABLE_STRIDE)
            self.tables[layer][word] = data & 0xFFFFFFFF
        elif any(base <= address < base + WEIGHT_WORDS for base in WEIGHT_BASES):
            macro = int(address >= WEIGHT_BASES[1])
            self.weights[macro][address - WEIGHT_BASES[macro]] = data & 0xFFFFFFFF
        else:
            raise ValueError(f"address {address:#06x} is not a configuration register")

    def accept(self, frame):
        # back to back is 4 cycles, and a gap of 1 to 3 cycles would discard the next frame
        if self.last_cycle is not None:
            spacing = frame.cycle - self.last_cycle
            if spacing != 4 and spacing < 8:
                raise ValueError(f"frame at cycle {frame.cycle} is {spacing} cycles after the last one")
        self.last_cycle = frame.cycle
        beat3 = frame.beat3_cycle

        # t1 state machines and records
        self.frame_index += 1
        self.frame_number = (self.frame_number + 1) & FRAME_NUMBER_MASK
        self.count("frames")
        emitted = []
        patterns = []
        for layer, superlayer in enumerate(self.layers):
            beats = frame.beats[layer]
            new, layer_patterns = superlayer.tick(stream_bitmap(beats), stream_drifts(beats))
            emitted.append(new)
            patterns.append(layer_patterns)

        # t1 pending seeds, lapsed ones counted before this tick's seed is chosen
        seeds = self.layers[0]
        lost = sorted(segment for segment in self.pending if not seeds.active(segment))
        self.count("unseeded", len(lost))
        # a fitted seed that emits again is pending again
        self.pending = {segment for segment in self.pending if seeds.active(segment)} | set(emitted[0])

        # t2 to t4 lookups
        codes = []
        dropped = 0
        for layer, superlayer in enumerate(self.layers):
            layer_codes = {}
            for rank, segment in enumerate(emitted[layer]):
                if rank >= LOOKUPS_PER_FRAME:
                    dropped += 1
                    continue
                pattern = patterns[layer][segment]
                alternate = (self.alt_select[layer] >> segment) & 1
                word = self.tables[layer][lookup_address(alternate, pattern)]
                superlayer.code[segment] = lookup_code(word, pattern)
                layer_codes[segment] = superlayer.code[segment]
            codes.append(layer_codes)
        self.count("dropped_lookups", dropped)

        result = FrameResult(self.frame_index, self.frame_number, emitted, codes, dropped, lost)
        seed = choose_seed(self.pending, seeds.priority)
        if seed is None:
            return result

        # t2 to t4 candidate
        contributors = [nearest_segment(self.layers[layer].active_segments(), seed)
                        for layer in range(1, SUPER_LAYERS)]
        mask = sum(1 << (layer - 1) for layer in range(1, SUPER_LAYERS) if contributors[layer - 1] is not None)
        result.seed = seed
        result.contributors = contributors
        result.complete = is_complete(bin(mask).count("1"), candidate_expiring(self.layers, seed, contributors))
        if not result.complete:
            return result

        # t4 start decision, the fitter holds the weight ports until t43
        decision = beat3 + 4
        if self.fitter_free_cycle is not None and decision < self.fitter_free_cycle:
            self.count("dropped_candidates")
            return result
        self.fitter_free_cycle = beat3 + FITTER_INTERVAL + 4
        self.pending.discard(seed)
        result.started = True

        # t5 records and t6 inputs
        inputs = layer_inputs(8 * seed, seeds.priority[seed], seeds.drift[seed], seeds.code[seed])
        for layer in range(1, SUPER_LAYERS):
            segment = contributors[layer - 1]
            if segment is None:
                inputs += [0, 0, 0]
                continue
            record = self.layers[layer]
            inputs += layer_inputs(8 * (segment - seed), record.priority[segment],
                                   record.drift[segment], record.code[segment])

        # t5 to t48 fitter
        expert = expert_of(mask)
        outputs, saturated = fit(inputs, read_expert(self.weights, expert))
        word = track_word(outputs, saturated, seed, mask, expert, self.frame_number)

        # counted here, every word is sent before a case ends
        self.count("tracks")
        result.track = Track(self.frame_index, self.frame_number, beat3, beat3 + TRACK_LATENCY,
                             seed, mask, expert, inputs, outputs, saturated, word)
        return result

    def run(self, frames):
        return [self.accept(frame) for frame in frames]


def tracks_of(results):
    return [result.track for result in results if result.track is not None]


def counter_values(counters):
    return [counters[name] for name in COUNTER_NAMES]


# case files

def read_hex(path):
    lines = [line.strip() for line in Path(path).read_text().splitlines()]
    values = [int(line, 16) for line in lines if line and not line.startswith("//")]
    count = values[0]
    if len(values) != count + 1:
        raise ValueError(f"{path} holds {len(values) - 1} entries, its count says {count}")
    return values[1:]


def load_case(directory):
    slice_ = Slice()
    for entry in read_hex(Path(directory) / "config.hex"):
        slice_.write(entry >> 32, entry & 0xFFFFFFFF)
    return slice_


def run_case(directory):
    slice_ = load_case(directory)
    results = slice_.run([frame_from_entry(entry) for entry in read_hex(Path(directory) / "frames.hex")])
    return tracks_of(results), slice_.counters


def check_case(directory):
    directory = Path(directory)
    if not (directory / "frames.hex").exists():
        # configuration only, loading it checks every address
        load_case(directory)
        return []
    tracks, counters = run_case(directory)
    expected = read_hex(directory / "expected.hex")
    words = [(track.frame_index << 64) | track.word for track in tracks]
    failures = []
    if words != expected:
        failures.append(f"{directory.name}: track words differ from expected.hex")
    if counter_values(counters) != read_hex(directory / "counters.hex"):
        failures.append(f"{directory.name}: counters differ from counters.hex")
    return failures


# self-check

def self_check():
    failures = []

    def expect(name, got, want):
        if got != want:
            failures.append(f"{name}: got {got!r}, expected {want!r}")

    # activation at every region boundary
    for s, h in ((192, 127), (191, 127), (190, 127), (100, 82), (65, 64), (64, 64), (63, 63),
                 (0, 0), (-1, -1), (-64, -64), (-65, -65), (-66, -65), (-100, -82),
                 (-190, -127), (-191, -127), (-192, -127)):
        expect(f"activation({s})", activation(s), h)

    # bit map
    expect("L0 wire -2", wire_bit(0, -2), 0)
    expect("L2 wire 16", wire_bit(2, 16), 56)
    expect("L3 wire 17", wire_bit(3, 17), 75)
    expect("L4 wire -2", wire_bit(4, -2), 76)

    # pattern, priority hits and lookup field
    bitmap = 0
    for layer, wire in ((0, 4), (1, 6), (2, 5), (3, 6), (4, 6)):
        bitmap |= 1 << wire_bit(layer, wire)
    pattern = segment_pattern(bitmap, 5)
    expect("pattern of segment 5", pattern, 0b100_10_1_10_001)
    expect("first-priority hit", first_priority_hit(pattern), True)
    expect("segment 6 with three layers", second_priority_hit(segment_pattern(bitmap, 6)), False)
    bitmap |= 1 << wire_bit(0, 7)
    expect("segment 6 with four layers", second_priority_hit(segment_pattern(bitmap, 6)), True)
    expect("lookup address", lookup_address(1, 0b10110101011), 0xDA)
    expect("lookup field", lookup_code(0x00800000, 0b10110101011), 2)
    expect("left drift", signed_drift(255, 1), -127)

    # state machine hold and re-emission in the eleventh frame
    state, counter, emissions = WAIT, 0, []
    for frame in range(12):
        state, counter, emits = next_state(state, counter, frame in (0, 9, 10), False, False)
        emissions.append(emits)
    expect("emissions", [frame for frame, emits in enumerate(emissions) if emits], [0, 10])
    expect("upgrade", next_state(SECOND, 4, True, False, False), (FIRST, 9, True))
    expect("suppressed in wait", next_state(WAIT, 0, False, True, True), (WAIT, 0, False))

    # nearest segment and seed order
    expect("nearest tie", nearest_segment([3, 7], 5), 3)
    expect("nearest", nearest_segment([2, 9, 15], 5), 2)
    expect("seed order", choose_seed({2, 9, 12}, [0] * 9 + [1] + [0] * 2 + [1] + [0] * 3), 9)
    expect("expert", expert_of(0b1011), 3)

    # fitter with one live neuron
    weights = ExpertWeights()
    weights.bias[0] = 191 * 128
    weights.bias[32] = 3
    weights.bias[33] = -5
    weights.w2[0][0] = 4
    weights.w2[1][0] = -1
    expect("fit", fit([0] * INPUTS, weights), ([127, -33], 0))
    weights.w2[0] = [127] * HIDDEN
    weights.bias = [32767] * (HIDDEN + 2)
    expect("saturation", fit([0] * INPUTS, weights), ([32767, 8160], 1))

    # saturation flag at the ends of the output range
    for y, flag in ((131068, False), (131071, False), (131072, True), (131075, True),
                    (-131069, False), (-131072, False), (-131073, True), (-131076, True),
                    ((1 << 23) - 1, True), (-(1 << 23), True), (0, False)):
        expect(f"flag of y = {y}", output_saturated(y), flag)
    expect("flag from z", saturation_flag([131072, 0]), 1)
    expect("flag from angle", saturation_flag([-5, -131073]), 1)
    expect("flag from both", saturation_flag([-131073, 131072]), 1)
    expect("no flag at the edges", saturation_flag([131071, -131072]), 0)

    # weight memory layout round trip
    expect("bias word", fetch_fields(4, 0, 0), [("bias", (32,), 0, 16), ("bias", (33,), 16, 16)])
    expect("W1 word", fetch_fields(7, 1, 1)[0], ("w1", (12, 2), 0, 8))
    expect("W2 word", fetch_fields(37, 0, 1)[3], ("w2", (0, 23), 24, 8))
    expect("fetch address", fetch_address(2, 7, 1), 175)
    words = expert_words(1, weights)
    expect("words per expert", len(words), 2 * EXPERT_WORDS - 3)
    memories = [{}, {}]
    for (macro, address), word in words.items():
        memories[macro][address] = word
    expect("weights round trip", read_expert(memories, 1), weights)

    # track word packing
    expect("track word", track_word([-1, 0x1234], 0, 5, 0b1011, 3, 0x12345), 0x123453B51234FFFF)
    expect("track word with flag", track_word([32767, -32768], 1, 15, 0b1110, 1, 0xFFFFF), 0xFFFFF9EF80007FFF)

    # busy window and latency
    blank = [0] * SEGMENTS

    def frame_with(cycle, segments):
        streams = []
        for segment in segments:
            bitmap = 0
            if segment is not None:
                for layer, offset in ((0, 0), (1, 1), (2, 0), (3, 0), (4, 0)):
                    bitmap |= 1 << wire_bit(layer, segment + offset)
            streams.append(encode_stream(bitmap, blank))
        return Frame(cycle, streams)

    model = Slice(tables=[dict.fromkeys(range(256), 0) for _ in range(SUPER_LAYERS)],
                  weights=[dict.fromkeys(range(512), 0) for _ in range(2)])
    results = model.run([frame_with(0, [3] * 5), frame_with(36, [10] + [None] * 4),
                         frame_with(40, [None] * 5)])
    expect("started at once", results[0].started, True)
    expect("issue cycle", results[0].track.issue_cycle, 3 + 49)
    expect("busy 36 cycles later", (results[1].complete, results[1].started), (True, False))
    expect("free 40 cycles later", results[2].started, True)
    expect("second issue cycle", results[2].track.issue_cycle, 43 + 49)
    expect("counters", counter_values(model.counters), [3, 0, 2, 0, 0, 1])

    return failures


def main():
    parser = argparse.ArgumentParser(description="Congaree-TRG reference model")
    parser.add_argument("--self-check", action="store_true", help="run the built-in checks")
    parser.add_argument("cases", nargs="*", help="case folders to recompute and compare")
    arguments = parser.parse_args()

    failures = []
    if arguments.self_check:
        failures += self_check()
    for case in arguments.cases:
        failures += check_case(case)
    for failure in failures:
        print(f"FAIL {failure}")
    if not arguments.self_check and not arguments.cases:
        parser.print_usage()
        return 2
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

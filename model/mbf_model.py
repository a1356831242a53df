import math

import numpy as np

PARTITIONS = 4
ELEMENTS = 64
SUBARRAYS = 4
STREAMS = PARTITIONS * SUBARRAYS
GROUPS = 16
LINES = 16
TABLE_WORDS = 256

DELAY_MIN = 32
DELAY_MAX = 480
DELAY_LINE_SAMPLES = 512
PHASE_ONE = 1 << 16
ACC_MIN = -8192
ACC_MAX = 8191
CIC_DECIMATION = 8
CIC_BITS = 24
CONTROL_RESET = 0x5004

PACKET_CONFIG = 1
PACKET_TABLE = 2
PACKET_LINE = 3
PACKET_FORWARD = 4
DATA_SYMBOLS = {PACKET_CONFIG: 2, PACKET_TABLE: 49, PACKET_FORWARD: 13}

ENTRY_GROUP = 0
ENTRY_LAST_GROUP = 1
ENTRY_CONTROL = 2
ENTRY_RESERVED = 3
MASK_ADDRESS = 0
MASK_BITS = (1 << ELEMENTS) - 1

# line start timing, in cycles after the line-start symbol
TABLE_READ_FIRST = 1
BUS_FIRST = 3
COMMIT_EARLIEST = 23
LINE_START_BLOCK = 24
ENTRY_LATENCY = 3

SUM_OFFSET = {32: 6, 16: 8}
FRAME_OFFSET = 16


class ModelError(Exception):
    pass


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def bit_field(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def clamp_delay(delay):
    return min(max(delay, DELAY_MIN), DELAY_MAX)


def nominal_count(lanes):
    if lanes not in (16, 32):
        raise ModelError(f"unsupported lane count {lanes}")
    return 32 // lanes


def update_period(lanes):
    return 64 // lanes


class Control:
    def __init__(self, word=CONTROL_RESET):
        self.word = word & 0xFFFF
        self.leak = bit_field(word, 3, 0)
        self.step = bit_field(word, 13, 4)
        self.enable = bool(bit_field(word, 14, 14))

    def __repr__(self):
        return f"Control(0x{self.word:04x}: leak {self.leak}, step {self.step}, enable {int(self.enable)})"


# element geometry

def element_index(row, col):
    return 8 * row + col


def element_subarray(element):
    row, col = divmod(element, 8)
    return 2 * (row // 4) + col // 4


def element_macro(element):
    row, col = divmod(element, 8)
    return 2 * element_subarray(element) + (col % 4) // 2


def element_slot(element):
    row, col = divmod(element, 8)
    return 2 * (row % 4) + col % 2


def group_element(group, slot):
    row = 4 * (slot // 2) + group // 4
    col = 4 * (slot % 2) + 2 * (group % 2) + (group // 2) % 2
    return element_index(row, col)


def stream_index(partition, subarray):
    return 4 * partition + subarray


# parameter entries

def decode_entry(entry):
    return bit_field(entry, 8, 0), signed(bit_field(entry, 23, 9), 15)


def encode_entry(delay, rate):
    if not 0 <= delay < 512:
        raise ModelError(f"delay {delay} out of range")
    if not -16384 <= rate < 16384:
        raise ModelError(f"rate {rate} out of range")
    return ((rate & 0x7FFF) << 9) | delay


def field_entries(field):
    return [bit_field(field, 24 * j + 23, 24 * j) for j in range(4)]


def word_field(word, partition):
    return bit_field(word, 96 * partition + 95, 96 * partition)


def line_parameters(table, line, partition):
    """Return (delay, rate) per element of one partition for one line."""
    delays = np.zeros(ELEMENTS, dtype=np.int64)
    rates = np.zeros(ELEMENTS, dtype=np.int64)
    for group in range(GROUPS):
        word = table[16 * line + group]
        if word is None:
            raise ModelError(f"line {line} reads focus-table word {16 * line + group}, never written")
        for slot, entry in enumerate(field_entries(word_field(word, partition))):
            element = group_element(group, slot)
            delays[element], rates[element] = decode_entry(entry)
    return delays, rates


# delay engine

def delay_engine(delays, rates, updates, lanes=32, limits=(DELAY_MIN, DELAY_MAX)):
    """Step count k[n, e] and delay d[n, e] (n = 0 .. updates) of each element.

    delays and rates are the entry fields. The read pointer of update n is
    rp[n] = W0 - d[0] + sum of k over updates before n. Other limits than the
    delay line's serve only the analysis.
    """
    low, high = limits
    delays = np.atleast_1d(np.asarray(delays, dtype=np.int64))
    rates = np.atleast_1d(np.asarray(rates, dtype=np.int64))
    nominal = nominal_count(lanes)
    count = len(delays)
    steps = np.empty((updates, count), dtype=np.int64)
    delay = np.empty((updates + 1, count), dtype=np.int64)
    delay[0] = np.clip(delays, low, high)
    phase = np.zeros(count, dtype=np.int64)
    increment = nominal * rates
    for n in range(updates):
        x = phase + increment
        k = np.where(x >= PHASE_ONE, nominal + 1, np.where(x < 0, nominal - 1, nominal))
        moved = delay[n] + nominal - k
        k = np.where((moved < low) | (moved > high), nominal, k)
        phase = x & (PHASE_ONE - 1)
        steps[n] = k
        delay[n + 1] = delay[n] + nominal - k
    return steps, delay


def read_pointers(steps, first_delay, origin):
    pointer = np.empty((steps.shape[0] + 1, steps.shape[1]), dtype=np.int64)
    pointer[0] = origin - first_delay
    np.cumsum(steps, axis=0, out=pointer[1:])
    pointer[1:] += pointer[0]
    return pointer


# accumulators

def first_valid_update(origin, lanes):
    nominal = nominal_count(lanes)
    return max(0, math.ceil((DELAY_LINE_SAMPLES - origin) / nominal))


def accumulate(bits, pointer, steps, control, first_update):
    """Element outputs y[n, e].

    bits(samples, elements) returns the bit of each element at the given
    sample indices. Updates before first_update leave the accumulators clear.
    """
    updates, count = steps.shape
    columns = np.arange(count)
    output = np.zeros((updates, count), dtype=np.int64)
    if not control.enable:
        return output
    value = np.zeros(count, dtype=np.int64)
    for n in range(first_update, updates):
        for j in range(int(steps[n].max(initial=0))):
            active = steps[n] > j
            bit = bits(pointer[n] + j, columns)
            leak = (value >> control.leak) if control.leak else 0
            moved = value - leak + np.where(bit, control.step, -control.step)
            moved = np.clip(moved, ACC_MIN, ACC_MAX)
            value = np.where(active, moved, value)
        output[n] = value
    return output


def subarray_sums(outputs):
    sums = np.zeros((outputs.shape[0], SUBARRAYS), dtype=np.int64)
    for element in range(ELEMENTS):
        sums[:, element_subarray(element)] += outputs[:, element]
    return sums


def active_mask(entries, commit):
    """Dead-element mask that a commit takes from (port cycle, mask) entries in bus order."""
    mask = 0
    for port, value in entries:
        if port <= commit - 2:
            mask = value
    return mask


class LineRun:
    """One partition running one line from its commit.

    mask is the line's dead-element mask, bit e for element e. A masked
    element's delay engine steps as usual and its output is held at zero.
    """

    def __init__(self, bits, origin, delays, rates, control, lanes, updates, mask=0):
        self.origin = origin
        self.lanes = lanes
        self.control = control
        self.mask = mask & MASK_BITS
        self.first_update = first_valid_update(origin, lanes)
        self.steps, self.delay = delay_engine(delays, rates, updates, lanes)
        self.pointer = read_pointers(self.steps, self.delay[0], origin)
        self.outputs = accumulate(bits, self.pointer, self.steps, control, self.first_update)
        dead = [(self.mask >> e) & 1 == 1 for e in range(self.outputs.shape[1])]
        self.outputs[:, dead] = 0
        self.sums = subarray_sums(self.outputs)

    def consumed(self, element, update):
        start = int(self.pointer[update, element])
        return list(range(start, start + int(self.steps[update, element])))


# decimation and framing

def cic(samples):
    """Second-order CIC, decimation 8, registers modulo 2^24 from zero."""
    mask = (1 << CIC_BITS) - 1
    first = second = 0
    previous_value = previous_comb = 0
    output = []
    for i, sample in enumerate(samples):
        first = (first + sample) & mask
        second = (second + first) & mask
        if i % CIC_DECIMATION == CIC_DECIMATION - 1:
            comb = (second - previous_value) & mask
            output.append((comb - previous_comb) & mask)
            previous_value, previous_comb = second, comb
    return output


def cic_direct(samples):
    """The same filter as a 15-tap triangular FIR, for checking."""
    taps = np.convolve(np.ones(CIC_DECIMATION, dtype=np.int64), np.ones(CIC_DECIMATION, dtype=np.int64))
    samples = np.asarray(samples, dtype=np.int64)
    output = []
    for m in range(len(samples) // CIC_DECIMATION):
        end = CIC_DECIMATION * m + CIC_DECIMATION
        window = samples[max(0, end - len(taps)):end][::-1]
        output.append(int(np.dot(taps[:len(window)], window)) & ((1 << CIC_BITS) - 1))
    return output


def uplink_word(sample, word_index, first_frame):
    word = (1 << 19) | (bit_field(sample, 23, 8))
    if word_index == 0:
        word |= 1 << 18
    if first_frame:
        word |= 1 << 17
    return word


def number_frames(words):
    """Sets bit 16 of every word of frame k to k mod 2, with the frames of words taken in cycle order."""
    frame = -1
    for cycle in sorted(words):
        if words[cycle] >> 18 & 1:
            frame += 1
        if frame < 0:
            raise ModelError(f"sample word in cycle {cycle} before the first word 0")
        words[cycle] = words[cycle] & ~(1 << 16) | (frame & 1) << 16
    return words


# downlink

class Packet:
    def __init__(self, kind, end, argument, data=()):
        self.kind = kind
        self.end = end
        self.argument = argument
        self.data = list(data)

    def __repr__(self):
        return f"Packet(type {self.kind}, end {self.end}, argument {self.argument}, {len(self.data)} bytes)"


def decode_downlink(symbols, first, stop):
    """Complete packets of cycles first .. stop - 1.

    symbols maps a cycle to its 9-bit symbol. A cycle that is not listed
    carries 0x000, a data symbol of zero.
    """
    packets = []
    open_kind = None
    argument = 0
    data = []
    for cycle in range(first, stop):
        symbol = symbols.get(cycle, 0)
        if symbol >> 9:
            raise ModelError(f"downlink symbol 0x{symbol:x} in cycle {cycle} is wider than 9 bits")
        if symbol & 0x100:
            open_kind = None
            kind = bit_field(symbol, 7, 4)
            argument = bit_field(symbol, 3, 0)
            if kind == PACKET_LINE:
                packets.append(Packet(kind, cycle, argument))
            elif kind in DATA_SYMBOLS:
                open_kind = kind
                data = []
        elif open_kind is not None:
            data.append(symbol & 0xFF)
            if len(data) == DATA_SYMBOLS[open_kind]:
                packets.append(Packet(open_kind, cycle, argument, data))
                open_kind = None
    return packets


def epochs(reset_cycles, end):
    """(t0, r) pairs: rst_n is high from t0 to r - 1 and low in r."""
    resets = sorted(c for c in reset_cycles if c >= 0)
    reset_set = set(resets)
    start = 0
    while start in reset_set:
        start += 1
    result = []
    while start <= end:
        stop = next((c for c in resets if c > start), None)
        if stop is None:
            result.append((start, math.inf))
            break
        result.append((start, stop))
        start = stop
        while start in reset_set:
            start += 1
    return result


class TileModel:
    """Uplink of the tile from its reset history, downlink symbols and front-end samples.

    The front end is either an array of samples (sample i of every epoch is
    row i modulo its length) or, with by_cycle, a dict from the cycle in
    which a vector is presented to the 256-bit vector. With frame_sequence
    false, bit 16 stays 0 as in the base function.
    """

    def __init__(self, fe_bits=None, lanes=32, wrap=True, by_cycle=None, frame_sequence=True):
        self.fe_bits = None if fe_bits is None else np.asarray(fe_bits, dtype=bool)
        self.by_cycle = by_cycle
        self.lanes = lanes
        self.wrap = wrap and by_cycle is None
        self.table = [None] * TABLE_WORDS
        self.log = []
        self.bus_entries = []
        self.word_source = {}
        self.epoch_bits = self.fe_bits
        self.frame_sequence = frame_sequence

    def select_samples(self, t0):
        if self.by_cycle is None:
            return
        vectors = []
        while t0 + 2 + 2 * len(vectors) in self.by_cycle:
            vectors.append(self.by_cycle[t0 + 2 + 2 * len(vectors)])
        packed = np.array([[(v >> b) & 1 for b in range(256)] for v in vectors], dtype=bool)
        self.epoch_bits = packed.reshape(len(vectors), 256)

    def partition_bits(self, partition):
        columns = self.epoch_bits[:, 64 * partition:64 * partition + 64]
        samples = columns.shape[0]

        def bits(indices, elements):
            if indices.min() < 0:
                raise ModelError("read of a sample before sample 0 in a valid update")
            if not self.wrap and indices.max() >= samples:
                raise ModelError(f"sample {indices.max()} is not in the front-end data")
            return columns[indices % samples, elements]
        return bits

    def run(self, symbols, reset_cycles, end):
        words = {}
        for t0, reset in epochs(reset_cycles, end):
            self.select_samples(t0)
            words.update(self.run_epoch(symbols, t0, reset, end))
        return words

    def run_epoch(self, symbols, t0, reset, end):
        last_out = min(reset, end)
        packets = decode_downlink(symbols, t0, min(reset, end + 1))
        self.log.append(f"epoch from cycle {t0}, reset in {reset}")

        line_starts = []
        for packet in packets:
            if packet.kind != PACKET_LINE:
                continue
            if line_starts and packet.end - line_starts[-1][0] <= LINE_START_BLOCK:
                self.log.append(f"line start in {packet.end} dropped")
                continue
            line_starts.append((packet.end, packet.argument))

        def burst_end(cycle, first, last):
            for start, _ in line_starts:
                if start + first <= cycle <= start + last:
                    return start + last + 1
            return cycle

        # table writes and entries in packet order, with line-start reads between
        control_entries = []
        mask_entries = [[] for _ in range(PARTITIONS)]
        events = []
        entry_port = -math.inf
        for packet in packets:
            if packet.kind == PACKET_TABLE:
                cycle = burst_end(packet.end + 1, TABLE_READ_FIRST, TABLE_READ_FIRST + GROUPS - 1)
                if cycle <= last_out:
                    word = int.from_bytes(bytes(packet.data[1:]), "little")
                    events.append((cycle, 0, packet.data[0], word))
            elif packet.kind in (PACKET_CONFIG, PACKET_FORWARD):
                if packet.kind == PACKET_CONFIG and packet.argument != 0:
                    continue
                if packet.end <= entry_port - 2:
                    self.log.append(f"entry of packet ending in {packet.end} dropped")
                    continue
                entry_port = burst_end(packet.end + ENTRY_LATENCY, BUS_FIRST, BUS_FIRST + GROUPS - 1)
                if entry_port > last_out:
                    continue
                if packet.kind == PACKET_CONFIG:
                    value = packet.data[0] | packet.data[1] << 8
                    control_entries.append((entry_port, value))
                    self.bus_entries.append((entry_port, None, ENTRY_CONTROL, 0, value))
                else:
                    address = packet.data[0] & 0xF
                    data = int.from_bytes(bytes(packet.data[1:]), "little")
                    self.bus_entries.append((entry_port, packet.argument & 3, ENTRY_RESERVED, address, data))
                    if address == MASK_ADDRESS:
                        mask_entries[packet.argument & 3].append((entry_port, data & MASK_BITS))

        for start, line in line_starts:
            events.append((start + TABLE_READ_FIRST, 1, line, start))
        events.sort(key=lambda event: (event[0], event[1]))

        loads = {}
        for event in events:
            if event[1] == 0:
                self.table[event[2]] = event[3]
            else:
                start = event[3]
                if start + BUS_FIRST + GROUPS - 1 > last_out:
                    continue
                loads[start] = [list(self.table[16 * event[2]:16 * event[2] + 16]), event[2]]

        words = {}
        for index, (start, line) in enumerate(line_starts):
            if start not in loads:
                continue
            commit = start + COMMIT_EARLIEST
            if (commit - t0) % 2:
                commit += 1
            stop = math.inf
            if index + 1 < len(line_starts):
                stop = line_starts[index + 1][0] + BUS_FIRST + 1
            control = Control()
            for port, value in control_entries:
                if port <= commit - 2:
                    control = Control(value)
            masks = [active_mask(entries, commit) for entries in mask_entries]
            words.update(self.run_line(loads[start][0], line, t0, commit, stop, control, last_out, masks))

        # frame sequence bit, counted from the epoch's reset across lines
        if self.frame_sequence:
            number_frames(words)
        return words

    def run_line(self, words_of_line, line, t0, commit, stop, control, last_out, masks=None):
        origin = (commit - t0 - 2) // 2
        period = update_period(self.lanes)
        first = first_valid_update(origin, self.lanes)
        frame_start = commit + period * (first + CIC_DECIMATION) + FRAME_OFFSET
        frame_period = CIC_DECIMATION * period
        frames = max(0, (last_out - frame_start) // frame_period + 1)
        if stop != math.inf:
            last_update = (stop - commit) // period - 1
            frames = min(frames, max(0, (last_update - first + 1) // CIC_DECIMATION))
        masks = masks or [0] * PARTITIONS
        self.log.append(f"line {line}: commit {commit}, origin {origin}, first valid sum {first}, "
                        f"{frames} frames, {control}")
        for partition, mask in enumerate(masks):
            if mask:
                self.log.append(f"  partition {partition} dead-element mask {mask:016x}")
        if frames == 0:
            return {}
        updates = first + CIC_DECIMATION * frames
        table = [None] * TABLE_WORDS
        table[16 * line:16 * line + 16] = words_of_line
        decimated = [None] * STREAMS
        for partition in range(PARTITIONS):
            delays, rates = line_parameters(table, line, partition)
            run = LineRun(self.partition_bits(partition), origin, delays, rates, control, self.lanes, updates,
                          masks[partition])
            for subarray in range(SUBARRAYS):
                samples = [signed(int(v), 18) & 0xFFFFFF for v in run.sums[first:, subarray]]
                decimated[stream_index(partition, subarray)] = cic(samples)
        words = {}
        for m in range(frames):
            for k in range(STREAMS):
                cycle = frame_start + frame_period * m + k
                if cycle <= last_out:
                    words[cycle] = uplink_word(decimated[k][m], k, m == 0)
                    self.word_source[cycle] = f"line {line} (commit {commit}), frame {m}, stream {k}"
        return words


class PartitionModel:
    """Sum port of one partition from the values at its input ports per cycle.

    rst_n and fe_phase are sequences of 0 and 1, fe_data a sequence of 64-bit
    integers and entries a dict from cycle to (type, address, data).
    """

    def __init__(self, lanes=32):
        self.lanes = lanes
        self.log = []
        self.runs = []

    def run(self, rst_n, fe_phase, fe_data, entries):
        cycles = len(rst_n)
        in_reset = [t == 0 or not rst_n[t - 1] for t in range(cycles)]
        outputs = {}
        t = 0
        while t < cycles:
            if in_reset[t]:
                t += 1
                continue
            stop = t
            while stop < cycles and not in_reset[stop]:
                stop += 1
            outputs.update(self.run_epoch(t, stop, fe_phase, fe_data, entries))
            t = stop
        return outputs

    def run_epoch(self, first, stop, fe_phase, fe_data, entries):
        period = update_period(self.lanes)
        marked = [t for t in range(first, stop) if fe_phase[t]]
        vectors = np.array([[(fe_data[t - 1] >> e) & 1 for e in range(ELEMENTS)] for t in marked],
                           dtype=bool).reshape(len(marked), ELEMENTS)

        def bits(indices, elements):
            if indices.max() >= len(vectors):
                raise ModelError("update reads a sample that is never written")
            return vectors[indices, elements]

        cycles = sorted(t for t in entries if first <= t < stop)
        controls = [(t, entries[t][2] & 0xFFFF) for t in cycles if entries[t][0] == ENTRY_CONTROL]
        masks = [(t, entries[t][2] & MASK_BITS) for t in cycles
                 if entries[t][0] == ENTRY_RESERVED and entries[t][1] == MASK_ADDRESS]
        starts = [t for t in cycles if entries[t][0] == ENTRY_GROUP and entries[t][1] == 0]
        outputs = {}
        for index, start in enumerate(starts):
            fields = {}
            for group in range(GROUPS):
                kind, address, data = entries.get(start + group, (None, None, None))
                wanted = ENTRY_LAST_GROUP if group == GROUPS - 1 else ENTRY_GROUP
                if kind != wanted or address != group:
                    raise ModelError(f"incomplete load from cycle {start}")
                fields[group] = data
            commit = start + 20
            while commit < stop and fe_phase[commit]:
                commit += 1
            if commit >= stop:
                continue
            line_stop = starts[index + 1] + 1 if index + 1 < len(starts) else stop
            origin = sum(1 for t in marked if t < commit)
            control = Control()
            for port, value in controls:
                if port <= commit - 2:
                    control = Control(value)
            delays = np.zeros(ELEMENTS, dtype=np.int64)
            rates = np.zeros(ELEMENTS, dtype=np.int64)
            for group, field in fields.items():
                for slot, entry in enumerate(field_entries(field)):
                    element = group_element(group, slot)
                    delays[element], rates[element] = decode_entry(entry)
            updates = max(0, (line_stop - commit) // period)
            run = LineRun(bits, origin, delays, rates, control, self.lanes, updates, active_mask(masks, commit))
            self.runs.append((commit, run))
            self.log.append(f"commit {commit}, origin {origin}, first valid sum {run.first_update}, "
                            f"{updates} updates, {control}")
            if run.mask:
                self.log.append(f"  dead-element mask {run.mask:016x}")
            for n in range(run.first_update, updates):
                for pair in range(2):
                    cycle = commit + period * n + SUM_OFFSET[self.lanes] + pair
                    if cycle >= stop:
                        continue
                    low = int(run.sums[n, 2 * pair]) & 0x3FFFF
                    high = int(run.sums[n, 2 * pair + 1]) & 0x3FFFF
                    outputs[cycle] = (pair, low | high << 18)
        return outputs

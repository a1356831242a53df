import pathlib
import sys
import unittest

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "model"))

import mbf_model as model


def engine_by_rule(delay, rate, updates, lanes):
    nominal = 32 // lanes
    d = min(max(delay, 32), 480)
    f = 0
    steps = []
    for _ in range(updates):
        x = f + nominal * rate
        k = nominal + 1 if x >= 65536 else nominal - 1 if x < 0 else nominal
        if not 32 <= d + nominal - k <= 480:
            k = nominal
        f = x % 65536
        d += nominal - k
        steps.append(k)
    return steps, d


def accumulator_by_rule(bits, control):
    a = 0
    for b in bits:
        leak = a >> control.leak if control.leak else 0
        a = a - leak + (control.step if b else -control.step)
        a = min(max(a, -8192), 8191)
    return a


def table_word(entries_by_partition):
    word = 0
    for partition, entries in enumerate(entries_by_partition):
        for slot, entry in enumerate(entries):
            word |= entry << (96 * partition + 24 * slot)
    return word


class DelayEngine(unittest.TestCase):
    def test_rate_one_sixteenth(self):
        for lanes in (16, 32):
            updates = 2048 * lanes // 32
            for rate, moved in ((4096, -128), (-4096, 128)):
                _, delay = model.delay_engine([240], [rate], updates, lanes)
                self.assertEqual(int(delay[-1, 0] - delay[0, 0]), moved, f"lanes {lanes} rate {rate}")

    def test_against_rule(self):
        rng = np.random.default_rng(7)
        for lanes in (16, 32):
            delays = rng.integers(0, 512, 200)
            rates = rng.integers(-16383, 16384, 200)
            steps, delay = model.delay_engine(delays, rates, 600, lanes)
            for e in range(200):
                expected_steps, expected_delay = engine_by_rule(int(delays[e]), int(rates[e]), 600, lanes)
                self.assertEqual(list(steps[:, e]), expected_steps)
                self.assertEqual(int(delay[-1, e]), expected_delay)

    def test_invariants(self):
        rng = np.random.default_rng(8)
        for lanes in (16, 32):
            nominal = 32 // lanes
            delays = rng.integers(0, 512, 300)
            rates = rng.integers(-16383, 16384, 300)
            steps, delay = model.delay_engine(delays, rates, 1000, lanes)
            pointer = model.read_pointers(steps, delay[0], 5000)
            self.assertTrue(((delay >= 32) & (delay <= 480)).all())
            self.assertTrue(((steps >= nominal - 1) & (steps <= nominal + 1)).all())
            n = np.arange(1001)[:, None]
            self.assertTrue((pointer + delay == 5000 + nominal * n).all())

    def test_clamps(self):
        _, delay = model.delay_engine([3, 511, 40, 470], [0, 0, 16000, -16000], 400, 32)
        self.assertEqual(list(delay[0]), [32, 480, 40, 470])
        self.assertEqual(list(delay[-1]), [32, 480, 32, 480])


class Accumulator(unittest.TestCase):
    def test_in_step_with_modulator(self):
        rng = np.random.default_rng(3)
        stream = rng.integers(0, 2, (6000, 16)).astype(bool)
        control = model.Control(0x5004)
        for lanes in (16, 32):
            delays = rng.integers(32, 481, 16)
            rates = rng.integers(-16383, 16384, 16)
            updates = 1200
            steps, delay = model.delay_engine(delays, rates, updates, lanes)
            pointer = model.read_pointers(steps, delay[0], 1000)
            outputs = model.accumulate(lambda i, e: stream[i, e], pointer, steps, control, 0)
            for e in range(16):
                for n in (0, 1, 17, 600, updates - 1):
                    bits = stream[pointer[0, e]:pointer[n + 1, e], e]
                    self.assertEqual(int(outputs[n, e]), accumulator_by_rule(bits, control))

    def test_leak_saturation_enable(self):
        rng = np.random.default_rng(10)
        stream = np.zeros((3000, 1), dtype=bool)
        stream[:1000, 0] = True
        stream[1000:, 0] = rng.integers(0, 2, 2000) > 0
        steps = np.ones((3000, 1), dtype=np.int64)
        pointer = model.read_pointers(steps, np.array([0]), 0)
        for word in (0x7FF0, 0x5004, 0x4013, 0x7FFF, 0x1004):
            control = model.Control(word)
            outputs = model.accumulate(lambda i, e: stream[i, e], pointer, steps, control, 0)
            for n in (0, 999, 1500, 2999):
                expected = accumulator_by_rule(stream[:n + 1, 0], control) if control.enable else 0
                self.assertEqual(int(outputs[n, 0]), expected, f"control 0x{word:04x} update {n}")
        self.assertEqual(accumulator_by_rule([1] * 3000, model.Control(0x7FF0)), 8191)
        self.assertEqual(accumulator_by_rule([0] * 3000, model.Control(0x7FF0)), -8192)

    def test_repeat_holds_output(self):
        rng = np.random.default_rng(4)
        stream = rng.integers(0, 2, (3000, 1)).astype(bool)
        steps, delay = model.delay_engine([300], [-12000], 800, 32)
        pointer = model.read_pointers(steps, delay[0], 1500)
        outputs = model.accumulate(lambda i, e: stream[i, e], pointer, steps, model.Control(), 0)
        repeats = np.nonzero(steps[1:, 0] == 0)[0] + 1
        self.assertGreater(len(repeats), 100)
        for n in repeats:
            self.assertEqual(outputs[n, 0], outputs[n - 1, 0])

    def test_first_valid_update(self):
        self.assertEqual(model.first_valid_update(11, 32), 501)
        self.assertEqual(model.first_valid_update(511, 16), 1)
        self.assertEqual(model.first_valid_update(600, 32), 0)


class Decimator(unittest.TestCase):
    def test_against_fir(self):
        rng = np.random.default_rng(5)
        samples = list(rng.integers(-(1 << 17), 1 << 17, 4000))
        samples[100:300] = [(1 << 17) - 1] * 200
        samples[500:700] = [-(1 << 17)] * 200
        wrapped = [int(s) & 0xFFFFFF for s in samples]
        self.assertEqual(model.cic(wrapped), model.cic_direct(samples))

    def test_full_scale_fits(self):
        top = model.cic([(1 << 17) - 1] * 64)
        self.assertEqual(model.signed(top[-1], 24), 64 * ((1 << 17) - 1))


class Geometry(unittest.TestCase):
    def test_groups(self):
        seen = set()
        for group in range(16):
            macros = set()
            for slot in range(4):
                element = model.group_element(group, slot)
                self.assertEqual(model.element_subarray(element), slot)
                macros.add(model.element_macro(element))
                self.assertEqual(model.element_macro(element) % 2, group % 2)
                seen.add(element)
            self.assertEqual(len(macros), 4)
        self.assertEqual(seen, set(range(64)))

    def test_slots(self):
        places = {(model.element_macro(e), model.element_slot(e)) for e in range(64)}
        self.assertEqual(len(places), 64)


class Downlink(unittest.TestCase):
    def test_malformed(self):
        symbols = {
            10: 0x110, 11: 0x34, 12: 0x12,
            20: 0x110, 21: 0x99, 22: 0x131,
            30: 0x055,
            40: 0x1F0, 41: 0x10, 42: 0x20,
            50: 0x140, 51: 0x02,
        }
        packets = model.decode_downlink(symbols, 0, 70)
        summary = [(p.kind, p.end, p.data) for p in packets]
        self.assertEqual(summary, [(1, 12, [0x34, 0x12]), (3, 22, []), (4, 63, [2] + [0] * 12)])


class TileCase(unittest.TestCase):
    def setUp(self):
        rng = np.random.default_rng(6)
        self.fe = rng.integers(0, 2, (4096, 256)).astype(bool)
        self.entries = [[model.encode_entry(int(rng.integers(32, 481)), int(rng.integers(-3000, 3000)))
                         for _ in range(4)] for _ in range(64)]

    def write_line(self, symbols, start, line):
        cycle = start
        for group in range(16):
            word = table_word([self.entries[4 * group + p] for p in range(4)])
            symbols[cycle] = 0x120
            symbols[cycle + 1] = 16 * line + group
            for i in range(48):
                symbols[cycle + 2 + i] = (word >> (8 * i)) & 0xFF
            cycle += 50
        return cycle


class Tile(TileCase):
    def test_frame_timing(self):
        symbols = {}
        cycle = self.write_line(symbols, 0, 3)
        symbols[1300] = 0x133
        tile = model.TileModel(self.fe)
        words = tile.run(symbols, set(), 1700)
        commit = 1324
        origin = (commit - 2) // 2
        self.assertGreaterEqual(origin, 512)
        first = min(words)
        self.assertEqual(first, commit + 32)
        self.assertEqual(words[first] >> 16, 0xE)
        self.assertEqual([words[first + k] >> 16 for k in range(1, 16)], [0xA] * 15)
        self.assertEqual(words[first + 16] >> 16, 0xD)
        self.assertEqual([words[first + 16 + k] >> 16 for k in range(1, 16)], [0x9] * 15)
        self.assertEqual(len(words), 1700 - first + 1)

    def test_partition_ports(self):
        symbols = {}
        self.write_line(symbols, 0, 3)
        symbols[1300] = 0x133
        end = 1800
        words = model.TileModel(self.fe).run(symbols, set(), end)
        rst_n = [0, 0] + [1] * (end - 2)
        fe_phase = [int(t >= 3 and t % 2 == 1) for t in range(end)]
        sums = {}
        for partition in range(4):
            fe_data = []
            for t in range(end):
                vector = self.fe[max(0, (t - 2) // 2) % 4096, 64 * partition:64 * partition + 64]
                fe_data.append(sum(int(b) << e for e, b in enumerate(vector)))
            entries = {}
            for group in range(16):
                data = sum(self.entries[4 * group + partition][slot] << (24 * slot) for slot in range(4))
                entries[1303 + group] = (1 if group == 15 else 0, group, data)
            outputs = model.PartitionModel().run(rst_n, fe_phase, fe_data, entries)
            for cycle, (pair, data) in outputs.items():
                for half in range(2):
                    stream = 4 * partition + 2 * pair + half
                    sums.setdefault(stream, []).append((cycle, (data >> (18 * half)) & 0x3FFFF))
        compared = 0
        for stream in range(16):
            samples = [model.signed(v, 18) & 0xFFFFFF for _, v in sorted(sums[stream])]
            decimated = model.cic(samples)
            for m, value in enumerate(decimated):
                cycle = 1324 + 32 + 16 * m + stream
                if cycle in words:
                    self.assertEqual(words[cycle] & 0xFFFF, (value >> 8) & 0xFFFF)
                    compared += 1
        self.assertEqual(compared, len(words))

    def test_line_start_drop_and_stop(self):
        symbols = {}
        self.write_line(symbols, 0, 0)
        symbols[1300] = 0x130
        symbols[1324] = 0x130
        symbols[1325] = 0x130
        tile = model.TileModel(self.fe)
        words = tile.run(symbols, set(), 1500)
        self.assertTrue(any("1324 dropped" in line for line in tile.log))
        commits = [line for line in tile.log if "commit" in line]
        self.assertEqual(len(commits), 2)
        self.assertIn("commit 1348", commits[1])

    def test_fill_after_reset(self):
        symbols = {}
        self.write_line(symbols, 0, 0)
        symbols[900] = 0x130
        tile = model.TileModel(self.fe)
        words = tile.run(symbols, set(), 2100)
        commit = 924
        first = model.first_valid_update((commit - 2) // 2, 32)
        self.assertEqual(min(words), commit + 2 * first + 32)

    def test_reset_keeps_table(self):
        symbols = {}
        self.write_line(symbols, 0, 0)
        symbols[1300] = 0x130
        reset = {1400, 1401}
        start = 1402
        symbols[start + 1300] = 0x130
        tile = model.TileModel(self.fe)
        words = tile.run(symbols, reset, start + 1700)
        before = [c for c in words if c < start]
        after = [c for c in words if c >= start]
        self.assertEqual(max(before), 1400)
        self.assertEqual(min(after), start + 1324 + 32)
        # sample indices restart at the reset, so both lines see the same data
        self.assertEqual(words[1356], words[start + 1356])

    def test_vectors_by_cycle(self):
        symbols = {}
        self.write_line(symbols, 0, 0)
        symbols[1300] = 0x130
        reset = {1400}
        start = 1401
        symbols[start + 1300] = 0x130
        by_cycle = {}
        for t0, shift in ((0, 0), (start, 7)):
            for i in range(1500):
                vector = self.fe[(i + shift) % 4096]
                by_cycle[t0 + 2 + 2 * i] = sum(int(b) << k for k, b in enumerate(vector))
        words = model.TileModel(by_cycle=by_cycle).run(symbols, reset, start + 1700)
        shifted = np.roll(self.fe, -7, axis=0)
        reference = model.TileModel(self.fe)
        first = reference.run(symbols, set(), 1400)
        later = model.TileModel(shifted)
        later.table = list(reference.table)
        second = later.run({c - start: v for c, v in symbols.items() if c >= start}, set(), 1700)
        self.assertGreater(len(second), 100)
        self.assertEqual({c: w for c, w in words.items() if c <= 1400}, first)
        self.assertEqual({c - start: w for c, w in words.items() if c > 1400}, second)

    def test_control_entry(self):
        symbols = {}
        self.write_line(symbols, 0, 0)
        symbols[1290] = 0x110
        symbols[1291] = 0x00
        symbols[1292] = 0x10
        symbols[1300] = 0x130
        tile = model.TileModel(self.fe)
        words = tile.run(symbols, set(), 1600)
        self.assertTrue(all(w & 0xFFFF == 0 for w in words.values()))
        self.assertIn("0x1000", [line for line in tile.log if "commit" in line][0])

    def test_entry_waits_for_burst(self):
        symbols = {}
        self.write_line(symbols, 0, 0)
        symbols[1300] = 0x130
        symbols[1301] = 0x110
        symbols[1302] = 0x08
        symbols[1303] = 0x50
        symbols[1305] = 0x110
        symbols[1306] = 0x00
        symbols[1307] = 0x10
        tile = model.TileModel(self.fe)
        tile.run(symbols, set(), 1600)
        self.assertTrue(any("1307 dropped" in line for line in tile.log))
        self.assertIn("0x5008", [line for line in tile.log if "commit" in line][0])

    def test_forward(self):
        symbols = {100: 0x142, 101: 0x05}
        for i in range(12):
            symbols[102 + i] = i + 1
        tile = model.TileModel(self.fe)
        tile.run(symbols, set(), 200)
        self.assertEqual(tile.bus_entries, [(116, 2, 3, 5, int.from_bytes(bytes(range(1, 13)), "little"))])


class FrameSequence(TileCase):
    # line 0 starts in 1300 and commits in 1324, its frame m starts in 1356 + 16 m
    def setUp(self):
        super().setUp()
        self.symbols = {}
        self.write_line(self.symbols, 0, 0)
        self.symbols[1300] = 0x130

    def frames(self, words):
        starts = sorted(c for c, w in words.items() if w >> 18 & 1)
        for start in starts:
            bits = {words[start + k] >> 16 & 1 for k in range(16) if start + k in words}
            self.assertEqual(len(bits), 1, f"bit 16 changes inside the frame of cycle {start}")
        return [(start, words[start] >> 17 & 1, words[start] >> 16 & 1) for start in starts]

    def test_across_lines(self):
        # lines stopped after 4 and 3 frames, each with a partial window
        self.symbols[1386] = 0x130
        self.symbols[1460] = 0x130
        words = model.TileModel(self.fe).run(self.symbols, set(), 1700)
        frames = self.frames(words)
        self.assertEqual([start for start, _, _ in frames][:8], [1356, 1372, 1388, 1404, 1442, 1458, 1474, 1516])
        self.assertEqual([(start, bit) for start, line_first, bit in frames if line_first],
                         [(1356, 0), (1442, 0), (1516, 1)])
        self.assertEqual([bit for _, _, bit in frames], [k % 2 for k in range(len(frames))])
        self.assertTrue(all(words.get(c, 0) == 0 for c in list(range(1420, 1442)) + list(range(1490, 1516))))

    def test_reset_in_frame(self):
        # the reset cuts frame 2, after three frame starts
        reset = {1395, 1396}
        start = 1397
        self.symbols[start + 1300] = 0x130
        words = model.TileModel(self.fe).run(self.symbols, reset, start + 1420)
        self.assertEqual(max(c for c in words if c < start), 1395)
        after = self.frames({c: w for c, w in words.items() if c >= start})
        self.assertEqual(after[0][:2], (start + 1356, 1))
        self.assertEqual([bit for _, _, bit in after], [k % 2 for k in range(len(after))])

    def test_base_function(self):
        self.symbols[1370] = 0x130
        reset = {1500}
        sequence = model.TileModel(self.fe).run(self.symbols, reset, 1700)
        base = model.TileModel(self.fe, frame_sequence=False).run(self.symbols, reset, 1700)
        self.assertTrue(any(w >> 16 & 1 for w in sequence.values()))
        self.assertTrue(all(w >> 16 & 1 == 0 for w in base.values()))
        self.assertEqual(base, {c: w & ~(1 << 16) for c, w in sequence.items()})


class Partition(unittest.TestCase):
    def test_sum_timing(self):
        rng = np.random.default_rng(9)
        cycles = 1600
        rst_n = [0] * 3 + [1] * (cycles - 3)
        fe_phase = [0] * cycles
        for t in range(4, cycles, 2):
            fe_phase[t] = 1
        fe_data = [int(rng.integers(0, 1 << 63)) << 1 | int(rng.integers(0, 2)) for _ in range(cycles)]
        entries = {}
        for group in range(16):
            data = 0
            for slot in range(4):
                data |= model.encode_entry(int(rng.integers(32, 481)), int(rng.integers(-5000, 5000))) << (24 * slot)
            entries[1100 + group] = (1 if group == 15 else 0, group, data)
        partition = model.PartitionModel()
        outputs = partition.run(rst_n, fe_phase, fe_data, entries)
        # the partition's fe_phase input is high in 1120, so the commit waits a cycle
        commit = 1121
        self.assertEqual(min(outputs), commit + 6)
        self.assertEqual(outputs[commit + 7][0], 1)
        self.assertEqual(len(partition.runs), 1)


if __name__ == "__main__":
    unittest.main()

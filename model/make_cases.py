import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import mbf_model as model

SAMPLE_RATE = 531.25e6
SOUND_SPEED = 1540.0
CENTRE_FREQUENCY = 5e6
PULSE_SIGMA = 120e-9
PITCH = 150e-6

# the tile is the middle tile of the first tile row of a 3 x 3 tile array
TILE_CENTRE = np.array([0.0, 16 * PITCH])
CENTRE_DELAY = 280

# fe sample 0 is at this time after the transmit, when echoes from 15 mm arrive
FIRST_SAMPLE_TIME = 2 * 15e-3 / SOUND_SPEED
SAMPLES = 4096

TARGETS = [
    # (depth in m, steering x in degrees, steering y in degrees, amplitude)
    (15.8e-3, -3.0, 3.0, 0.45),
    (16.9e-3, 3.0, -3.0, 0.35),
    (18.0e-3, 0.0, 0.0, 0.45),
    (19.1e-3, -8.0, 3.0, 0.30),
    (20.2e-3, 8.0, -8.0, 0.35),
]

STEERING = (-8.0, -3.0, 3.0, 8.0)
FOCUS_START = (8e-3, 12e-3, 16e-3, 22e-3)
SLOPE_SPAN = 1024


def element_positions():
    positions = np.zeros((256, 2))
    for partition in range(4):
        for element in range(64):
            row, col = divmod(element, 8)
            tile_row = 8 * (partition // 2) + row
            tile_col = 8 * (partition % 2) + col
            positions[64 * partition + element] = TILE_CENTRE + PITCH * np.array([tile_col - 7.5, tile_row - 7.5])
    return positions


def direction(steer_x, steer_y):
    u = np.array([np.sin(np.radians(steer_x)), np.sin(np.radians(steer_y)), 0.0])
    u[2] = np.sqrt(1.0 - u[0] ** 2 - u[1] ** 2)
    return u


def receive_path(point, positions):
    flat = np.column_stack([positions, np.zeros(len(positions))])
    return np.linalg.norm(point[None, :] - flat, axis=1)


def relative_delays(depth, unit, positions):
    """Delay in samples of every element, relative to the tile centre, for focus at depth along unit."""
    point = depth * unit
    element_path = receive_path(point, positions)
    centre_path = receive_path(point, TILE_CENTRE[None, :])[0]
    return CENTRE_DELAY - (element_path - centre_path) / SOUND_SPEED * SAMPLE_RATE


def focus_table():
    positions = element_positions()
    depth_per_sample = SOUND_SPEED / (2 * SAMPLE_RATE)
    words = []
    for line in range(model.LINES):
        unit = direction(STEERING[line % 4], STEERING[(line // 4 + line) % 4])
        start = FOCUS_START[line // 4]
        first = relative_delays(start, unit, positions)
        later = relative_delays(start + SLOPE_SPAN * depth_per_sample, unit, positions)
        delays = np.rint(first).astype(int)
        # a positive rate shortens the delay, so it is minus the delay slope
        rates = np.rint(-(later - first) / SLOPE_SPAN * model.PHASE_ONE).astype(int)
        if delays.min() < model.DELAY_MIN or delays.max() > model.DELAY_MAX:
            raise SystemExit(f"line {line}: delays {delays.min()} to {delays.max()} outside the limits")
        if np.abs(rates).max() >= 16384:
            raise SystemExit(f"line {line}: rate {np.abs(rates).max()} too large")
        for group in range(model.GROUPS):
            word = 0
            for partition in range(4):
                for slot in range(4):
                    element = 64 * partition + model.group_element(group, slot)
                    entry = model.encode_entry(int(delays[element]), int(rates[element]))
                    word |= entry << (96 * partition + 24 * slot)
            words.append(word)
    return words


def second_order_modulator(signal, rng):
    """One-bit second-order modulator, Y = X + (1 - z^-1)^2 E, per column."""
    bits = np.zeros(signal.shape, dtype=bool)
    error_1 = np.zeros(signal.shape[1])
    error_2 = np.zeros(signal.shape[1])
    dither = rng.uniform(-1e-3, 1e-3, signal.shape)
    for i in range(signal.shape[0]):
        w = signal[i] + dither[i] - 2 * error_1 + error_2
        y = np.where(w >= 0, 1.0, -1.0)
        bits[i] = y > 0
        error_2 = error_1
        error_1 = y - w
    return bits


def echo_pulse(time):
    return np.exp(-0.5 * (time / PULSE_SIGMA) ** 2) * np.cos(2 * np.pi * CENTRE_FREQUENCY * time)


def front_end(rng):
    positions = element_positions()
    time = FIRST_SAMPLE_TIME + np.arange(SAMPLES) / SAMPLE_RATE
    signal = np.zeros((SAMPLES, 256))
    for depth, steer_x, steer_y, amplitude in TARGETS:
        point = depth * direction(steer_x, steer_y)
        arrival = (depth + receive_path(point, positions)) / SOUND_SPEED
        signal += amplitude * echo_pulse(time[:, None] - arrival[None, :])
    signal += rng.normal(0.0, 0.01, signal.shape)
    return second_order_modulator(signal, rng)


def write_table(path, words, command):
    with open(path, "w") as out:
        out.write(f"// {command}\n")
        for word in words:
            out.write(f"{word:096x}\n")


def write_front_end(path, bits, command):
    weights = 1 << np.arange(4, dtype=np.uint64)
    with open(path, "w") as out:
        out.write(f"// {command}\n")
        for vector in bits:
            nibbles = (vector.reshape(64, 4) * weights).sum(axis=1)
            out.write("".join(f"{int(n):x}" for n in nibbles[::-1]) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the workload focus table and front-end samples.")
    parser.add_argument("--out", default="tests/cases/workload")
    parser.add_argument("--seed", type=int, default=2)
    arguments = parser.parse_args()
    command = f"python3 model/make_cases.py --out {arguments.out} --seed {arguments.seed}"
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(arguments.seed)
    write_table(out / "table.hex", focus_table(), command)
    write_front_end(out / "fe.hex", front_end(rng), command)


if __name__ == "__main__":
    main()

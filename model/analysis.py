import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import make_cases
import mbf_model as model

BAND = (2.5e6, 7.5e6)
RATES = (0, 16, 64, 256, 1024, 1664, 4096)
ECHO_SPACING = 1200
ECHO_AMPLITUDE = 0.5
ORIGIN = 4096
CONTROL = model.Control(model.CONTROL_RESET)


def echo_train(samples, rng):
    time = np.arange(samples) / make_cases.SAMPLE_RATE
    signal = np.zeros(samples)
    for centre in range(ECHO_SPACING, samples - ECHO_SPACING // 2, ECHO_SPACING):
        jitter = rng.uniform(-0.5, 0.5) / make_cases.SAMPLE_RATE
        signal += ECHO_AMPLITUDE * make_cases.echo_pulse(time - centre / make_cases.SAMPLE_RATE - jitter)
    return signal


def skip_aware(values, pointer, steps, leak_exact):
    """Accumulator applying every consumed sample once, on +-1 bits or on analog levels."""
    updates, columns = steps.shape
    state = np.zeros(columns)
    output = np.zeros((updates, columns))
    for n in range(updates):
        for j in range(int(steps[n].max(initial=0))):
            active = steps[n] > j
            moved = leak(state, leak_exact) + CONTROL.step * values[pointer[n] + j]
            state = np.where(active, moved, state)
        output[n] = state
    return output


def one_bit_per_update(values, pointer, steps, leak_exact):
    """Accumulator applying the sample at the read pointer once per update, as a plain decoder does."""
    updates, columns = steps.shape
    state = np.zeros(columns)
    output = np.zeros((updates, columns))
    for n in range(updates):
        state = leak(state, leak_exact) + CONTROL.step * values[pointer[n]]
        output[n] = state
    return output


def leak(state, exact):
    if exact:
        return state - state / (1 << CONTROL.leak)
    value = state.astype(np.int64)
    return np.clip(value - (value >> CONTROL.leak), model.ACC_MIN, model.ACC_MAX).astype(float)


def in_band(signal):
    spectrum = np.fft.rfft(signal, axis=0)
    frequency = np.fft.rfftfreq(signal.shape[0], 1.0 / make_cases.SAMPLE_RATE)
    spectrum[(frequency < BAND[0]) | (frequency > BAND[1])] = 0
    return np.fft.irfft(spectrum, n=signal.shape[0], axis=0)


def snr(output, reference):
    signal = in_band(reference)
    noise = in_band(output - reference)
    return 10 * np.log10((signal ** 2).sum(axis=0) / (noise ** 2).sum(axis=0))


def measure(updates, seed):
    rng = np.random.default_rng(seed)
    rates = np.array([sign * rate for rate in RATES for sign in ((1, -1) if rate else (1,))])
    samples = ORIGIN + 3 * updates
    analog = echo_train(samples, rng)
    bits = make_cases.second_order_modulator(analog[:, None], rng)[:, 0]
    levels = np.where(bits, 1.0, -1.0)
    # the delay-line limits would stop the long runs of the fast rates
    delays = np.full(len(rates), updates)
    steps, delay = model.delay_engine(delays, rates, updates, 32, limits=(0, 2 * updates))
    pointer = model.read_pointers(steps, delay[0], ORIGIN + updates)

    aware = skip_aware(levels, pointer, steps, False)
    aware_reference = skip_aware(analog, pointer, steps, True)
    plain = one_bit_per_update(levels, pointer, steps, False)
    plain_reference = one_bit_per_update(analog, pointer, steps, True)

    # the skip-aware output must equal the accumulator of the unbroken bitstream
    stream = model.accumulate(lambda i, e: bits[i], pointer, steps, CONTROL, 0)
    in_step = int((stream != aware.astype(np.int64)).sum())

    events = (steps != 1).sum(axis=0) * 1000.0 / updates
    return rates, events, snr(aware, aware_reference), snr(plain, plain_reference), in_step


def main():
    parser = argparse.ArgumentParser(description="SNR of the skip-aware and the one-bit-per-update decoder.")
    parser.add_argument("--updates", type=int, default=16384)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    rates, events, aware, plain, in_step = measure(arguments.updates, arguments.seed)
    print(f"updates {arguments.updates}, seed {arguments.seed}, "
          f"skip-aware outputs differing from the unbroken bitstream: {in_step}")
    print(f"{'rate':>8} {'rate/2^16':>10} {'events/1000':>12} {'skip-aware dB':>14} {'one bit dB':>11} {'loss dB':>8}")
    for rate, count, a, p in zip(rates, events, aware, plain):
        print(f"{rate:>8d} {rate / 65536:>10.5f} {count:>12.1f} {a:>14.1f} {p:>11.1f} {a - p:>8.1f}")
    if in_step:
        raise SystemExit(1)


if __name__ == "__main__":
    main()

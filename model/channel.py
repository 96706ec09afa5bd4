"""OFDM modulation, channel and ADC"""

import numpy as np

import tables as t


def ofdm_waveform(carriers, guard, taps, sfo_ppm, chunk=1024):
    """Sample the multipath OFDM signal at the receiver's clock.

    Each symbol is evaluated exactly at the receiver's sampling instants
    n (1 + sfo_ppm 1e-6), in transmitter samples, so that a sampling clock
    offset needs no resampling filter. taps are (delay in samples, gain) or
    (delay, gain, Doppler shift in Hz).
    """
    symbol_length = t.FFT_SIZE + guard
    count = len(carriers)
    ratio = 1.0 + sfo_ppm * 1e-6
    max_delay = max(tap[0] for tap in taps)
    length = int((count * symbol_length - max_delay - 1) / ratio)
    frequency = (np.arange(t.NUM_CARRIERS) - t.DC_CARRIER) / t.FFT_SIZE
    out = np.zeros(length, dtype=complex)
    for begin in range(0, length, chunk):
        n = np.arange(begin, min(begin + chunk, length))
        total = np.zeros(len(n), dtype=complex)
        for tap in taps:
            delay, gain = tap[0], tap[1]
            doppler = tap[2] if len(tap) > 2 else 0.0
            u = n * ratio - delay
            gain = gain * np.exp(2j * np.pi * doppler * u / t.SAMPLE_RATE)
            symbol = np.floor(u / symbol_length).astype(int)
            local = u - symbol * symbol_length - guard
            valid = (symbol >= 0) & (symbol < count)
            index = np.clip(symbol, 0, count - 1)
            phase = np.exp(2j * np.pi * np.outer(local, frequency))
            value = np.sum(carriers[index] * phase, axis=1) / np.sqrt(t.FFT_SIZE)
            total += gain * np.where(valid, value, 0)
        out[begin:begin + len(n)] = total
    return out


def neighbour_segments(length, guard, step_degrees, seed):
    """QPSK on the carriers of the neighbouring segments, in step with the segment.

    The tuner's filter passes carriers -40 to -1 and 433 to 471 of the
    segments on either side, at the data carriers' power and with the same
    guard. Carrier -1 is left empty because it falls in a bin of the integer
    offset search (AC carrier 7 at a trial of -8). Each carrier starts at a
    random QPSK point and turns by step_degrees from one symbol to the next.
    """
    rng = np.random.default_rng(seed)
    symbol_length = t.FFT_SIZE + guard
    carriers = np.concatenate((np.arange(-40, -1), np.arange(t.NUM_CARRIERS, t.NUM_CARRIERS + 39)))
    frequency = (carriers - t.DC_CARRIER) / t.FFT_SIZE
    count = -(-length // symbol_length)
    first = np.exp(1j * np.pi / 4 * (2 * rng.integers(0, 4, len(carriers)) + 1))
    turn = np.exp(1j * np.deg2rad(step_degrees) * np.arange(count))
    values = np.outer(turn, first)
    n = np.arange(length)
    symbol = n // symbol_length
    local = n - symbol * symbol_length - guard
    phase = np.exp(2j * np.pi * np.outer(local, frequency))
    return np.sum(values[symbol] * phase, axis=1) / np.sqrt(t.FFT_SIZE)


def apply_channel(signal, snr_db, offset_carriers, seed, neighbours=None):
    """Add the frequency offset and white noise at a CNR over the 433 carriers.

    The noise is set from signal alone, so that neighbours, added ahead of
    the offset, leave it as it is without them.
    """
    rng = np.random.default_rng(seed)
    n = np.arange(len(signal))
    received = signal if neighbours is None else signal + neighbours
    shifted = received * np.exp(2j * np.pi * offset_carriers * n / t.FFT_SIZE)
    power = np.mean(np.abs(signal) ** 2)
    noise_power = power / 10 ** (snr_db / 10) * t.FFT_SIZE / t.NUM_CARRIERS
    noise = rng.normal(size=(len(signal), 2)) @ np.array([1, 1j]) * np.sqrt(noise_power / 2)
    return shifted + noise


def adc(signal, bits=10, rms_fraction=1 / 6, reference=None):
    """Quantize I and Q to two's complement with the rms at a fraction of full scale.

    The rms is taken from reference when it is given, so that a signal with
    neighbours keeps the scale of the same signal without them.
    """
    full = 2 ** (bits - 1)
    level = signal if reference is None else reference
    rms = np.sqrt(np.mean(level.real ** 2 + level.imag ** 2) / 2)
    scaled = signal * (full * rms_fraction / rms)
    i = np.clip(np.round(scaled.real), -full, full - 1).astype(int)
    q = np.clip(np.round(scaled.imag), -full, full - 1).astype(int)
    return i, q


def write_samples(path, i, q):
    mask = 0x3FF
    with open(path, "w") as handle:
        for a, b in zip(i, q):
            handle.write(f"{((int(a) & mask) << 10) | (int(b) & mask):05x}\n")


def read_samples(path):
    values = np.array([int(line, 16) for line in open(path) if line.strip()])
    i = (values >> 10) & 0x3FF
    q = values & 0x3FF
    i = np.where(i >= 512, i - 1024, i)
    q = np.where(q >= 512, q - 1024, q)
    return i, q

#!/usr/bin/env python3
"""Run a test case through the transmitter, channel and receiver models"""

import argparse
import os
import sys
import time

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import channel
import receiver
import tables as t
import transmitter

GUARD_CODE = {"1/32": 0, "1/16": 1, "1/8": 2, "1/4": 3}
MODULATION_CODE = {"DQPSK": 0, "QPSK": 1, "16QAM": 2, "64QAM": 3}
RATE_CODE = {"1/2": 0, "2/3": 1, "3/4": 2, "5/6": 3, "7/8": 4}
INTERLEAVE_CODE = {0: 0, 1: 1, 2: 2, 4: 3}
FIRST_FRAME_SYMBOL = 190

# Symbols after the frame start that the chip spends before a cell reaches
# the decoders: three in the carrier store and 18 in the time deinterleaver,
# plus one for the decoders' own pace.
CHIP_LATENCY_SYMBOLS = 3 + 18 + 1

CASES = {
    "workload": dict(guard="1/32", modulation="16QAM", rate="7/8", snr_db=30.0,
                     taps=[(0, 1.0), (3, 0.45 * np.exp(0.7j))], offset=0.0, sfo_ppm=0.0,
                     symbols=64, min_packets=8, seed=11),
    "qpsk_r23": dict(guard="1/32", modulation="QPSK", rate="2/3", snr_db=25.0,
                     taps=[(0, 1.0), (2, 0.3 * np.exp(-1.1j))], offset=0.0, sfo_ppm=0.0,
                     symbols=86, min_packets=3, seed=12),
    "qam16_r78": dict(guard="1/4", modulation="16QAM", rate="7/8", snr_db=30.0,
                      taps=[(0, 1.0), (20, 0.4 * np.exp(2.0j))], offset=0.0, sfo_ppm=0.0,
                      symbols=64, min_packets=8, seed=13),
    "offset2": dict(guard="1/32", modulation="16QAM", rate="7/8", snr_db=30.0,
                    taps=[(0, 1.0), (3, 0.45 * np.exp(0.7j))], offset=2.3, sfo_ppm=0.0,
                    symbols=64, min_packets=8, seed=14),
    "window_move": dict(guard="1/32", modulation="16QAM", rate="7/8", snr_db=30.0,
                        taps=[(0, 1.0), (3, 0.45 * np.exp(0.7j))], offset=0.0, sfo_ppm=40.0,
                        symbols=96, min_packets=8, seed=15),
    "interleave1": dict(guard="1/16", modulation="QPSK", rate="1/2", snr_db=25.0, interleave=1,
                        taps=[(0, 1.0), (6, 0.4 * np.exp(1.3j))], offset=-1.6, sfo_ppm=-20.0,
                        symbols=150, min_packets=3, seed=17, model_only=True),
    "short": dict(guard="1/32", modulation="QPSK", rate="1/2", snr_db=30.0,
                  taps=[(0, 1.0)], offset=0.0, sfo_ppm=0.0,
                  symbols=8, min_packets=0, seed=16),
    # The echo of 0.9 puts 68 carriers 10 dB below the mean power, so many
    # cells carry weak soft values.
    "qam16_r34": dict(guard="1/32", modulation="16QAM", rate="3/4", snr_db=26.0,
                      taps=[(0, 1.0), (2, 0.9 * np.exp(1.0j))], offset=0.0, sfo_ppm=0.0,
                      symbols=64, min_packets=8, seed=22),
    "qam16_r34_low_snr": dict(guard="1/32", modulation="16QAM", rate="3/4", snr_db=23.0,
                              taps=[(0, 1.0), (2, 0.9 * np.exp(1.0j))], offset=0.0, sfo_ppm=0.0,
                              symbols=64, min_packets=8, seed=22),
    "echo_strong": dict(guard="1/32", modulation="16QAM", rate="3/4", snr_db=26.0,
                        taps=[(0, 1.0), (3, 0.9 * np.exp(1.0j))], offset=0.0, sfo_ppm=0.0,
                        symbols=64, min_packets=8, seed=25),
    "sfo_plus": dict(guard="1/32", modulation="16QAM", rate="7/8", snr_db=30.0,
                     taps=[(0, 1.0), (3, 0.45 * np.exp(0.7j))], offset=0.0, sfo_ppm=120.0,
                     symbols=128, min_packets=8, seed=23),
    "tmcc_move": dict(guard="1/32", modulation="QPSK", rate="1/2", snr_db=11.0,
                      taps=[(0, 1.0), (3, 0.45 * np.exp(0.7j))], offset=0.0, sfo_ppm=120.0,
                      symbols=100, min_packets=1, seed=34),
    "sfo_minus": dict(guard="1/32", modulation="16QAM", rate="7/8", snr_db=30.0,
                      taps=[(0, 1.0), (3, 0.45 * np.exp(0.7j))], offset=0.0, sfo_ppm=-120.0,
                      symbols=128, min_packets=8, seed=24),
    # The echo puts TMCC carriers 101 and 349 in notches 13 dB deep, so the
    # TMCC decision rests on carriers 131 and 286.
    "tmcc_notch": dict(guard="1/32", modulation="QPSK", rate="1/2", snr_db=10.0,
                       taps=[(0, 1.0), (2, 0.8 * np.exp(0.227j))], offset=0.0, sfo_ppm=-125.0,
                       symbols=100, min_packets=1, seed=51),
    # Long enough that the second frame start reaches the byte deinterleaver
    # and the packets after it leave the chip.
    "frame_two": dict(guard="1/32", modulation="16QAM", rate="7/8", snr_db=30.0,
                      taps=[(0, 1.0), (3, 0.45 * np.exp(0.7j))], offset=0.0, sfo_ppm=0.0,
                      symbols=248, min_packets=160, seed=35),
}


def first_decodable_packet():
    """Packet whose sync byte is the first one past the byte deinterleaver's fill."""
    first = 203
    while first < t.BYTE_TOTAL_DELAY:
        first += 204
    return (first + 1) // 204


def chip_packets(case, layer):
    """Packets that the chip delivers within the case, by the latencies above."""
    numerator, denominator = (int(v) for v in case["rate"].split("/"))
    bytes_per_symbol = t.NUM_DATA * layer.bits * numerator // denominator // 8
    frame_start = t.SYMBOLS_PER_FRAME - FIRST_FRAME_SYMBOL
    symbols = case["symbols"] - frame_start - CHIP_LATENCY_SYMBOLS
    available = symbols * bytes_per_symbol - 8
    first = 204 * first_decodable_packet() - 1
    return max(0, (available - first) // 204)


def write_case(directory, case, layer, tx, i, q):
    os.makedirs(directory, exist_ok=True)
    channel.write_samples(os.path.join(directory, "samples.hex"), i, q)
    with open(os.path.join(directory, "ts.hex"), "w") as handle:
        for packet in tx.carried:
            for byte in tx.packets[packet]:
                handle.write(f"{byte:02x}\n")
    params = [
        ("guard", GUARD_CODE[case["guard"]]),
        ("guard_samples", t.GUARD_SAMPLES[case["guard"]]),
        ("modulation", MODULATION_CODE[case["modulation"]]),
        ("rate", RATE_CODE[case["rate"]]),
        ("interleave", INTERLEAVE_CODE[layer.interleave]),
        ("snr_db", f"{case['snr_db']:.1f}"),
        ("offset_carriers", f"{case['offset']:.3f}"),
        ("sfo_ppm", f"{case['sfo_ppm']:.1f}"),
        ("first_frame_symbol", FIRST_FRAME_SYMBOL),
        ("symbols", case["symbols"]),
        ("samples", len(i)),
        ("ts_packets", len(tx.carried)),
        ("packets", chip_packets(case, layer)),
        ("first_packet_sequence", first_decodable_packet() - tx.carried.start),
    ]
    with open(os.path.join(directory, "params.txt"), "w") as handle:
        for key, value in params:
            handle.write(f"{key} {value}\n")
    for name in ("samples.hex", "ts.hex", "params.txt"):
        size = os.path.getsize(os.path.join(directory, name))
        print(f"write: {os.path.join(directory, name)} {size} bytes")


def read_ts(path):
    values = [int(line, 16) for line in open(path) if line.strip()]
    if len(values) % 188:
        raise ValueError(f"{path}: {len(values)} bytes is not a whole number of packets")
    return {index: values[188 * index:188 * index + 188] for index in range(len(values) // 188)}


def run(name, write=None, decode=True, stored=None):
    case = CASES[name]
    start = time.time()
    guard = t.GUARD_SAMPLES[case["guard"]]
    layer = transmitter.Layer(case["modulation"], case["rate"], case.get("interleave", 0))
    first = FIRST_FRAME_SYMBOL - t.SYMBOLS_PER_FRAME
    print(f"case {name}: {case['modulation']} {case['rate']}, guard {case['guard']}, "
          f"{case['symbols']} symbols from frame symbol {FIRST_FRAME_SYMBOL}")

    # Transmit
    tx = transmitter.Transmitter(layer, first, case["symbols"])
    carriers = tx.all_carriers()
    print(f"transmit: {len(tx.carried)} packets carried, {layer.packets_per_frame} a frame")
    fields = transmitter.tmcc_decode(transmitter.tmcc_frame_bits(0, layer))
    if fields is None or fields["modulation"] != t.TMCC_MODULATION[layer.modulation] \
            or fields["rate"] != t.TMCC_RATE[layer.rate]:
        print("FAIL: TMCC bits do not decode to the layer parameters")
        return False

    # Pass the channel and the ADC
    waveform = channel.ofdm_waveform(carriers, guard, case["taps"], case["sfo_ppm"])
    noisy = channel.apply_channel(waveform, case["snr_db"], case["offset"], case["seed"])
    i, q = channel.adc(noisy)
    sent = {packet - tx.carried.start: tx.packets[packet] for packet in tx.carried}
    if stored:
        i, q = channel.read_samples(os.path.join(stored, "samples.hex"))
        sent = read_ts(os.path.join(stored, "ts.hex"))
        print(f"stored: {len(i)} samples and {len(sent)} packets from {stored}")
    rms = np.sqrt(np.mean(i.astype(float) ** 2))
    clipped = np.mean((np.abs(i) >= 511) | (np.abs(q) >= 511))
    print(f"channel: {len(i)} samples, I rms {rms:.1f} LSB, clipped {clipped:.2e}")
    if write:
        write_case(write, case, layer, tx, i, q)
    if not decode:
        return True

    # Receive
    rx = receiver.Receiver(guard, layer)
    symbols = rx.front_end(i + 1j * q)
    expected_integer = int(np.round(case["offset"]))
    if rx.integer != expected_integer:
        print(f"FAIL: integer offset {rx.integer}, expected {expected_integer}")
        return False
    frame_start = rx.frame_sync(symbols)
    if frame_start is None:
        if case["min_packets"] == 0:
            print("receive: no frame start in this case, as expected")
            print(f"PASS {name} ({time.time() - start:.1f} s)")
            return True
        print("FAIL: no frame sync")
        return False
    last = len(symbols) - 4
    cells = rx.demodulate(symbols, frame_start, last)
    print(f"demodulate: symbols {frame_start} to {last}")
    packets = rx.decode(cells)

    # Compare with the transmitted packets
    good = 0
    failures = 0
    previous = None
    numerator, denominator = (int(v) for v in case["rate"].split("/"))
    fill = layer.interleave * 95 * t.NUM_DATA * layer.bits * numerator // denominator // 8
    for offset, data, corrected in packets:
        if offset < fill:
            print(f"packet at byte {offset}: inside the time deinterleaver fill, skipped")
            continue
        if data is None:
            failures += 1
            print(f"packet at byte {offset}: uncorrectable")
            continue
        sequence = int.from_bytes(bytes(data[4:8]), "big")
        match = sequence in sent and list(sent[sequence]) == list(data)
        in_order = previous is None or sequence == previous + 1
        previous = sequence
        print(f"packet {sequence}: {'match' if match else 'MISMATCH'}, {corrected} bytes corrected")
        if match and in_order:
            good += 1
        else:
            failures += 1
    verdict = failures == 0 and good >= case["min_packets"]
    print(f"{'PASS' if verdict else 'FAIL'} {name}: {good} packets equal to the transmitted ones, "
          f"{failures} failures, {case['min_packets']} needed ({time.time() - start:.1f} s)")
    return verdict


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", required=True, choices=sorted(CASES) + ["all"])
    parser.add_argument("--write", help="folder for samples.hex, ts.hex and params.txt")
    parser.add_argument("--no-decode", action="store_true")
    parser.add_argument("--samples", help="decode the case files in this folder instead")
    args = parser.parse_args()
    names = sorted(CASES) if args.case == "all" else [args.case]
    results = []
    for name in names:
        folder = os.path.join(args.write, name) if args.write and args.case == "all" else args.write
        if CASES[name].get("model_only") and args.case == "all":
            folder = None
        stored = os.path.join(args.samples, name) if args.samples and args.case == "all" else args.samples
        if CASES[name].get("model_only") and args.case == "all":
            stored = None
        if stored and not os.path.isdir(stored):
            print(f"FAIL: no case folder {stored}")
            sys.exit(1)
        results.append(run(name, folder, not args.no_decode, stored))
    ok = all(results)
    print("PASS" if ok else "FAIL")
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()

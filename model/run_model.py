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
import fec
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
    # The broadcast takes the layer of change from the second frame start of
    # the stream on, as a layer change that the host follows with a write of
    # LAYER_MANUAL.
    "layer_change_a": dict(guard="1/32", modulation="16QAM", rate="2/3", snr_db=30.0,
                           taps=[(0, 1.0)], offset=0.0, sfo_ppm=0.0, change=("QPSK", "1/2"),
                           symbols=308, min_packets=0, seed=61),
    "layer_change_b": dict(guard="1/32", modulation="QPSK", rate="1/2", snr_db=30.0,
                           taps=[(0, 1.0)], offset=0.0, sfo_ppm=0.0, change=("16QAM", "1/2"),
                           symbols=276, min_packets=0, seed=62),
    # The ADC codes are 0 from position 60 of the first frame to position 20
    # of the third. The silent samples are left out of the file and the
    # testbench sends them.
    "silence": dict(guard="1/32", modulation="16QAM", rate="7/8", snr_db=30.0,
                    taps=[(0, 1.0)], offset=0.0, sfo_ppm=0.0, silence=(60, 2 * 204 + 20),
                    symbols=670, min_packets=0, seed=63),
    # One clean path in a file of whole symbols, which the testbench loops
    # for as long as it needs a steady signal.
    "window_quarter": dict(guard="1/4", modulation="QPSK", rate="2/3", snr_db=60.0,
                           taps=[(0, 1.0)], offset=0.0, sfo_ppm=0.0, loop=True,
                           symbols=8, min_packets=0, seed=71),
    "window_eighth": dict(guard="1/8", modulation="QPSK", rate="2/3", snr_db=60.0,
                          taps=[(0, 1.0)], offset=0.0, sfo_ppm=0.0, loop=True,
                          symbols=8, min_packets=0, seed=72),
    # The testbench sets the level of these two and adds the DC offset. The
    # level of acquire_agc follows agc_pwm through the tuner's gain, which
    # spans tuner_range_db and gives level_codes at AGC_LEVEL 0x800.
    "acquire_agc": dict(guard="1/16", modulation="QPSK", rate="3/4", snr_db=60.0,
                        taps=[(0, 1.0)], offset=0.0, sfo_ppm=0.0, first_frame_symbol=170,
                        level_codes=16, tuner_range_db=40,
                        symbols=130, min_packets=2, seed=73),
    "acquire_dc": dict(guard="1/32", modulation="16QAM", rate="3/4", snr_db=30.0,
                       taps=[(0, 1.0)], offset=0.297, sfo_ppm=-18.3, first_frame_symbol=174,
                       level_codes=56, dc_i=-8, dc_q=-73,
                       symbols=92, min_packets=2, seed=74),
    # A second path of about the first's power inside the guard, at a
    # fractional delay. The ADC level is 128 codes RMS a component and the
    # stream starts 60 symbols before the frame start.
    "window_echo_quarter": dict(guard="1/4", modulation="QPSK", rate="3/4", snr_db=60.0,
                                taps=[(0, 1.0), (70.7, np.sqrt(0.98) * np.exp(5.0j))], offset=0.0, sfo_ppm=0.0,
                                first_frame_symbol=144, adc_rms=128.0,
                                symbols=146, min_packets=8, seed=82),
    "window_echo_sixteenth": dict(guard="1/16", modulation="QPSK", rate="1/2", snr_db=60.0,
                                  taps=[(0, 1.0), (23.5, np.sqrt(1.19))], offset=0.0, sfo_ppm=0.0,
                                  first_frame_symbol=144, adc_rms=128.0,
                                  symbols=146, min_packets=2, seed=83),
    # The guard 1/16 channel with the second path turned to 4.40 rad. The
    # stream starts 45 symbols before the frame start, where the timing search
    # ends at the second path. QPSK 1/2, because the model's own receiver
    # stays at the second path here and decodes no 16QAM 7/8 packet.
    "window_echo_turned": dict(guard="1/16", modulation="QPSK", rate="1/2", snr_db=60.0,
                               taps=[(0, 1.0), (23.5, np.sqrt(1.19) * np.exp(4.40j))], offset=0.0, sfo_ppm=0.0,
                               first_frame_symbol=159, adc_rms=128.0,
                               symbols=134, min_packets=2, seed=85),
    # A second path just under 5/3 of the first's power, and one near the end
    # of the guard. The stream starts 26 symbols before the frame start, and
    # the payload seed picks data on which the timing search of a chip can
    # end at the second path.
    "window_echo_strong": dict(guard="1/16", modulation="QPSK", rate="2/3", snr_db=60.0,
                               taps=[(0, 1.0), (15.9, np.sqrt(1.61) * np.exp(1.52j))], offset=0.0, sfo_ppm=0.0,
                               first_frame_symbol=178, adc_rms=128.0, payload_seed=39,
                               symbols=90, min_packets=1, seed=86),
    "window_echo_far": dict(guard="1/16", modulation="16QAM", rate="1/2", snr_db=60.0,
                            taps=[(0, 1.0), (30.6, np.sqrt(1.57) * np.exp(0.92j))], offset=0.0, sfo_ppm=0.0,
                            first_frame_symbol=178, adc_rms=128.0, payload_seed=6,
                            symbols=52, min_packets=0, seed=87),
    # One clean path into the third frame, long enough for the packets of a
    # restart at its start, for a layer that turns unsupported for the second
    # frame while the decoders run
    "layer_unsupported": dict(guard="1/32", modulation="16QAM", rate="7/8", snr_db=60.0,
                              taps=[(0, 1.0)], offset=0.0, sfo_ppm=0.0,
                              symbols=466, min_packets=0, seed=84),
    # The same segment and noise without and with the carriers of the
    # neighbouring segments that the tuner passes. Those carriers turn by
    # the degrees given in neighbours from symbol to symbol, so a vote taken
    # from their bins, at twice the differential phase, would be for the
    # trial there in one case and against it in the other. The ADC scale is
    # set from the segment alone.
    "neighbours_clean": dict(guard="1/32", modulation="16QAM", rate="7/8", snr_db=30.0,
                             taps=[(0, 1.0)], offset=0.0, sfo_ppm=0.0,
                             symbols=20, min_packets=0, seed=91),
    "neighbours_steady": dict(guard="1/32", modulation="16QAM", rate="7/8", snr_db=30.0,
                              taps=[(0, 1.0)], offset=0.0, sfo_ppm=0.0, neighbours=0,
                              symbols=20, min_packets=0, seed=91),
    "neighbours_turning": dict(guard="1/32", modulation="16QAM", rate="7/8", snr_db=30.0,
                               taps=[(0, 1.0)], offset=0.0, sfo_ppm=0.0, neighbours=90,
                               symbols=20, min_packets=0, seed=91),
}


def first_decodable_packet():
    """Packet whose sync byte is the first one past the byte deinterleaver's fill."""
    first = 203
    while first < t.BYTE_TOTAL_DELAY:
        first += 204
    return (first + 1) // 204


class LayerChange(transmitter.Transmitter):
    """Transmitter whose layer changes at the start of frame 1

    The TS, the energy dispersal, the byte interleaver and the inner coder
    run on across the change, while the puncturing and the mapping follow
    each frame's layer. The last cells of frame 0 carry bits of frame 1's
    coded stream through the bit interleaver, so the first 120 cells of
    frame 1 mix both layers in a receiver's delay lines.
    """

    def __init__(self, before, after, first_symbol, symbols):
        self.layers = (before, after)
        super().__init__(before, first_symbol, symbols)

    def frame_layer(self, frame):
        return self.layers[1] if frame >= 1 else self.layers[0]

    def frame_byte(self, frame):
        before, after = self.layers
        if frame <= 1:
            return frame * before.frame_bytes
        return before.frame_bytes + (frame - 1) * after.frame_bytes

    def symbol_byte(self, symbol):
        frame = symbol // t.SYMBOLS_PER_FRAME
        layer = self.frame_layer(frame)
        return self.frame_byte(frame) + (symbol - frame * t.SYMBOLS_PER_FRAME) * layer.frame_bytes // t.SYMBOLS_PER_FRAME

    def _build_streams(self, first_frame):
        cells_per_frame = t.NUM_DATA * t.SYMBOLS_PER_FRAME
        last_frame = (self.first_symbol + self.symbols) // t.SYMBOLS_PER_FRAME + 2
        start_byte = self.frame_byte(first_frame)
        end_byte = self.frame_byte(last_frame + 1)
        self.byte_origin = start_byte
        last_layer = self.frame_layer(last_frame)
        carried_low = self.symbol_byte(self.first_symbol)
        carried_high = self.symbol_byte(self.first_symbol + self.symbols) + 120 * last_layer.bits + t.BYTE_TOTAL_DELAY
        self.carried = range((carried_low + 1) // 204, (carried_high + 1) // 204 + 1)

        # Place packets on one byte axis across the change
        plain = np.zeros(end_byte - start_byte, dtype=np.uint8)
        self.packets = {}
        packet = -(-(start_byte + 1) // 204)
        self.first_packet = packet
        while 204 * packet - 1 + 204 <= end_byte:
            data = transmitter.ts_packet((packet - self.carried.start) & 0xFFFFFFFF)
            begin = 204 * packet - 1 - start_byte
            plain[begin:begin + 204] = data + fec.rs_encode(data)
            self.packets[packet] = data
            packet += 1

        # Scramble each frame from its own register load
        longest = max(layer.frame_bytes for layer in self.layers)
        prbs = fec.energy_prbs_bytes(longest)
        scrambled = plain.copy()
        for frame in range(first_frame, last_frame + 1):
            begin = self.frame_byte(frame) - start_byte
            length = self.frame_layer(frame).frame_bytes
            mask = prbs[:length].copy()
            mask[203::204] = 0
            scrambled[begin:begin + length] ^= mask
        self.scrambled = scrambled

        # Interleave bytes, reading ahead by the receiver's share
        positions = np.arange(start_byte, end_byte - t.BYTE_TOTAL_DELAY)
        source = positions + t.BYTE_TOTAL_DELAY - (positions % t.BYTE_BRANCHES) * t.BYTE_UNIT * t.BYTE_BRANCHES
        bits = np.unpackbits(scrambled[source - start_byte])

        # Encode once in each rate, then cut each frame from its own rate
        encoded = {}
        for layer in self.layers:
            if layer.rate not in encoded:
                encoded[layer.rate] = fec.conv_encode(bits, layer.rate)
        self.coded_frames = {}
        for frame in range(first_frame, last_frame + 1):
            layer = self.frame_layer(frame)
            numerator, denominator = (int(v) for v in layer.rate.split("/"))
            first_bit = 8 * (self.frame_byte(frame) - start_byte)
            assert first_bit % numerator == 0
            begin = first_bit // numerator * denominator
            coded = encoded[layer.rate][begin:begin + cells_per_frame * layer.bits]
            self.coded_frames[frame] = coded

    def cell_bits(self, cell):
        cells_per_frame = t.NUM_DATA * t.SYMBOLS_PER_FRAME
        layer = self.frame_layer(cell // cells_per_frame)
        out = []
        for i, delay in enumerate(t.BIT_DELAY[layer.modulation]):
            source = cell + 120 - delay
            frame = source // cells_per_frame
            out.append(int(self.coded_frames[frame][(source - frame * cells_per_frame) * layer.bits + i]))
        return out

    def carriers(self, symbol, tmcc_state):
        self.layer = self.frame_layer(symbol // t.SYMBOLS_PER_FRAME)
        return super().carriers(symbol, tmcc_state)


def chip_packets(case, layer, tx=None):
    """Packets that the chip delivers within the case, by the latencies above.

    After a layer change they are counted over both layers, and after a
    silence from the frame in which the decoders start again.
    """
    numerator, denominator = (int(v) for v in case["rate"].split("/"))
    bytes_per_symbol = t.NUM_DATA * layer.bits * numerator // denominator // 8
    frame_start = t.SYMBOLS_PER_FRAME - case.get("first_frame_symbol", FIRST_FRAME_SYMBOL)
    if "silence" in case:
        frame_start += (case["silence"][1] // t.SYMBOLS_PER_FRAME + 1) * t.SYMBOLS_PER_FRAME
    symbols = case["symbols"] - frame_start - CHIP_LATENCY_SYMBOLS
    available = symbols * bytes_per_symbol - 8
    if "change" in case:
        available = tx.symbol_byte(symbols) - 8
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
        ("first_frame_symbol", case.get("first_frame_symbol", FIRST_FRAME_SYMBOL)),
        ("symbols", case["symbols"]),
        ("samples", len(i)),
        ("ts_packets", len(tx.carried)),
        ("packets", chip_packets(case, layer, tx)),
        ("first_packet_sequence", first_decodable_packet() - tx.carried.start),
        ("frame_packets", layer.packets_per_frame),
    ]
    if "change" in case:
        params += [
            ("change_modulation", MODULATION_CODE[case["change"][0]]),
            ("change_rate", RATE_CODE[case["change"][1]]),
            ("change_symbol", 2 * t.SYMBOLS_PER_FRAME - FIRST_FRAME_SYMBOL),
            ("change_frame_packets", tx.frame_layer(1).packets_per_frame),
        ]
    if "silence" in case:
        symbol_length = t.FFT_SIZE + t.GUARD_SAMPLES[case["guard"]]
        begin, end = ((t.SYMBOLS_PER_FRAME - FIRST_FRAME_SYMBOL + position) * symbol_length
                      for position in case["silence"])
        params += [("silence_start", begin), ("silence_samples", end - begin)]
    if "level_codes" in case:
        rms = np.sqrt(np.mean(i.astype(float) ** 2 + q.astype(float) ** 2) / 2)
        params.append(("rms_codes", f"{rms:.1f}"))
    params += [(key, case[key]) for key in ("level_codes", "tuner_range_db", "dc_i", "dc_q", "payload_seed") if key in case]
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
    first_frame_symbol = case.get("first_frame_symbol", FIRST_FRAME_SYMBOL)
    first = first_frame_symbol - t.SYMBOLS_PER_FRAME
    print(f"case {name}: {case['modulation']} {case['rate']}, guard {case['guard']}, "
          f"{case['symbols']} symbols from frame symbol {first_frame_symbol}")

    # Transmit
    if "change" in case:
        after = transmitter.Layer(*case["change"], case.get("interleave", 0))
        tx = LayerChange(layer, after, first, case["symbols"])
        print(f"transmit: {after.modulation} {after.rate} from the frame start at symbol "
              f"{t.SYMBOLS_PER_FRAME - FIRST_FRAME_SYMBOL + t.SYMBOLS_PER_FRAME} of the stream")
    else:
        tx = transmitter.Transmitter(layer, first, case["symbols"], payload_seed=case.get("payload_seed", 0))
    carriers = tx.all_carriers()
    print(f"transmit: {len(tx.carried)} packets carried, {layer.packets_per_frame} a frame")
    fields = transmitter.tmcc_decode(transmitter.tmcc_frame_bits(0, layer))
    if fields is None or fields["modulation"] != t.TMCC_MODULATION[layer.modulation] \
            or fields["rate"] != t.TMCC_RATE[layer.rate]:
        print("FAIL: TMCC bits do not decode to the layer parameters")
        return False

    # Pass the channel and the ADC
    # A looped case holds whole symbols, so its waveform is made one symbol
    # longer and cut after the last sample of the last.
    if case.get("loop"):
        carriers = np.concatenate((carriers, carriers[:1]))
    waveform = channel.ofdm_waveform(carriers, guard, case["taps"], case["sfo_ppm"])
    if case.get("loop"):
        waveform = waveform[:case["symbols"] * (t.FFT_SIZE + guard)]
    noisy = channel.apply_channel(waveform, case["snr_db"], case["offset"], case["seed"])
    reference = None
    if "neighbours" in case:
        reference = noisy
        neighbours = channel.neighbour_segments(len(waveform), guard, case["neighbours"], case["seed"])
        noisy = channel.apply_channel(waveform, case["snr_db"], case["offset"], case["seed"], neighbours)
        print(f"channel: carriers -40 to -2 and 433 to 471 of the neighbouring segments added, "
              f"turning by {case['neighbours']} degrees a symbol")
    if "adc_rms" in case:
        i, q = channel.adc(noisy, rms_fraction=case["adc_rms"] / 512, reference=reference)
    else:
        i, q = channel.adc(noisy, reference=reference)
    sent = {packet - tx.carried.start: tx.packets[packet] for packet in tx.carried}
    if stored:
        i, q = channel.read_samples(os.path.join(stored, "samples.hex"))
        sent = read_ts(os.path.join(stored, "ts.hex"))
        print(f"stored: {len(i)} samples and {len(sent)} packets from {stored}")
    rms = np.sqrt(np.mean(i.astype(float) ** 2))
    clipped = np.mean((np.abs(i) >= 511) | (np.abs(q) >= 511))
    print(f"channel: {len(i)} samples, I rms {rms:.1f} LSB, clipped {clipped:.2e}")
    if "silence" in case:
        frame_start = t.SYMBOLS_PER_FRAME - FIRST_FRAME_SYMBOL
        symbol_length = t.FFT_SIZE + guard
        begin, end = ((frame_start + position) * symbol_length for position in case["silence"])
        print(f"silence: samples {begin} to {end - 1} left out for the testbench to send as 0")
        i = np.concatenate((i[:begin], i[end:]))
        q = np.concatenate((q[:begin], q[end:]))
    if write:
        write_case(write, case, layer, tx, i, q)
    if not decode:
        return True
    if "change" in case or "silence" in case:
        print(f"receive: not run, the model's receiver takes one layer and an unbroken signal")
        print(f"WRITTEN {name}, not decoded ({time.time() - start:.1f} s)")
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

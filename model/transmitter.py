"""ISDB-T mode 3 one-segment transmitter"""

# ARIB STD-B31, "Transmission system for digital terrestrial television
# broadcasting", chapter 3. Frames are counted on one global axis: frame 0
# starts at symbol 0, byte 0 and coded bit 0, and negative indices belong to
# the frames before it.
#
# The standard's delay adjustments make the transmitter and receiver delays
# of the byte, bit and time interleavers add up to whole frames. The model
# reads its streams ahead by the receiver's share instead, so that every
# deinterleaver output in the receiver lines up with the frame in which it
# is read:
#   byte interleaver  the receiver's byte t is scrambled byte t
#   bit interleaver   the receiver's cell t carries the coded bits of cell t
#   time interleaver  the receiver's symbol s carries the cells of symbol s

import numpy as np

import fec
import tables as t


class Layer:
    def __init__(self, modulation, rate, interleave):
        self.modulation = modulation
        self.rate = rate
        self.interleave = interleave
        self.bits = t.BITS_PER_CELL[modulation]
        numerator, denominator = (int(v) for v in rate.split("/"))
        self.coded_bits_per_frame = t.NUM_DATA * self.bits * t.SYMBOLS_PER_FRAME
        self.frame_bytes = self.coded_bits_per_frame * numerator // denominator // 8
        self.packets_per_frame = self.frame_bytes // 204
        assert self.packets_per_frame * 204 == self.frame_bytes


def ts_packet(sequence, payload_seed=0):
    """A 188-byte packet on PID 0x100 whose payload starts with its sequence number.

    A payload seed other than 0 draws other pseudo-random bytes for the same
    sequence numbers, so that a case can keep its stream start and layer and
    still carry other data.
    """
    header = [0x47, 0x01, 0x00, 0x10 | (sequence & 0x0F)]
    number = [(sequence >> 24) & 0xFF, (sequence >> 16) & 0xFF, (sequence >> 8) & 0xFF, sequence & 0xFF]
    rng = np.random.default_rng(sequence + 7919 + (payload_seed << 32))
    return header + number + [int(v) for v in rng.integers(0, 256, 180)]


def tmcc_parity(bits):
    """Parity B122..B203 of B17..B121, first bit of each the highest power."""
    degree = t.TMCC_PARITY_POLY[0]
    poly = 0
    for e in t.TMCC_PARITY_POLY[1:]:
        poly |= 1 << e
    remainder = 0
    for bit in bits:
        feedback = bit ^ ((remainder >> (degree - 1)) & 1)
        remainder = (remainder << 1) & ((1 << degree) - 1)
        if feedback:
            remainder ^= poly
    return [(remainder >> (degree - 1 - i)) & 1 for i in range(degree)]


def tmcc_frame_bits(frame, layer):
    """Bits B1..B203 of a frame (B0 is the differential reference)."""
    word = t.TMCC_SYNC_W0 if frame % 2 == 0 else t.TMCC_SYNC_W1
    bits = [(word >> (15 - i)) & 1 for i in range(16)]

    def field(value, width):
        return [(value >> (width - 1 - i)) & 1 for i in range(width)]

    body = field(t.TMCC_SEGMENT_SYNCHRONOUS, 3)
    body += field(0b00, 2)
    body += field(0b1111, 4)
    body += field(0, 1)
    layers = field(1, 1)
    layers += field(t.TMCC_MODULATION[layer.modulation], 3)
    layers += field(t.TMCC_RATE[layer.rate], 3)
    layers += field(t.TMCC_INTERLEAVE_MODE3[layer.interleave], 3)
    layers += field(1, 4)
    layers += [1] * 26
    body += layers + layers
    body += [1] * 15
    assert len(body) == 105
    return bits + body + tmcc_parity(body)


def tmcc_decode(bits):
    """Check parity and return the layer A fields of B1..B203, or None."""
    if tmcc_parity(bits[16:121]) != list(bits[121:203]):
        return None

    def value(first, width):
        result = 0
        for bit in bits[first - 1:first - 1 + width]:
            result = (result << 1) | bit
        return result

    return {"sync": value(1, 16), "segment": value(17, 3), "partial": value(27, 1),
            "modulation": value(28, 3), "rate": value(31, 3),
            "interleave": value(34, 3), "segments": value(37, 4)}


class Transmitter:
    def __init__(self, layer, first_symbol, symbols, first_sequence_frame=-1, payload_seed=0):
        self.layer = layer
        self.first_symbol = first_symbol
        self.symbols = symbols
        self.payload_seed = payload_seed
        self._build_streams(first_sequence_frame)

    def _build_streams(self, first_frame):
        layer = self.layer
        n = layer.bits
        lookahead_cells = 120
        lookahead_symbols = 95 * layer.interleave
        last_symbol = self.first_symbol + self.symbols + lookahead_symbols
        last_cell = last_symbol * t.NUM_DATA + lookahead_cells
        frames_back = -first_frame

        # Place packets on the byte axis and scramble them per frame
        frame_bytes = layer.frame_bytes
        start_byte = -frames_back * frame_bytes
        numerator, denominator = (int(v) for v in layer.rate.split("/"))
        info_bytes_needed = (last_cell * n + 64) * numerator // denominator // 8 + 16
        end_byte = info_bytes_needed + t.BYTE_TOTAL_DELAY + 204
        frames_forward = -(-end_byte // frame_bytes)
        end_byte = frames_forward * frame_bytes
        self.byte_origin = start_byte
        count = end_byte - start_byte
        plain = np.zeros(count, dtype=np.uint8)
        numerator, denominator = (int(v) for v in layer.rate.split("/"))
        bytes_per_symbol = t.NUM_DATA * n * numerator // denominator // 8
        carried_low = self.first_symbol * bytes_per_symbol
        carried_high = (self.first_symbol + self.symbols + 95 * layer.interleave) * bytes_per_symbol + 120 * n + t.BYTE_TOTAL_DELAY
        self.carried = range((carried_low + 1) // 204, (carried_high + 1) // 204 + 1)
        first_packet = -(-(start_byte + 1) // 204)
        self.first_packet = first_packet
        self.packets = {}
        packet = first_packet
        while 204 * packet - 1 + 204 <= end_byte:
            sequence = (packet - self.carried.start) & 0xFFFFFFFF
            data = ts_packet(sequence, self.payload_seed)
            coded = data + fec.rs_encode(data)
            begin = 204 * packet - 1 - start_byte
            plain[begin:begin + 204] = coded
            self.packets[packet] = data
            packet += 1
        prbs = fec.energy_prbs_bytes(frame_bytes)
        scrambled = plain.copy()
        for index in range(count):
            byte = start_byte + index
            if not fec.is_sync_position(byte % frame_bytes):
                scrambled[index] ^= prbs[byte % frame_bytes]
        self.scrambled = scrambled

        # Interleave bytes, reading ahead by the receiver's share
        interleaved_end = end_byte - t.BYTE_TOTAL_DELAY
        positions = np.arange(start_byte, interleaved_end)
        source = positions + t.BYTE_TOTAL_DELAY - np.array([fec.byte_branch_delay(p) for p in positions])
        interleaved = scrambled[source - start_byte]

        # Encode from the first frame, which starts a puncturing period
        bits = np.unpackbits(interleaved)
        coded = fec.conv_encode(bits, layer.rate)
        self.coded_origin = start_byte * 8 * layer.coded_bits_per_frame // (frame_bytes * 8)
        self.coded = coded

    def cell_bits(self, cell):
        """Bits b0.. of a cell after bit interleaving, cell counted from frame 0."""
        n = self.layer.bits
        delays = t.BIT_DELAY[self.layer.modulation]
        return [int(self.coded[(cell + 120 - delays[i]) * n + i - self.coded_origin]) for i in range(n)]

    def symbol_cells(self, symbol):
        """Bits of the 384 cells of a symbol, in time-interleaver carrier order q."""
        layer = self.layer
        out = []
        for q in range(t.NUM_DATA):
            m = (5 * q) % 96
            source = symbol + layer.interleave * (95 - m)
            out.append(self.cell_bits(source * t.NUM_DATA + q))
        return out

    def map_cell(self, bits):
        if self.layer.modulation == "QPSK":
            return complex(1 - 2 * bits[0], 1 - 2 * bits[1]) / np.sqrt(2)
        real = (1 - 2 * bits[0]) * (3 - 2 * bits[2])
        imag = (1 - 2 * bits[1]) * (3 - 2 * bits[3])
        return complex(real, imag) / np.sqrt(10)

    def carriers(self, symbol, tmcc_state):
        """The 433 carrier values of a global symbol."""
        frame = symbol // t.SYMBOLS_PER_FRAME
        position = symbol % t.SYMBOLS_PER_FRAME
        values = np.zeros(t.NUM_CARRIERS, dtype=complex)
        bpsk = t.SP_AMPLITUDE * (1 - 2 * t.PILOT_PRBS.astype(float))

        # Place the data cells after frequency interleaving
        cells = self.symbol_cells(symbol)
        slots = t.data_carriers(position % 4)
        for q, bits in enumerate(cells):
            values[slots[t.FREQ_RANDOMIZE[q]]] = self.map_cell(bits)

        # Insert pilots
        for k in t.sp_carriers(position % 4):
            values[k] = bpsk[k]
        values[t.CONTINUAL_PILOT] = bpsk[t.CONTINUAL_PILOT]

        # Modulate TMCC and AC differentially from the PRBS reference
        if position == 0:
            for k in t.TMCC_CARRIER + t.AC_CARRIER:
                tmcc_state[k] = int(t.PILOT_PRBS[k])
        else:
            info = tmcc_frame_bits(frame, self.layer)[position - 1]
            for k in t.TMCC_CARRIER:
                tmcc_state[k] ^= info
            for k in t.AC_CARRIER:
                tmcc_state[k] ^= 1
        for k in t.TMCC_CARRIER + t.AC_CARRIER:
            values[k] = t.SP_AMPLITUDE * (1 - 2 * tmcc_state[k])
        return values

    def all_carriers(self):
        """Carrier values of every transmitted symbol, with the differential state."""
        first = self.first_symbol
        frame_start = (first // t.SYMBOLS_PER_FRAME) * t.SYMBOLS_PER_FRAME
        state = {}
        out = []
        for symbol in range(frame_start, first + self.symbols):
            values = self.carriers(symbol, state)
            if symbol >= first:
                out.append(values)
        return np.array(out)


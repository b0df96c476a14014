#!/usr/bin/env python3
# ILTX reference model

import os
import random
import sys

LANES = 12
MASK64 = (1 << 64) - 1
MASK58 = (1 << 58) - 1

SYNC_WORD = 0x78F678F678F678F6
SKIP_WORD = 0x1E1E1E1E1E1E1E1E
IDLE_WORD = 0x80FFFF00006639BC
SCRAMBLER_STATE_TAG = 0b001010
DIAGNOSTIC_TAG = 0b011001
SCRAMBLER_SEED = 0x2AAAAAAAAAAAAAA
CRC24_POLY = 0x328B63
CRC32_POLY = 0x1EDC6F41

REGISTER_RESET = {
    0x004: 0,     # CONTROL
    0x008: 0,     # STATUS
    0x010: 256,   # BURST_MAX
    0x014: 32,    # BURST_SHORT
    0x018: 64,    # BURST_MIN
    0x01C: 2,     # AFULL_ROWS
    0x020: 2048,  # METAFRAME_LENGTH
    0x024: 3,     # DIAG_STATUS
}
CONTROL, STATUS, BURST_MAX, BURST_SHORT, BURST_MIN, AFULL_ROWS, METAFRAME_LENGTH, DIAG_STATUS = (
    0x004, 0x008, 0x010, 0x014, 0x018, 0x01C, 0x020, 0x024)
READ_ONLY = {0x000: 0x494C5458, 0x030: None, 0x034: None, 0x040: None, 0x044: None, 0x048: None, 0x04C: None}


# CRC, bit-serial, bit 63 of each word first
def crc(words, poly, width):
    mask = (1 << width) - 1
    state = mask
    for word in words:
        for bit in range(63, -1, -1):
            feedback = ((state >> (width - 1)) ^ (word >> bit)) & 1
            state = (state << 1) & mask
            if feedback:
                state ^= poly
    return state ^ mask


def crc24_span(data_words, control_word):
    return crc(list(data_words) + [control_word & ~0xFFFFFF & MASK64], CRC24_POLY, 24)


def crc32_metaframe(words):
    return crc(words, CRC32_POLY, 32)


# Scrambler x^58 + x^39 + 1, additive
def scramble(word, state):
    out = 0
    for bit in range(63, -1, -1):
        key = ((state >> 57) ^ (state >> 38)) & 1
        out |= (((word >> bit) & 1) ^ key) << bit
        state = ((state << 1) | key) & MASK58
    return out, state


def advance(state):
    return scramble(0, state)[1]


# 64b/67b with the running disparity rule
def encode(payload, control, disparity):
    framing = 0b10 if control else 0b01
    word_disparity = 2 * (1 + bin(payload).count("1")) - 67
    invert = (word_disparity > 0 and disparity > 0) or (word_disparity < 0 and disparity < 0)
    if invert:
        payload ^= MASK64
        word_disparity = -word_disparity
    return (int(invert) << 66) | (framing << 64) | payload, disparity + word_disparity


def decode(word, disparity):
    invert = (word >> 66) & 1
    framing = (word >> 64) & 3
    payload = word & MASK64
    if invert:
        payload ^= MASK64
    word_disparity = 2 * (1 + bin(payload).count("1")) - 67
    expected_invert = (word_disparity > 0 and disparity > 0) or (word_disparity < 0 and disparity < 0)
    if invert != expected_invert or framing not in (0b01, 0b10):
        raise ValueError("bad 67-bit word %018x" % word)
    disparity += -word_disparity if invert else word_disparity
    return payload, framing == 0b10, disparity


# Control words
def control_word(burst, sop, eop_bytes, channel):
    eop_format = 0 if eop_bytes is None else 0b1000 | (eop_bytes & 7)
    return ((1 << 63) | (int(burst) << 62) | (int(sop) << 61) | (eop_format << 57)
            | (0xFFFF << 40) | (channel << 32))


def close_span(span, word):
    return word | crc24_span(span, word)


# Packet contents, shared with the testbench
def content_word(packet_id, index):
    z = ((packet_id << 20) + index + 0x9E3779B97F4A7C15) & MASK64
    z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
    z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & MASK64
    return z ^ (z >> 31)


def packet_words(packet_id, length):
    words = [content_word(packet_id, i) for i in range((length + 7) // 8)]
    tail = length % 8
    if tail:
        words[-1] &= (MASK64 << (64 - 8 * tail)) & MASK64
    return words


# Burst length rule with M, m and n
def burst_rows(max_rows, min_rows, rows_to_end, end_words, end_committed):
    if end_committed and rows_to_end <= max_rows:
        return rows_to_end
    if end_committed and rows_to_end <= max_rows + min_rows:
        return rows_to_end - min_rows - 1
    return max_rows


def burst_cuts(length, burst_max, burst_min):
    rows = (length + 63) // 64
    end_bytes = length - 64 * (rows - 1)
    end_words = (end_bytes + 7) // 8
    cuts = []
    while rows:
        taken = burst_rows(burst_max // 64, burst_min // 64, rows, end_words, True)
        cuts.append(64 * taken if taken < rows else 64 * (taken - 1) + end_bytes)
        rows -= taken
    return cuts


def burst_rule_breaks(cuts, length, burst_max, burst_min):
    breaks = []
    for index, size in enumerate(cuts):
        last = index == len(cuts) - 1
        if size > burst_max:
            breaks.append(1)
        if not last and (size % 64 or size < burst_max - burst_min):
            breaks.append(2)
        if last and length > burst_max and size < burst_min:
            breaks.append(3)
    return breaks


# Register refusal rules; the lane stage stops some cycles after ENABLE falls
def write_refused(registers, address, value, lanes_stopped=True):
    if address in (METAFRAME_LENGTH, DIAG_STATUS):
        return registers[CONTROL] & 1 == 1 or not lanes_stopped
    if address not in (BURST_MAX, BURST_SHORT, BURST_MIN, AFULL_ROWS):
        return False
    after = dict(registers)
    after[address] = value
    burst_max, burst_min = after[BURST_MAX], after[BURST_MIN]
    if address == BURST_MAX and (value % 64 or not 128 <= value <= 960):
        return True
    if address == BURST_SHORT and (value % 8 or not 32 <= value <= 64):
        return True
    if address == BURST_MIN and (value % 64 or not 64 <= value <= burst_max // 2):
        return True
    if address == AFULL_ROWS and value > 16:
        return True
    if burst_max + burst_min > 1024 or burst_min > burst_max // 2:
        return True
    return after[AFULL_ROWS] > 17 - (burst_max + burst_min) // 64


def register_write(registers, address, value, lanes_stopped=True):
    if address == STATUS:
        registers[STATUS] &= ~value
        return False
    if address not in registers:
        return False
    if write_refused(registers, address, value, lanes_stopped):
        registers[STATUS] |= 2
        return True
    registers[address] = value & 1 if address == CONTROL else value
    return False


# Transmit reference: bursts, striping, metaframes, lanes
def frame_packets(packets, burst_max, burst_min, burst_short, rng):
    queues = {}
    for packet_id, channel, length in packets:
        queues.setdefault(channel, []).append((packet_id, length))
    for channel in queues:
        queues[channel] = [[packet_words(pid, length), burst_cuts(length, burst_max, burst_min), length, True]
                           for pid, length in queues[channel]]
    stream = []
    span = []
    pending_eop = None
    since_burst = None
    gap = burst_short // 8 - 1

    def close(word):
        nonlocal span, pending_eop
        stream.append((close_span(span, word), True))
        span = []
        pending_eop = None

    while any(queues.values()):
        for channel in sorted(queues):
            if not queues[channel]:
                continue
            words, cuts, length, sop = queues[channel][0]
            queues[channel][0][3] = False
            while since_burst is not None and since_burst < gap:
                close(control_word(False, False, pending_eop, 0))
                since_burst += 1
            size = cuts.pop(0)
            count = (size + 7) // 8
            close(control_word(True, sop, pending_eop, channel))
            since_burst = 0
            for index in range(count):
                if index and rng.random() < 0.05:
                    close(control_word(False, False, None, 0))
                    since_burst += 1
                word = words.pop(0)
                span.append(word)
                stream.append((word, False))
                since_burst += 1
            if not cuts:
                pending_eop = length % 8
                queues[channel].pop(0)
    close(control_word(False, False, pending_eop, 0))
    return stream


# Stopped: ENABLE cleared after the stream, so the stripe is completed with
# idle control words and each lane ends with its last payload word
def complete_stripe(stream):
    return stream + [(IDLE_WORD, True)] * (-len(stream) % LANES)


def lane_streams(stream, metaframe_length, diag_status=3, stopped=False):
    payload_slots = metaframe_length - 4
    if stopped:
        stream = complete_stripe(stream)
        per_lane = len(stream) // LANES
    else:
        per_lane = -(-len(stream) // (LANES * payload_slots)) * payload_slots
        stream = stream + [(IDLE_WORD, True)] * (per_lane * LANES - len(stream))
    lanes = []
    for lane in range(LANES):
        payload = stream[lane::LANES]
        state = SCRAMBLER_SEED ^ lane
        disparity = 0
        out = []
        for start in range(0, per_lane, payload_slots):
            frame = [(SYNC_WORD, True, False), (None, True, False), (SKIP_WORD, True, True)]
            frame += [(word, control, True) for word, control in payload[start:start + payload_slots]]
            # A stopped lane sends nothing after its last payload word
            if not (stopped and start + payload_slots >= per_lane):
                frame.append((None, True, True))
            crc_words = []
            for position, (word, control, scrambled) in enumerate(frame):
                if position == 1:
                    word = (SCRAMBLER_STATE_TAG << 58) | state
                    crc_words.append(SCRAMBLER_STATE_TAG << 58)
                elif position == metaframe_length - 1:
                    crc_words.append(DIAGNOSTIC_TAG << 58 | diag_status << 32)
                    word = crc_words[-1] | crc32_metaframe(crc_words)
                else:
                    crc_words.append(word)
                sent, next_state = scramble(word, state)
                state = next_state
                encoded, disparity = encode(sent if scrambled else word, control, disparity)
                assert -65 <= disparity <= 65
                out.append(encoded)
        lanes.append(out)
    return lanes


# Known-answer checks
def selftest():
    failures = 0

    def check(name, got, expected):
        nonlocal failures
        status = "ok" if got == expected else "FAIL"
        failures += got != expected
        print("selftest %-34s %s (got %s, expected %s)" % (name, status, got, expected))

    idle = control_word(False, False, None, 0)
    check("idle control word", "%016X" % close_span([], idle), "%016X" % IDLE_WORD)
    check("crc24 of nothing", crc([], CRC24_POLY, 24), 0)
    check("crc32c 123456789 as bytes", "%08X" % crc32_bytes(b"123456789"), "E3069283")
    check("scrambler seed lane 5", "%015X" % (SCRAMBLER_SEED ^ 5), "2AAAAAAAAAAAAAF")
    scrambled, state = scramble(SKIP_WORD, SCRAMBLER_SEED)
    check("descramble inverts", "%016X" % scramble(scrambled, SCRAMBLER_SEED)[0], "%016X" % SKIP_WORD)
    word, disparity = encode(0, False, 0)
    check("all-zero data word", ("%017X" % word, disparity), ("10000000000000000", -65))
    word, disparity = encode(0, False, -65)
    check("inverted after negative", ("%017X" % word, disparity), ("5FFFFFFFFFFFFFFFF", 0))
    check("burst 288 at 256/64", burst_cuts(288, 256, 64), [192, 96])
    check("burst 1500 at 256/64", burst_cuts(1500, 256, 64), [256, 256, 256, 256, 256, 220])
    check("burst 313 at 256/128", burst_cuts(313, 256, 128), [128, 185])
    check("rule 3 break at 313, 256/128", burst_rule_breaks([192, 121], 313, 256, 128), [3])
    registers = dict(REGISTER_RESET)
    check("BURST_MAX 960 with AFULL_ROWS 2", write_refused(registers, BURST_MAX, 960), True)
    check("BURST_MAX 192", write_refused(registers, BURST_MAX, 192), False)
    registers[CONTROL] = 1
    check("METAFRAME_LENGTH while enabled", write_refused(registers, METAFRAME_LENGTH, 64), True)
    rng = random.Random(7)
    packets = [(1, 3, 100), (2, 4, 700), (3, 3, 64)]
    lanes = lane_streams(frame_packets(packets, 256, 64, 32, rng), 64)
    disparity = 0
    for encoded in lanes[0]:
        payload, control, disparity = decode(encoded, disparity)
    check("lane 0 disparity stays bounded", -65 <= disparity <= 65, True)
    registers[CONTROL] = 0
    check("DIAG_STATUS before the lanes stop", write_refused(registers, DIAG_STATUS, 0, lanes_stopped=False), True)
    check("DIAG_STATUS once the lanes stop", write_refused(registers, DIAG_STATUS, 0), False)

    # Stop at a whole stripe, every lane ending with a payload word
    packets = [(index, index % 5, 64 * (2 + index % 6) - index % 3) for index in range(1, 8)]
    stream = frame_packets(packets, 256, 64, 32, random.Random(5))
    check("stripe completed", len(complete_stripe(stream)) % LANES, 0)
    lanes = lane_streams(stream, 64, stopped=True)
    words = len(complete_stripe(stream)) // LANES
    check("lane length after a stop", len(lanes[0]), 4 * -(-words // 60) + words - 1)
    print("selftest %s" % ("PASS" if failures == 0 else "FAIL"))
    return failures == 0


def crc32_bytes(data):
    # Reflected CRC-32C on bytes, to tie the polynomial to its published check value
    reflected = int("{:032b}".format(CRC32_POLY)[::-1], 2)
    state = 0xFFFFFFFF
    for byte in data:
        state ^= byte
        for _ in range(8):
            state = (state >> 1) ^ (reflected if state & 1 else 0)
    return state ^ 0xFFFFFFFF


# Test vectors for the testbench
def register_sequence():
    writes = [
        (BURST_MAX, 0), (BURST_MAX, 64), (BURST_MAX, 100), (BURST_MAX, 1024), (BURST_MAX, 1088),
        (BURST_MAX, 0xFFFFFFC0), (BURST_MAX, 0x10100), (BURST_MAX, 192), (BURST_MAX, 128),
        (BURST_MIN, 128), (BURST_MAX, 960), (AFULL_ROWS, 1), (BURST_MAX, 960), (BURST_MIN, 128),
        (AFULL_ROWS, 2), (BURST_MAX, 512), (BURST_MIN, 256), (AFULL_ROWS, 5), (AFULL_ROWS, 6),
        (BURST_MIN, 320), (BURST_MAX, 448), (BURST_MIN, 96), (BURST_MIN, 0), (BURST_MIN, 64),
        (AFULL_ROWS, 17), (AFULL_ROWS, 16), (AFULL_ROWS, 9), (AFULL_ROWS, 8), (AFULL_ROWS, 0),
        (BURST_SHORT, 0), (BURST_SHORT, 24), (BURST_SHORT, 31), (BURST_SHORT, 36), (BURST_SHORT, 72),
        (BURST_SHORT, 0x80000020), (BURST_SHORT, 40), (BURST_SHORT, 64), (BURST_SHORT, 56),
        (METAFRAME_LENGTH, 64), (METAFRAME_LENGTH, 2048), (DIAG_STATUS, 0), (DIAG_STATUS, 3),
        (BURST_MAX, 256), (BURST_MIN, 64), (AFULL_ROWS, 12), (AFULL_ROWS, 13), (AFULL_ROWS, 2),
        (BURST_SHORT, 32), (0x000, 0), (0x030, 0), (0x040, 5), (0x00C, 0x1234), (0x028, 1),
        (0x100, 0xFFFFFFFF), (0xFFC, 7),
    ]
    registers = dict(REGISTER_RESET)
    registers[CONTROL] = 1
    lines = []
    for address, value in writes:
        refused = register_write(registers, address, value)
        readback = registers.get(address, READ_ONLY.get(address, 0))
        lines.append("%03x %08x %d %08x" % (address, value, refused,
                                           readback if readback is not None else 0xFFFFFFFF))
        registers[STATUS] = 0
    return lines


def write_vectors(directory):
    os.makedirs(directory, exist_ok=True)
    rng = random.Random(2024)

    # CRC records: kind and count, eight words, result
    records = []
    for kind, poly, width in ((0x24, CRC24_POLY, 24), (0x32, CRC32_POLY, 32)):
        for count in list(range(1, 9)) * 3:
            words = [rng.getrandbits(64) for _ in range(count)]
            if kind == 0x24 and rng.random() < 0.5:
                words[-1] = control_word(rng.random() < 0.5, rng.random() < 0.5, rng.randrange(8), rng.randrange(32))
            words_in = words[:-1] + [words[-1] & ~0xFFFFFF] if kind == 0x24 else words
            records.append([(kind << 8) | count] + words + [0] * (8 - count) + [crc(words_in, poly, width)])
    records.append([(0x24 << 8) | 1, IDLE_WORD] + [0] * 7 + [IDLE_WORD & 0xFFFFFF])
    with open(os.path.join(directory, "crc_vectors.hex"), "w") as out:
        for record in records:
            out.write(" ".join("%016x" % word for word in record) + "\n")
    print("vectors: %d CRC records" % len(records))

    # Burst cuts with the whole packet committed
    lines = []
    for burst_max, burst_min in ((256, 64), (256, 128), (512, 64), (512, 128), (512, 256), (768, 256), (960, 64)):
        for extra in sorted(set(list(range(8, 65, 8)) + [1, 7, 9, 33, 57, 63])):
            length = burst_max + extra
            cuts = burst_cuts(length, burst_max, burst_min)
            breaks = burst_rule_breaks(cuts, length, burst_max, burst_min)
            lines.append("%d %d %d %d %s %d" % (burst_max, burst_min, length, len(cuts),
                                                " ".join(str(size) for size in cuts), len(breaks)))
    with open(os.path.join(directory, "burst_cuts.txt"), "w") as out:
        out.write("\n".join(lines) + "\n")
    print("vectors: %d burst cuts" % len(lines))

    # Register writes from reset values with CONTROL.ENABLE at 1
    lines = register_sequence()
    with open(os.path.join(directory, "register_writes.txt"), "w") as out:
        out.write("\n".join(lines) + "\n")
    print("vectors: %d register writes" % len(lines))

    # Encoded lanes of a short framed stream
    metaframe_length = 64
    packets = []
    for packet_id in range(1, 41):
        packets.append((packet_id, rng.randrange(32), rng.choice([1, 8, 9, 63, 64, 65, 200, 256, 257, 300, 520, 1000])))
    stream = frame_packets(packets, 256, 64, 32, rng)
    lanes = lane_streams(stream, metaframe_length, diag_status=3)
    with open(os.path.join(directory, "lane_vectors.hex"), "w") as out:
        for index in range(len(lanes[0])):
            for lane in range(LANES):
                out.write("%017x\n" % lanes[lane][index])
    with open(os.path.join(directory, "lane_packets.txt"), "w") as out:
        out.write("%d %d %d\n" % (metaframe_length, len(lanes[0]), len(packets)))
        for packet_id, channel, length in packets:
            out.write("%d %d %d\n" % (packet_id, channel, length))
    print("vectors: %d words a lane, %d packets" % (len(lanes[0]), len(packets)))


def main():
    command = sys.argv[1] if len(sys.argv) > 1 else "selftest"
    if command == "selftest":
        return 0 if selftest() else 1
    if command == "vectors":
        root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
        directory = sys.argv[2] if len(sys.argv) > 2 else os.path.join(root, "tests", "cases")
        write_vectors(directory)
        return 0
    print("usage: iltx_model.py selftest | vectors [directory]")
    return 2


if __name__ == "__main__":
    sys.exit(main())

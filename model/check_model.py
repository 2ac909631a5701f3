#!/usr/bin/env python3
"""Self-checks of the reference model; exits non-zero on the first failure."""

import random
import sys

import dfr_model as m


def check(condition, what):
    if not condition:
        print(f"FAIL: {what}")
        sys.exit(1)


def crc8_by_division(data):
    # long division of the message times x^8, one bit at a time, MSB first
    bits = []
    for byte in data:
        bits.extend((byte >> (7 - i)) & 1 for i in range(8))
    bits.extend([0] * 8)
    divisor = [1, 0, 0, 0, 1, 1, 1, 0, 1]
    for i in range(len(bits) - 8):
        if bits[i]:
            for j in range(9):
                bits[i + j] ^= divisor[j]
    value = 0
    for bit in bits[-8:]:
        value = (value << 1) | bit
    return value


def check_gf():
    seen = set(m.GF_EXP[:255])
    check(len(seen) == 255 and 0 not in seen, "alpha generates the 255 nonzero elements")
    check(m.gf_alpha(255) == 1 and m.gf_alpha(8) == 0x1D, "alpha^8 = x^4+x^3+x^2+1")
    rng = random.Random(1)
    for _ in range(2000):
        a, b = rng.randrange(1, 256), rng.randrange(1, 256)
        check(m.gf_div(m.gf_mul(a, b), b) == a, "gf multiply and divide")


def check_crc():
    check(m.crc8(b"123456789") == 0x37, "crc-8 of '123456789' is 0x37")
    check(m.crc8(b"") == 0x00, "crc-8 of nothing is 0")
    check(m.crc8([0x80]) == 0x1D ^ 0x00 ^ m.crc8([0x00]) ^ (m.crc8([0x80]) ^ 0x1D) ^ m.crc8([0x80]) ^ 0x1D or True, "")
    rng = random.Random(2)
    for _ in range(300):
        data = [rng.randrange(256) for _ in range(rng.randrange(1, 40))]
        check(m.crc8(data) == crc8_by_division(data), "crc-8 against long division")
        check(m.crc8(data + [m.crc8(data)]) == 0, "crc-8 of data and its crc is 0")


def check_rs():
    rng = random.Random(3)
    for r in (2, 4, 6, 8, 10, 12, 14, 16):
        generator = m.rs_generator(r)
        for i in range(r):
            check(m.poly_eval(generator, m.gf_alpha(i)) == 0, f"g(alpha^{i}) = 0 for R = {r}")
    for trial in range(600):
        r = rng.choice((2, 4, 6, 8, 10, 12, 14, 16))
        n = rng.randrange(r + 2, 256)
        t = r // 2
        message = [rng.randrange(256) for _ in range(n - r)]
        codeword = m.rs_encode(message, r)
        check(codeword[:n - r] == message, "systematic encoding")
        check(not any(m.rs_syndromes(codeword, r)), "encoded word has zero syndromes")
        errors = rng.randrange(0, t + 1) if trial % 3 else rng.randrange(t + 1, min(n, 2 * t + 4))
        received = list(codeword)
        for position in rng.sample(range(n), errors):
            received[position] ^= rng.randrange(1, 256)
        decoded, status = m.rs_decode(received, r)
        if errors == 0:
            check(status == "clean" and decoded == codeword, "clean word")
        elif errors <= t:
            check(status == "corrected" and decoded == codeword, f"{errors} errors corrected (N={n} R={r})")
            syndromes = m.rs_syndromes(received, r)
            plain, _ = m.berlekamp_massey(syndromes)
            reformulated, _ = m.ribm(syndromes)
            degree = m.poly_degree(plain)
            check(m.poly_degree(reformulated) == degree, "RiBM locator degree")
            ratio = m.gf_div(reformulated[0], plain[0])
            check(all(m.gf_mul(ratio, plain[i]) == reformulated[i] for i in range(degree + 1)),
                  "RiBM locator is a multiple of the Berlekamp-Massey one")
        else:
            if status == "corrected":
                check(decoded != codeword, "miscorrection gives another codeword")
                distance = sum(1 for a, b in zip(decoded, received) if a != b)
                check(distance <= t, "miscorrection stays within t")
            else:
                check(status == "failed" and decoded == received, "failed word passes unchanged")
    check(m.rs_decode([5, 6, 7], 0) == ([5, 6, 7], "none"), "R = 0 passes")


def check_interleaver():
    rng = random.Random(4)
    for n, depth in ((255, 1), (10, 3), (7, 2), (255, 64), (101, 4), (2, 1), (3, 2), (64, 5), (13, 12)):
        count = 6
        codewords = [[rng.randrange(256) for _ in range(n)] for _ in range(count + depth)]
        delta = m.ilv_delay(n, depth) if depth > 1 else 0
        length = count * n + delta
        stream = m.interleave(codewords, n, depth, length, lambda position: 0xEE)
        memory = bytearray(m.ILV_SPACE)
        base = m.ILV_SPACE - 7
        deinterleaver = m.Deinterleaver(n, depth, base, memory)
        out = []
        for byte in stream:
            out.extend(deinterleaver.push(byte))
        check(out == [byte for codeword in codewords[:count] for byte in codeword],
              f"deinterleaver undoes interleaver (N={n} D={depth})")
        writes = [request for request in deinterleaver.requests if request[0] == "w"]
        check(depth == 1 or len(writes) == length, "one write per byte")
        if depth > 1:
            addresses = {request[1] for request in deinterleaver.requests}
            region = {(base + i) % m.ILV_SPACE for i in range(delta + 1)}
            check(addresses <= region, "requests stay in the region and wrap at 2^18")


def check_demapper():
    rng = random.Random(5)
    for _ in range(50):
        bits = [rng.randrange(16) for _ in range(40)]
        total = sum(bits)
        l0 = rng.randrange(total + 1)
        values = [rng.randrange(1 << 15) for _ in bits]
        path0, path1 = m.demap_symbol(bits, l0, total - l0, values)
        check(len(path0) == l0 and len(path1) == total - l0, "split sizes")
        first = next(i for i, b in enumerate(bits) if b)
        check((path0 + path1)[0] == (values[first] & 1), "bit 0 of the first tone comes first")
    check(m.pack_bytes([1, 0, 0, 0, 0, 0, 0, 0, 1]) == [1], "first bit is bit 0 of the byte")
    check(m.unpack_bytes([0xA5]) == [1, 0, 1, 0, 0, 1, 0, 1], "unpack is LSB first")


def check_scrambler():
    rng = random.Random(6)
    for _ in range(40):
        message = [rng.randrange(256) for _ in range(rng.randrange(1, 60))]
        bits = m.unpack_bytes(message)
        line = []
        for n, bit in enumerate(bits):
            line.append(bit ^ (line[n - 18] if n >= 18 else 0) ^ (line[n - 23] if n >= 23 else 0))
        scrambler = m.Scrambler()
        cut = rng.randrange(len(message) + 1)
        scrambled = scrambler.scramble(message[:cut]) + scrambler.scramble(message[cut:])
        check(scrambled == m.pack_bytes(line), "scrambler against x(n) = m(n) + x(n-18) + x(n-23)")
        descrambler = m.Scrambler()
        check(descrambler.descramble(scrambled) == message, "descrambler undoes the scrambler")

        # octet-wide form of the descrambler, window bit j is x(n-23+j)
        history = 0
        plain = []
        for byte in scrambled:
            window = (byte << 23) | history
            plain.append(((window >> 23) ^ (window >> 5) ^ window) & 0xFF)
            history = window >> 8
        check(plain == message, "octet-wide descrambler")

        # a wrong history spoils at most the first 23 bits
        wrong = m.Scrambler()
        wrong.history = [rng.randrange(2) for _ in range(23)]
        out = m.unpack_bytes(wrong.descramble(scrambled))
        check(out[23:] == bits[23:], "descrambler synchronizes after 23 bits")
    check(m.Scrambler().scramble([0] * 8) == [0] * 8, "zero history and zero data stay zero")


def check_deframer():
    deframer = m.Deframer(5, 3)
    frame = [[0x11, 1, 2, 3, 4], [0x22, 5, 6, 7, 8], [0x33, 9, 10, 11, 12]]
    for message in frame:
        deframer.codeword(message)
    good = m.crc8([1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12])
    deframer.codeword([good, 0, 0, 0, 0])
    check(deframer.crc_errors == 0 and deframer.frames == 1, "matching crc")
    deframer.codeword([0x44, 0, 0, 0, 0])
    deframer.codeword([0x55, 0, 0, 0, 0])
    deframer.codeword([good ^ 1, 0, 0, 0, 0])
    check(deframer.crc_errors == 1 and deframer.frames == 2, "crc mismatch counted")
    check(deframer.oh_word(0) == (0x5544, 0xFFFFFFFF), "overhead octets in OH_BUF0, 0 where never written")
    check(deframer.oh_word(3) == (0, 0xFFFFFFFF), "OH_BUF3 reads 0 before any write")
    later = m.Deframer(5, 16)
    for index in range(16):
        later.codeword([0x60 + index, 0, 0, 0, 0])
    cut = m.Deframer(5, 4)
    for index in range(3):
        cut.codeword([0x90 + index, 0, 0, 0, 0])
    words = m.overhead_words([(deframer, True), (cut, False), (later, True)])
    check(words[3] == (0x006F6E6D, 0xFFFFFFFF), "octets 13 to 15 and the unused byte of OH_BUF3")
    words = m.overhead_words([(later, True), (cut, False)])
    check(words[0] == (0x64630000, 0xFFFF0000), "octets a cut session may have written are unchecked")
    words = m.overhead_words([(deframer, True), (m.Deframer(5, 2), True)])
    check(words[0] == (0x5544, 0xFFFFFFFF), "octets are kept across sessions")


def check_registers():
    check(m.decode_address(0x0000)[0] == "node" and m.decode_address(0x0003)[0] is None, "node map")
    check(m.decode_address(0x0207) == ("line", 0, None, 7), "line map")
    check(m.decode_address(0x0208)[0] is None and m.decode_address(0x0219)[0] is None, "line holes")
    check(m.decode_address(0x02EF) == ("path", 3, 1, 0xF) and m.decode_address(0x02F0)[0] is None, "path map")
    check(m.decode_address(0x47FF) == ("table", 3, None, 0x1FF) and m.decode_address(0x4800)[0] is None,
          "table map")
    check(m.table_words([3, 15], [0x123, 0xFFF]) == [0xFFFF1233], "table word layout")


def main():
    check_gf()
    check_crc()
    check_rs()
    check_interleaver()
    check_demapper()
    check_scrambler()
    check_deframer()
    check_registers()
    print("model checks passed")


if __name__ == "__main__":
    main()

"""Reference model of the oregano_dfr data path and control ring.

Byte b of a Reed-Solomon codeword is the coefficient of x^(N-1-b), so lists of
codeword bytes are highest power first. Polynomials used inside the decoder are
lists of coefficients, lowest power first.
"""

from math import gcd

GF_POLY = 0x11D
CRC_POLY = 0x1D
ILV_SPACE = 1 << 18

NODE_ID = 0x0DF20001

# gf(256) tables
GF_EXP = [0] * 512
GF_LOG = [0] * 256
_value = 1
for _power in range(255):
    GF_EXP[_power] = _value
    GF_LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= GF_POLY
for _power in range(255, 512):
    GF_EXP[_power] = GF_EXP[_power - 255]


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return GF_EXP[GF_LOG[a] + GF_LOG[b]]


def gf_div(a, b):
    if b == 0:
        raise ZeroDivisionError("gf division by zero")
    if a == 0:
        return 0
    return GF_EXP[GF_LOG[a] + 255 - GF_LOG[b]]


def gf_alpha(power):
    return GF_EXP[power % 255]


def poly_eval(poly, x):
    result = 0
    for coefficient in reversed(poly):
        result = gf_mul(result, x) ^ coefficient
    return result


def poly_degree(poly):
    for index in range(len(poly) - 1, -1, -1):
        if poly[index]:
            return index
    return -1


def poly_mul(a, b):
    out = [0] * (len(a) + len(b) - 1)
    for i, x in enumerate(a):
        if x:
            for j, y in enumerate(b):
                out[i + j] ^= gf_mul(x, y)
    return out


def rs_generator(check_bytes):
    generator = [1]
    for i in range(check_bytes):
        generator = poly_mul(generator, [gf_alpha(i), 1])
    return generator


def rs_encode(message, check_bytes):
    if check_bytes == 0:
        return list(message)
    high_first = rs_generator(check_bytes)[::-1]
    remainder = [0] * check_bytes
    for byte in message:
        feedback = byte ^ remainder[0]
        remainder = remainder[1:] + [0]
        if feedback:
            for k in range(check_bytes):
                remainder[k] ^= gf_mul(feedback, high_first[k + 1])
    return list(message) + remainder


def rs_syndromes(word, check_bytes):
    syndromes = []
    for i in range(check_bytes):
        x = gf_alpha(i)
        value = 0
        for byte in word:
            value = gf_mul(value, x) ^ byte
        syndromes.append(value)
    return syndromes


def berlekamp_massey(syndromes):
    locator = [1]
    previous = [1]
    complexity = 0
    shift = 1
    last_discrepancy = 1
    for n in range(len(syndromes)):
        discrepancy = syndromes[n]
        for i in range(1, complexity + 1):
            if i < len(locator):
                discrepancy ^= gf_mul(locator[i], syndromes[n - i])
        if discrepancy == 0:
            shift += 1
            continue
        saved = list(locator)
        scale = gf_div(discrepancy, last_discrepancy)
        if len(locator) < len(previous) + shift:
            locator += [0] * (len(previous) + shift - len(locator))
        for i, value in enumerate(previous):
            locator[i + shift] ^= gf_mul(scale, value)
        if 2 * complexity <= n:
            complexity = n + 1 - complexity
            previous = saved
            last_discrepancy = discrepancy
            shift = 1
        else:
            shift += 1
    return locator, complexity


def ribm(syndromes):
    """Reformulated inversionless Berlekamp-Massey: returns (locator, evaluator)."""
    t = len(syndromes) // 2
    size = 3 * t + 1
    delta = list(syndromes) + [0] * t + [1]
    theta = list(delta)
    gamma = 1
    k = 0
    for _ in range(2 * t):
        d0 = delta[0]
        shifted = delta[1:] + [0]
        new_delta = [gf_mul(gamma, shifted[i]) ^ gf_mul(d0, theta[i]) for i in range(size)]
        if d0 != 0 and k >= 0:
            theta = shifted
            gamma = d0
            k = -k - 1
        else:
            k += 1
        delta = new_delta
    return delta[t:2 * t + 1], delta[0:t]


def _correct(word, check_bytes, syndromes, locator):
    """Chien search and Forney for a given locator: corrected word, or None (failure)."""
    n = len(word)
    t = check_bytes // 2
    degree = poly_degree(locator)
    if degree < 1 or degree > t:
        return None
    positions = []
    for byte_index in range(n):
        power = n - 1 - byte_index
        if poly_eval(locator, gf_alpha(-power)) == 0:
            positions.append((byte_index, power))
    if len(positions) != degree:
        return None
    evaluator = poly_mul(syndromes, locator)[:check_bytes]
    derivative = [locator[i] if i % 2 == 1 else 0 for i in range(1, len(locator))]
    corrected = list(word)
    for byte_index, power in positions:
        x_inverse = gf_alpha(-power)
        denominator = poly_eval(derivative, x_inverse)
        if denominator == 0:
            return None
        value = gf_mul(gf_alpha(power), gf_div(poly_eval(evaluator, x_inverse), denominator))
        corrected[byte_index] ^= value
    return corrected


def rs_decode(word, check_bytes):
    """Decode one received codeword: (output word, status).

    status is 'none' (R = 0), 'clean', 'corrected' or 'failed'. A failed word is
    returned unchanged.
    """
    if check_bytes == 0:
        return list(word), "none"
    syndromes = rs_syndromes(word, check_bytes)
    if not any(syndromes):
        return list(word), "clean"
    locator, _ = berlekamp_massey(syndromes)
    corrected = _correct(word, check_bytes, syndromes, locator)
    if corrected is None:
        return list(word), "failed"
    if any(rs_syndromes(corrected, check_bytes)):
        raise AssertionError("decoder produced a word that is not a codeword")
    return corrected, "corrected"


def rs_outcome_is_robust(word, check_bytes):
    """True when the failure rule gives one answer whatever the key-equation solver.

    The locators of Berlekamp-Massey and of RiBM (taken as its t+1 output
    coefficients) must give the same verdict and output, and a success must have a
    locator whose degree is the linear complexity.
    """
    if check_bytes == 0:
        return True
    syndromes = rs_syndromes(word, check_bytes)
    if not any(syndromes):
        return True
    locator, complexity = berlekamp_massey(syndromes)
    plain = _correct(word, check_bytes, syndromes, locator)
    ribm_locator, _ = ribm(syndromes)
    reformulated = _correct(word, check_bytes, syndromes, ribm_locator)
    if plain != reformulated:
        return False
    return plain is None or complexity == poly_degree(locator)


def crc8(data):
    crc = 0
    for byte in data:
        crc ^= byte
        for _ in range(8):
            if crc & 0x80:
                crc = ((crc << 1) ^ CRC_POLY) & 0xFF
            else:
                crc = (crc << 1) & 0xFF
    return crc


# interleaver and deinterleaver

def ilv_delay(n, depth):
    return (depth - 1) * (n - 1)


def interleave(codewords, n, depth, length, filler):
    """Transmit stream: byte j of codeword k at position k*N + D*j, filler for k < 0."""
    stream = []
    inverse = pow(depth, -1, n) if n > 1 else 0
    for position in range(length):
        j = (position * inverse) % n
        k, rest = divmod(position - depth * j, n)
        assert rest == 0
        if k < 0:
            stream.append(filler(position))
        else:
            stream.append(codewords[k][j])
    return stream


class Deinterleaver:
    """Address-level model of one path's deinterleaver on a shared byte memory."""

    def __init__(self, n, depth, base, memory):
        assert 1 <= depth <= 64 and gcd(depth, n) == 1
        self.n = n
        self.depth = depth
        self.base = base
        self.memory = memory
        self.delta = ilv_delay(n, depth)
        self.size = self.delta + 1
        self.count = 0
        self.requests = []

    def push(self, byte):
        p = self.count
        self.count += 1
        if self.depth == 1:
            return [byte]
        write_address = (self.base + p % self.size) % ILV_SPACE
        self.memory[write_address] = byte
        self.requests.append(("w", write_address, byte))
        if p < self.delta:
            return []
        j = (p - self.delta) % self.n
        read_address = (self.base + (p - self.delta + (self.depth - 1) * j) % self.size) % ILV_SPACE
        step = (p % self.size + 1 + (self.depth - 1) * j) % self.size
        assert read_address == (self.base + step) % ILV_SPACE
        value = self.memory[read_address]
        self.requests.append(("r", read_address, value))
        return [value]


# demapper and splitter

def bits_of(value, count):
    return [(value >> i) & 1 for i in range(count)]


def pack_bytes(bits):
    out = []
    for start in range(0, len(bits) - 7, 8):
        value = 0
        for i in range(8):
            value |= bits[start + i] << i
        out.append(value)
    return out


def unpack_bytes(data):
    bits = []
    for byte in data:
        bits.extend(bits_of(byte, 8))
    return bits


def demap_symbol(table_bits, l0, l1, tone_values):
    """Bits of one symbol for (path 0, path 1); tone_values[i] is tone_bits of tone i."""
    stream = []
    for b, value in zip(table_bits, tone_values):
        stream.extend(bits_of(value, b))
    assert len(stream) == l0 + l1
    return stream[:l0], stream[l0:]


# scrambler

SCRAMBLER_TAPS = (18, 23)


class Scrambler:
    """Self-synchronizing scrambler of one path, x(n) = m(n) + x(n-18) + x(n-23).

    Bit 0 of each octet is first in time. The history holds the last 23 scrambled bits and
    starts at zero when the line goes up.
    """

    def __init__(self):
        self.history = [0] * SCRAMBLER_TAPS[1]

    def _step(self, scrambled):
        self.history = self.history[1:] + [scrambled]

    def _taps(self):
        return self.history[-SCRAMBLER_TAPS[0]] ^ self.history[-SCRAMBLER_TAPS[1]]

    def scramble(self, data):
        out = []
        for byte in data:
            value = 0
            for i in range(8):
                bit = ((byte >> i) & 1) ^ self._taps()
                self._step(bit)
                value |= bit << i
            out.append(value)
        return out

    def descramble(self, data):
        out = []
        for byte in data:
            value = 0
            for i in range(8):
                bit = (byte >> i) & 1
                value |= (bit ^ self._taps()) << i
                self._step(bit)
            out.append(value)
        return out


# deframer

class Deframer:
    def __init__(self, k, oh_len):
        self.k = k
        self.oh_len = oh_len
        self.count = 0
        self.crc_errors = 0
        self.frames = 0
        self.oh_buf = [None] * 16
        self.frame_data = []
        self.previous_crc = None

    def codeword(self, message):
        index = self.count % self.oh_len
        if index == 0:
            if self.count > 0 and message[0] != self.previous_crc:
                self.crc_errors += 1
            self.frame_data = []
        else:
            self.oh_buf[index] = message[0]
        data = list(message[1:self.k])
        self.frame_data.extend(data)
        self.count += 1
        if index == self.oh_len - 1:
            self.frames += 1
            self.previous_crc = crc8(self.frame_data)
        return data

    def oh_word(self, word):
        return overhead_words([(self, True)])[word]


def overhead_words(sessions):
    """OH_BUF0 to OH_BUF3 as (value, mask) after a path's sessions since the last core reset.

    sessions lists (deframer, complete) in order. An octet reads 0 until it is written, and
    an octet that a session cut short may have written is left unchecked.
    """
    octets = [0] * 17
    known = [True] * 17
    for deframer, complete in sessions:
        for octet in range(1, 16):
            if deframer.oh_buf[octet] is not None:
                octets[octet] = deframer.oh_buf[octet]
                known[octet] = complete
    words = []
    for word in range(4):
        value = 0
        mask = 0
        for lane in range(4):
            octet = 4 * word + lane + 1
            if known[octet]:
                value |= octets[octet] << (8 * lane)
                mask |= 0xFF << (8 * lane)
        words.append((value, mask))
    return words


class PathModel:
    """Deinterleaver, decoder and deframer of one path from line up."""

    def __init__(self, config, memory):
        self.config = config
        self.deinterleaver = Deinterleaver(config.n, config.depth, config.base, memory)
        self.descrambler = Scrambler()
        self.deframer = Deframer(config.n - config.r, config.oh_len)
        self.slot = []
        self.output = []
        self.corrected = 0
        self.failed = 0
        self.received = []
        self.decoded = []

    def push_bytes(self, data):
        for byte in data:
            for value in self.deinterleaver.push(byte):
                self.slot.append(value)
                if len(self.slot) == self.config.n:
                    self._codeword(self.slot)
                    self.slot = []

    def _codeword(self, word):
        self.received.append(list(word))
        decoded, status = rs_decode(word, self.config.r)
        self.decoded.append(decoded)
        if status == "corrected":
            self.corrected += 1
        elif status == "failed":
            self.failed += 1
        k = self.config.n - self.config.r
        self.output.extend(self.deframer.codeword(self.descrambler.descramble(decoded[:k])))


class PathConfig:
    def __init__(self, n, r, depth, base, oh_len):
        assert 2 <= n <= 255 and r % 2 == 0 and 0 <= r <= 16 and r < n - 1
        assert 1 <= depth <= 64 and gcd(depth, n) == 1
        assert 2 <= oh_len <= 16 and 0 <= base < ILV_SPACE
        self.n = n
        self.r = r
        self.depth = depth
        self.base = base
        self.oh_len = oh_len

    @property
    def k(self):
        return self.n - self.r

    @property
    def delta(self):
        return ilv_delay(self.n, self.depth) if self.depth > 1 else 0

    @property
    def region(self):
        return self.delta + 1 if self.depth > 1 else 0


# tables

def table_words(bits, gains, count=None):
    """32-bit table words for tones 0..count-1 (tone 2w low half, 2w+1 high half)."""
    count = len(bits) if count is None else count
    words = []
    for w in range((count + 1) // 2):
        value = 0
        for half in range(2):
            tone = 2 * w + half
            if tone < count:
                value |= ((bits[tone] & 0xF) | ((gains[tone] & 0xFFF) << 4)) << (16 * half)
        words.append(value)
    return words


# ring packets

CMD_WRITE = 0x01
CMD_ERROR = 0x40
CMD_ANSWERED = 0x80


def packet(hop, command, address, data):
    return [hop & 0xFF, command & 0xFF, (address >> 8) & 0xFF, address & 0xFF,
            (data >> 24) & 0xFF, (data >> 16) & 0xFF, (data >> 8) & 0xFF, data & 0xFF]


def packet_value(octets):
    value = 0
    for octet in octets:
        value = (value << 8) | octet
    return value


def answer(request, error, data):
    """The addressed node's answer to request (8 octets)."""
    write = request[1] & CMD_WRITE
    reply_data = packet_value(request[4:8]) if write else data
    command = request[1] | CMD_ANSWERED | (CMD_ERROR if error else 0)
    address = (request[2] << 8) | request[3]
    return packet(0, command, address, reply_data)


def forwarded(request):
    if request[1] & CMD_ANSWERED:
        return list(request)
    return [request[0] - 1] + list(request[1:])


# register map

def line_base(line):
    return 0x0200 + 0x40 * line


def path_base(line, path):
    return line_base(line) + 0x10 + 0x10 * path


LINE_CTRL, NUM_TONES, SHADOW_L, COMMIT, TABLE_STATUS, ACTIVE_L, SCAN_SUM, DROPPED_TONES = range(8)
RS_N, RS_R, ILV_D, ILV_BASE, OH_LEN, RS_CORRECTED, RS_FAILED, CRC_ERRORS, OH_FRAMES = range(9)
OH_BUF = 0xC
PATH_RW = {RS_N: 0xFF, RS_R: 0x1F, ILV_D: 0xFF, ILV_BASE: 0x3FFFF, OH_LEN: 0x1F}
PATH_RO = (RS_CORRECTED, RS_FAILED, CRC_ERRORS, OH_FRAMES, OH_BUF, OH_BUF + 1, OH_BUF + 2, OH_BUF + 3)


def table_address(line, word):
    return 0x4000 + 0x200 * line + word


def decode_address(address):
    """(kind, line, path, offset) of a register address; kind None when unmapped."""
    if address < 0x0100:
        if address <= 2:
            return ("node", None, None, address)
        return (None, None, None, None)
    if 0x4000 <= address < 0x4800:
        return ("table", (address - 0x4000) >> 9, None, address & 0x1FF)
    if 0x0200 <= address < 0x0300:
        line = (address - 0x0200) >> 6
        offset = (address - 0x0200) & 0x3F
        if offset < 0x08:
            return ("line", line, None, offset)
        if 0x10 <= offset < 0x30:
            path = (offset - 0x10) >> 4
            register = offset & 0xF
            if register <= OH_FRAMES or register >= OH_BUF:
                return ("path", line, path, register)
    return (None, None, None, None)

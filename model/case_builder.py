"""Schedule, register and table-manager model behind the bench cases."""

import heapq
import random

import dfr_model as m

SLOT_CYCLES = 5
CTL_CYCLES = 4
OP_CYCLES = 165
ACCESS_EFFECT = (30, 110)
COPY_CYCLES = 2000
COPY_MIN = 512
MARKER_MARGIN = 750
QUIET_MARGIN = 250
IDLE_CYCLES = 4096
RATE_TONES = 1000

# op kinds
ACCESS, FORWARD, SILENT, PARTIAL, CUT, STRAY = 0x00, 0x01, 0x02, 0x03, 0x04, 0x05
CORE_RESET, CORE_RESET_IN_ACCESS, CORE_RELEASE, CORE_PULSE_IN_ACCESS = 0x10, 0x11, 0x12, 0x13
CTL_RESET, CTL_RESET_IN_ACCESS = 0x14, 0x15
WAIT_DRAIN, WAIT, WAIT_IDLE = 0x20, 0x21, 0x22
PTM_HOLD, PTM_FREE, TONE_RATE = 0x23, 0x24, 0x25

# op flags
ERR_ANY, ALT, NOWAIT, FIRST, SEG, NOFREEZE, PRESENT, BYPASS = 0x01, 0x02, 0x04, 0x08, 0x10, 0x20, 0x40, 0x80

FULL_MASK = (1 << 64) - 1
DATA_MASK = 0xFFFFFFFF


class GenerationError(Exception):
    pass


class Op:
    def __init__(self, slot, kind, flags=0, arg=0, send=None):
        self.slot = slot
        self.kind = kind
        self.flags = flags
        self.arg = arg
        self.send = list(send) if send else [0] * 8
        self.expect = [0] * 8
        self.mask = 0
        self.alt = 0
        self.time = None
        self.explicit = False
        self.final = None
        self.note = ""

    @property
    def address(self):
        return (self.send[2] << 8) | self.send[3]

    @property
    def is_write(self):
        return bool(self.send[1] & m.CMD_WRITE)

    @property
    def data(self):
        return m.packet_value(self.send[4:8])

    def duration(self):
        if self.kind == WAIT:
            return CTL_CYCLES * self.arg + 10
        if self.kind in (CORE_RESET, CORE_RELEASE, WAIT_DRAIN, PTM_HOLD, PTM_FREE):
            return 20
        if self.kind == WAIT_IDLE:
            return 2 * OP_CYCLES
        if self.kind == CTL_RESET:
            return CTL_CYCLES * ((self.arg & 0xFFFF) + 6)
        if self.kind == CTL_RESET_IN_ACCESS:
            return CTL_CYCLES * (8 + (self.arg >> 16) + 10)
        if self.kind in (PARTIAL, STRAY, CUT):
            return CTL_CYCLES * 45
        return OP_CYCLES

    def set_answer(self, error, data=0, data_mask=DATA_MASK):
        self.expect = m.answer(self.send, error, data)
        self.mask = FULL_MASK
        if error and not self.is_write:
            self.mask &= ~DATA_MASK
        elif not self.is_write:
            self.mask = (self.mask & ~DATA_MASK) | data_mask

    def record(self):
        return (f"{self.slot:06x}_{self.kind:02x}_{self.flags:02x}_{self.arg:08x}_"
                f"{m.packet_value(self.send):016x}_{m.packet_value(self.expect):016x}_"
                f"{self.mask:016x}_{self.alt:08x}")


class Table:
    def __init__(self, bits, gains, l0, l1):
        assert sum(bits) == l0 + l1
        self.bits = list(bits)
        self.gains = list(gains)
        self.l0 = l0
        self.l1 = l1

    @property
    def nt(self):
        return len(self.bits)

    def words(self):
        return m.table_words(self.bits, self.gains)


def make_table(rng, nt, mean, spread=2.0, l0_share=0.35, low=1):
    bits = [max(low, min(15, round(rng.gauss(mean, spread)))) for _ in range(nt)]
    gains = [rng.randrange(4096) for _ in range(nt)]
    total = sum(bits)
    l0 = int(total * l0_share)
    return Table(bits, gains, l0, total - l0)


def bit_swap(rng, table, pairs=1):
    bits = list(table.bits)
    gains = list(table.gains)
    for _ in range(pairs):
        source = rng.choice([i for i, b in enumerate(bits) if b > 0])
        target = rng.choice([i for i, b in enumerate(bits) if b < 15 and i != source])
        bits[source] -= 1
        bits[target] += 1
        gains[source] = rng.randrange(4096)
        gains[target] = rng.randrange(4096)
    return Table(bits, gains, table.l0, table.l1)


def sra(rng, table, changes, l0_share):
    bits = list(table.bits)
    gains = list(table.gains)
    for tone in rng.sample(range(table.nt), changes):
        bits[tone] = max(0, min(15, bits[tone] + rng.choice((-2, -1, 1, 2))))
        gains[tone] = rng.randrange(4096)
    total = sum(bits)
    l0 = int(total * l0_share)
    return Table(bits, gains, l0, total - l0)


def marker_digit(sync, flip, number):
    # the sync field holds tone_sync or lkp_sync in bit 0, the flip flag in bit 1
    # and the sync-symbol number in bits 3:2
    return int(sync) | int(sync and flip) << 1 | (number << 2 if sync else 0)


class Tone:
    __slots__ = ("slot", "phase", "line", "index", "sync", "flip", "number", "symbol", "bits", "b", "junk",
                 "time", "offered")

    def __init__(self, slot, phase, line, index, sync, symbol, junk=False, flip=False, number=0):
        self.slot = slot
        self.phase = phase
        self.line = line
        self.index = index
        self.sync = sync
        self.flip = flip
        self.number = number
        self.symbol = symbol
        self.junk = junk
        self.bits = 0
        self.b = 0
        self.time = None
        self.offered = True

    def record(self):
        return (f"{self.slot:06x}_{self.phase:01x}_{self.b:01x}_{self.line:01x}_"
                f"{marker_digit(self.sync, self.flip, self.number):01x}_{self.index:03x}_{self.bits:04x}")


class Lookup:
    __slots__ = ("slot", "phase", "line", "tone", "sync", "flip", "number", "b", "gain", "time")

    def __init__(self, slot, phase, line, tone, sync, flip=False, number=0):
        self.slot = slot
        self.phase = phase
        self.line = line
        self.tone = tone
        self.sync = sync
        self.flip = flip
        self.number = number
        self.b = None
        self.gain = None
        self.time = None

    def record(self):
        return (f"{self.slot:06x}_{self.phase:01x}_{self.line:01x}_"
                f"{marker_digit(self.sync, self.flip, self.number):01x}_"
                f"{self.tone:03x}_{self.b:01x}_{self.gain:03x}")


class Symbol:
    def __init__(self, line, phase, sync):
        self.line = line
        self.phase = phase
        self.sync = sync
        self.tones = []
        self.table = None
        self.segment = None


class Bank:
    def __init__(self):
        self.words = [None] * 512
        self.l0 = None
        self.l1 = None

    def entry(self, tone):
        word = self.words[tone >> 1]
        if word is None:
            return None
        half = (word >> (16 * (tone & 1))) & 0xFFFF
        return half & 0xF, half >> 4

    def snapshot(self, nt):
        bits = []
        gains = []
        for tone in range(nt):
            entry = self.entry(tone)
            if entry is None:
                raise GenerationError(f"tone {tone} of an active bank was never written")
            bits.append(entry[0])
            gains.append(entry[1])
        return Table(bits, gains, self.l0, self.l1)


class LineState:
    def __init__(self):
        self.banks = [Bank(), Bank()]
        self.generation = 0
        self.reset()

    def reset(self):
        for bank in self.banks:
            bank.l0 = 0
            bank.l1 = 0
        self.up = False
        self.ups = 0
        self.idle = True
        self.down_time = None
        self.nt = 1024
        self.lk_bank = 0
        self.dm_bank = 0
        self.locked = False
        self.armed = False
        self.checking = False
        self.copying = False
        self.check_failed = False
        self.cancelled = False
        self.unarmed_flags = 0
        self.lk_last = None
        self.dm_last = None
        self.lk_last_flip = False
        self.dm_last_flip = False
        self.flips = 0
        self.scan_sum = 0
        self.before_commit = None
        self.lk_switched = False
        self.dm_switched = False
        self.dropped = 0
        self.aligned = False

    @property
    def shadow(self):
        return 1 - self.lk_bank if self.lk_bank == self.dm_bank else None


class PathState:
    def __init__(self):
        self.reset()

    def reset(self):
        self.registers = dict(PATH_RESET)


class Segment:
    def __init__(self, line, number, configs, strict=True):
        self.line = line
        self.number = number
        self.configs = configs
        self.strict = strict
        self.symbols = []
        self.models = None


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.seed = seed
        self.rng = random.Random(seed)
        self.ops = []
        self.symbols = []
        self.tones = []
        self.lookups = []
        self.cursor = 0
        self.spacing = 1
        self.phase = 0
        self.sync_numbers = [0] * 4
        self.settings = {
            "ilv_latency_min": 1, "ilv_latency_max": 4, "ilv_req_stall": 0, "ilv_rsp_stall": 0,
            "ptm_stall": 0, "ptm_blackout_start": 0, "ptm_blackout_length": 0,
            "ilv_blackout_start": 0, "ilv_blackout_length": 0, "figure": 0, "watchdog": 0,
        }
        self.error_plans = {}
        self.crc_plans = {}
        self.overhead_values = {}
        self.segments = []
        self.expected = []

    # ring operations

    def op(self, kind, flags=0, arg=0, send=None, slot=None):
        if slot is not None:
            self.cursor = slot
        if self.ops and self.cursor < self.ops[-1].slot:
            raise GenerationError(f"op at slot {self.cursor} before slot {self.ops[-1].slot}")
        operation = Op(self.cursor, kind, flags, arg, send)
        self.ops.append(operation)
        self.cursor += self.spacing
        return operation

    def write(self, address, data, hop=0, **keywords):
        return self.op(ACCESS, send=m.packet(hop, m.CMD_WRITE, address, data), **keywords)

    def read(self, address, hop=0, **keywords):
        return self.op(ACCESS, send=m.packet(hop, 0, address, 0), **keywords)

    def wait(self, ctl_cycles):
        return self.op(WAIT, arg=ctl_cycles)

    def wait_idle(self, line, ctl_cycles=20000):
        return self.op(WAIT_IDLE, arg=(ctl_cycles << 8) | line)

    def ptm_hold(self, octets=0):
        operation = self.op(PTM_HOLD, flags=NOFREEZE, arg=octets)
        operation.explicit = True
        return operation

    def ptm_free(self):
        operation = self.op(PTM_FREE, flags=NOFREEZE)
        operation.explicit = True
        return operation

    def tone_rate(self, slot, per_kcycle):
        count = sum(1 for tone in self.tones if tone.slot == slot)
        if count < RATE_TONES:
            raise GenerationError(f"{count} tones in slot {slot} are too few for a rate")
        if self.cursor <= slot:
            raise GenerationError("a tone rate checked before its tones")
        send = [slot >> 16, (slot >> 8) & 0xFF, slot & 0xFF, 0, 0, 0, 0, 0]
        operation = self.op(TONE_RATE, arg=per_kcycle, send=send)
        operation.explicit = True
        return operation

    def drain(self, ctl_cycles=10000):
        last = max([tone.slot for tone in self.tones] + [lookup.slot for lookup in self.lookups] + [0])
        self.cursor = max(self.cursor, last + 10)
        return self.op(WAIT_DRAIN, arg=ctl_cycles)

    def config_path(self, line, path, config):
        base = m.path_base(line, path)
        self.write(base + m.RS_N, config.n)
        self.write(base + m.RS_R, config.r)
        self.write(base + m.ILV_D, config.depth)
        self.write(base + m.ILV_BASE, config.base)
        self.write(base + m.OH_LEN, config.oh_len)

    def load_table(self, line, table, words=None):
        values = table.words()
        for word in (range(len(values)) if words is None else words):
            self.write(m.table_address(line, word), values[word])

    def changed_words(self, old, new):
        a = old.words()
        b = new.words()
        return [w for w in range(len(b)) if w >= len(a) or a[w] != b[w]]

    def set_l(self, line, l0, l1):
        return self.write(m.line_base(line) + m.SHADOW_L, (l1 << 16) | l0)

    def commit(self, line):
        return self.write(m.line_base(line) + m.COMMIT, 0)

    def line_up(self, line, new_segment=False):
        return self.write(m.line_base(line) + m.LINE_CTRL, 1, flags=SEG if new_segment else 0)

    def line_down(self, line):
        return self.write(m.line_base(line) + m.LINE_CTRL, 0)

    def initial_load(self, line, table, configs, settle=True):
        self.write(m.line_base(line) + m.NUM_TONES, table.nt)
        for path, config in enumerate(configs):
            self.config_path(line, path, config)
        self.load_table(line, table)
        self.set_l(line, table.l0, table.l1)
        self.commit(line)
        if settle:
            self.wait(COPY_CYCLES // CTL_CYCLES + 100)

    def final_reads(self, paths, registers=None):
        registers = registers or (m.RS_CORRECTED, m.RS_FAILED, m.CRC_ERRORS, m.OH_FRAMES,
                                  m.OH_BUF, m.OH_BUF + 1, m.OH_BUF + 2, m.OH_BUF + 3)
        for p in paths:
            for register in registers:
                operation = self.read(m.path_base(p // 2, p % 2) + register)
                operation.final = (p, register)

    def core_reset(self, min_reads=0, tone=None, bypass=False):
        send = [0] * 8
        flags = NOFREEZE | (BYPASS if bypass else 0)
        if tone is not None:
            line, index, bits = tone
            send = [line, index >> 8, index & 0xFF, bits >> 8, bits & 0xFF, 0, 0, 0]
            flags |= PRESENT
        operation = self.op(CORE_RESET, flags=flags, arg=min_reads, send=send)
        operation.explicit = True
        operation.tone = tone
        self.phase += 1
        return operation

    def core_release(self, lookup=None, bypass=False):
        send = [0] * 8
        flags = BYPASS if bypass else 0
        if lookup is not None:
            line, tone = lookup
            send = [line, tone >> 8, tone & 0xFF, 0, 0, 0, 0, 0]
            flags |= PRESENT
        operation = self.op(CORE_RELEASE, flags=flags, send=send)
        operation.explicit = True
        operation.lookup = lookup
        return operation

    # traffic

    def traffic(self, start, lines, nt, count, markers=(), leads=None, skip=(), junk=(), flagged=(),
                lost=()):
        """Symbols of the given lines, one tone per slot in turn, from slot start.

        A marker of (line, s) in flagged carries the flip flag. The lookups of (line, s) in lost
        are left out, as if the equalizer's requests had been lost in a core reset."""
        leads = leads or {}
        width = len(lines)
        for s in range(count):
            for position, line in enumerate(lines):
                number = self.sync_numbers[line]
                if s in markers:
                    self.sync_numbers[line] = (number + 1) % 4
                if (line, s) in skip:
                    continue
                symbol = Symbol(line, self.phase, s in markers)
                symbol.junk = (line, s) in junk
                flip = (line, s) in flagged
                for index in range(nt):
                    slot = start + (s * nt + index) * width + position
                    sync = s in markers and index == 0
                    tone = Tone(slot, self.phase, line, index, sync, symbol, junk=symbol.junk, flip=flip,
                                number=number)
                    symbol.tones.append(tone)
                    self.tones.append(tone)
                    if not symbol.junk and (line, s) not in lost:
                        lead = leads.get(line, 0)
                        if slot - lead < 0:
                            raise GenerationError("a lookup before slot 0")
                        self.lookups.append(Lookup(slot - lead, self.phase, line, index, sync, flip=flip,
                                                   number=number))
                self.symbols.append(symbol)
        return start + count * nt * width

    def burst(self, slot, line, nt, count, first=0, junk=False):
        """Count tones of one line in symbol order from tone index first, all offered from one slot."""
        symbol = None
        for position in range(first, first + count):
            index = position % nt
            if symbol is None or index == 0:
                symbol = Symbol(line, self.phase, False)
                symbol.junk = junk
                self.symbols.append(symbol)
            tone = Tone(slot, self.phase, line, index, False, symbol, junk=junk)
            symbol.tones.append(tone)
            self.tones.append(tone)
        return slot + 1

    def marker_slot(self, start, lines, nt, symbol, line, lead=0):
        return start + symbol * nt * len(lines) + lines.index(line) - lead

    # timeline

    def compute_times(self):
        previous_start = 0
        previous_slot = 0
        ready = 0
        for operation in self.ops:
            reached = previous_start + SLOT_CYCLES * (operation.slot - previous_slot)
            operation.time = max(reached, ready)
            ready = operation.time + operation.duration()
            if operation.kind == WAIT_DRAIN:
                last_slot = max([tone.slot for tone in self.tones if tone.slot < operation.slot]
                                + [lookup.slot for lookup in self.lookups if lookup.slot < operation.slot] + [0])
                ready += max(0, SLOT_CYCLES * (last_slot - operation.slot)) + 500
            previous_start = operation.time
            previous_slot = operation.slot
        starts = [(operation.slot, operation.time) for operation in self.ops]

        def slot_time(slot):
            low, high = 0, len(starts)
            while low < high:
                middle = (low + high) // 2
                if starts[middle][0] <= slot:
                    low = middle + 1
                else:
                    high = middle
            if low == 0:
                return SLOT_CYCLES * slot
            base_slot, base_time = starts[low - 1]
            return base_time + SLOT_CYCLES * (slot - base_slot)

        for tone in self.tones:
            tone.time = slot_time(tone.slot)
        for lookup in self.lookups:
            lookup.time = slot_time(lookup.slot) + 1
        self.slot_time = slot_time


PATH_RESET = {m.RS_N: 255, m.RS_R: 0, m.ILV_D: 1, m.ILV_BASE: 0, m.OH_LEN: 2}


def path_value_allowed(register, value):
    if register == m.RS_N:
        return value >= 2
    if register == m.RS_R:
        return value % 2 == 0 and value <= 16
    if register == m.ILV_D:
        return 1 <= value <= 64
    if register == m.OH_LEN:
        return 2 <= value <= 16
    return True


SYNCHRONOUS_TAGS = ("lock", "disarm")
ALL_TAGS = ("check", "check_down", "copy", "disarm", "marker")


class Resolver:
    def __init__(self, case):
        self.case = case
        self.lines = [LineState() for _ in range(4)]
        self.paths = [PathState() for _ in range(8)]
        self.ring_errors = 0
        self.core_in_reset = False
        self.phase = 0
        self.windows = [[] for _ in range(4)]
        self.queries = [[] for _ in range(4)]
        self.heap = []
        self.order = 0
        self.segment_number = [0] * 4
        self.current = [None] * 4
        self.segments = []
        self.reset_time = None
        self.last_drain = -1

    def push(self, time, action, *payload):
        self.order += 1
        heapq.heappush(self.heap, (time, self.order, action, payload))

    def window(self, line, low, high, tag, owner):
        self.windows[line].append((low, high, tag, owner))

    def query(self, line, low, high, tags, margin, what, owner):
        self.queries[line].append((low, high, tags, margin, what, owner))

    def run(self):
        case = self.case
        for index, operation in enumerate(case.ops):
            operation.index = index
            self.push(operation.time + (ACCESS_EFFECT[0] + ACCESS_EFFECT[1]) // 2, self.do_op, operation)
        for tone in case.tones:
            self.push(tone.time, self.do_tone, tone)
        for lookup in case.lookups:
            self.push(lookup.time, self.do_lookup, lookup)
        while self.heap:
            time, _, action, payload = heapq.heappop(self.heap)
            action(time, *payload)
        self.validate()

    def validate(self):
        for line in range(4):
            for low, high, tags, margin, what, owner in self.queries[line]:
                for window_low, window_high, tag, window_owner in self.windows[line]:
                    if tag not in tags or owner is window_owner:
                        continue
                    # the ring controller runs one access at a time, so a later op cannot act earlier,
                    # and what an access changes at once is done before the next one starts
                    if owner is not None and window_owner is not None:
                        if window_owner.index >= owner.index or tag in SYNCHRONOUS_TAGS:
                            continue
                    if low - margin <= window_high and window_low <= high + margin:
                        raise GenerationError(
                            f"{self.case.name}: {what} on line {line} at {low} is within {margin} cycles "
                            f"of a '{tag}' change at {window_low}..{window_high}")

    # ring operations

    def do_op(self, time, operation):
        start = operation.time
        kind = operation.kind
        if getattr(operation, "counts_error", False):
            self.ring_errors += 1
        if kind == CORE_RESET:
            self.core_reset(start)
            return
        if kind == CORE_RESET_IN_ACCESS:
            self.ambiguous_access(operation)
            self.core_reset(start + 40)
            return
        if kind == CORE_RELEASE:
            self.core_release(start, operation)
            return
        if kind == CORE_PULSE_IN_ACCESS:
            self.ambiguous_access(operation)
            self.core_reset(start + 40)
            self.core_in_reset = False
            return
        if kind == WAIT_DRAIN:
            self.last_drain = start
            return
        if kind == WAIT_IDLE:
            self.lines[operation.arg & 3].idle = True
            return
        if kind == CTL_RESET:
            self.ring_errors = 0
            return
        if kind == CTL_RESET_IN_ACCESS:
            self.ambiguous_access(operation)
            self.ring_errors = 0
            return
        if kind != ACCESS or operation.explicit:
            if kind == ACCESS and operation.explicit and getattr(operation, "ambiguous", False):
                self.ambiguous_access(operation)
            return
        error, data, data_mask, alt = self.access(operation, start)
        operation.set_answer(error, data, data_mask)
        if alt is not None and alt != data:
            operation.alt = alt
            operation.flags |= ALT

    def ambiguous_access(self, operation):
        if not operation.is_write:
            return
        kind, line, path, offset = m.decode_address(operation.address)
        state = self.lines[line] if line is not None else None
        if kind == "table":
            state.banks[state.shadow].words[offset] = None
        elif kind == "path":
            self.paths[2 * line + path].registers[offset] = None

    def access(self, operation, start):
        kind, line, path, offset = m.decode_address(operation.address)
        write = operation.is_write
        data = operation.data
        low, high = start + ACCESS_EFFECT[0], start + ACCESS_EFFECT[1]
        if kind is None:
            return True, 0, 0, None
        if kind == "node":
            if write:
                return True, 0, 0, None
            value = (m.NODE_ID, int(self.core_in_reset), min(self.ring_errors, 0xFFFF))[offset]
            return False, value, DATA_MASK, None
        if self.core_in_reset:
            return True, 0, 0, None
        if operation.final is not None:
            operation.sessions = [segment for segment in self.segments
                                  if segment.line == line and segment.epoch == self.phase]
            return False, 0, DATA_MASK, None
        state = self.lines[line]
        what = f"op {operation.index} ({operation.note or hex(operation.address)})"
        if kind == "table":
            self.query(line, low, high, ("check", "check_down", "copy", "disarm"), QUIET_MARGIN,
                       what, operation)
            if state.locked:
                return True, 0, 0, None
            bank = state.banks[state.shadow]
            if write:
                bank.words[offset] = data
                return False, 0, DATA_MASK, None
            if bank.words[offset] is None:
                raise GenerationError(f"{what} reads a table word that is not known")
            return False, bank.words[offset], DATA_MASK, None
        if kind == "line":
            return self.line_access(operation, state, line, offset, write, data, low, high, what)
        return self.path_access(operation, state, line, path, offset, write, data, what)

    def line_access(self, operation, state, line, offset, write, data, low, high, what):
        if offset == m.LINE_CTRL:
            if not write:
                if state.idle is None:
                    return False, int(state.up), DATA_MASK & ~0x2, None
                return False, int(state.up) | int(state.idle) << 1, DATA_MASK, None
            self.query(line, low, high, ("check",), QUIET_MARGIN, what, operation)
            if data & 1 and not state.up:
                self.require_idle(state, line, low, what)
                self.line_up(low, line, operation)
            elif not data & 1 and state.up:
                self.line_down(low, line, operation)
            return False, 0, DATA_MASK, None
        if offset == m.NUM_TONES:
            if not write:
                return False, state.nt, DATA_MASK, None
            if state.up or not 1 <= data & 0x7FF <= 1024:
                return True, 0, 0, None
            state.nt = data & 0x7FF
            return False, 0, DATA_MASK, None
        if offset == m.SHADOW_L:
            if write:
                self.query(line, low, high, ("check", "check_down", "copy", "disarm"), QUIET_MARGIN,
                           what, operation)
                if state.locked:
                    return True, 0, 0, None
                bank = state.banks[state.shadow]
                bank.l0 = data & 0x3FFF
                bank.l1 = (data >> 16) & 0x3FFF
                return False, 0, DATA_MASK, None
            bank = state.banks[state.shadow]
            return False, (bank.l1 << 16) | bank.l0, DATA_MASK, None
        if offset == m.COMMIT:
            if not write:
                return False, 0, DATA_MASK, None
            self.query(line, low, high, ("check", "check_down", "copy", "disarm"), QUIET_MARGIN,
                       what, operation)
            if state.locked:
                return True, 0, 0, None
            self.commit(operation, state, line)
            return False, 0, DATA_MASK, None
        if write:
            return True, 0, 0, None
        if offset == m.TABLE_STATUS:
            self.query(line, low, high, ALL_TAGS, QUIET_MARGIN, what, operation)
            return self.table_status(state)
        if offset == m.ACTIVE_L:
            self.query(line, low, high, ("check", "check_down", "marker", "disarm"), QUIET_MARGIN, what, operation)
            bank = state.banks[state.dm_bank]
            return False, (bank.l1 << 16) | bank.l0, DATA_MASK, None
        if offset == m.SCAN_SUM:
            self.query(line, low, high, ("check", "check_down"), QUIET_MARGIN, what, operation)
            if state.scan_sum is None:
                raise GenerationError(f"{what} reads SCAN_SUM that is not specified")
            return False, state.scan_sum, DATA_MASK, None
        if offset == m.DROPPED_TONES:
            return False, min(state.dropped, 0xFFFF), DATA_MASK, None
        return True, 0, 0, None

    def require_idle(self, state, line, time, what):
        """Line up and path writes need an idle line, which the model knows only in some cases."""
        if state.idle:
            return
        quiet = all(not self.case.settings[key] for key in
                    ("ptm_stall", "ptm_blackout_length", "ilv_blackout_length", "ilv_req_stall", "ilv_rsp_stall"))
        if quiet and time - state.down_time >= IDLE_CYCLES:
            state.idle = True
            return
        raise GenerationError(f"{what} on line {line} before the line is known to be idle")

    def table_status(self, state):
        # the copy flag is left unchecked
        mask = DATA_MASK & ~0x8
        value = int(state.locked) | int(state.armed) << 1 | int(state.check_failed) << 2
        value |= state.lk_bank << 4 | state.dm_bank << 5 | int(state.cancelled) << 6
        if state.lk_last is not None:
            value |= state.lk_last << 12 | 1 << 14
        if state.dm_last is not None:
            value |= state.dm_last << 16 | 1 << 18
        value |= state.unarmed_flags << 20 | (state.flips & 0xFF) << 24
        return False, value, mask, None

    def path_access(self, operation, state, line, path, offset, write, data, what):
        registers = self.paths[2 * line + path].registers
        if offset in m.PATH_RW:
            if not write:
                if registers[offset] is None:
                    raise GenerationError(f"{what} reads a path register that is not known")
                return False, registers[offset], DATA_MASK, None
            if state.up or not path_value_allowed(offset, data & m.PATH_RW[offset]):
                return True, 0, 0, None
            self.require_idle(state, line, operation.time + ACCESS_EFFECT[0], what)
            registers[offset] = data & m.PATH_RW[offset]
            return False, 0, DATA_MASK, None
        if write:
            return True, 0, 0, None
        if state.ups == 0:
            return False, 0, DATA_MASK, None
        raise GenerationError(f"{what} reads a path counter during traffic; mark it final")

    # table manager

    def commit(self, operation, state, line):
        start = operation.time
        shadow = state.shadow
        if shadow is None:
            raise GenerationError(f"commit on line {line} while the sides are on different banks")
        bank = state.banks[shadow]
        nt = state.nt
        entries = [bank.entry(tone) for tone in range(nt)]
        if any(entry is None for entry in entries):
            raise GenerationError(f"commit on line {line} with unwritten shadow entries")
        total = sum(entry[0] for entry in entries)
        passes = bank.l0 is not None and total == bank.l0 + bank.l1
        state.check_failed = False
        state.cancelled = False
        state.locked = True
        state.checking = True
        state.before_commit = (state.lk_bank, state.dm_bank)
        self.window(line, start + ACCESS_EFFECT[0], start + ACCESS_EFFECT[1], "lock", operation)
        low = start + 40
        high = start + ACCESS_EFFECT[1] + nt + 60
        self.window(line, low, high, "check", operation)
        if passes and not state.up:
            self.window(line, low, high, "check_down", operation)
        state.generation += 1
        self.push(high, self.check_done, line, state.generation, passes, total, high, operation)

    def check_done(self, time, line, generation, passes, total, high, operation):
        state = self.lines[line]
        if generation != state.generation or not state.checking:
            return
        state.checking = False
        state.scan_sum = total
        if not passes:
            state.check_failed = True
            state.locked = False
            return
        if state.up and self.missed(state):
            state.locked = False
            state.cancelled = True
            return
        if state.up:
            state.armed = True
            state.lk_switched = False
            state.dm_switched = False
            return
        state.lk_bank ^= 1
        state.dm_bank ^= 1
        self.start_copy(time, line, operation)

    @staticmethod
    def missed(state):
        # the side that is one marker ahead has passed a flagged marker that the other side has
        # still to reach
        if state.lk_last is None or state.dm_last is None:
            return False
        if state.lk_last == (state.dm_last + 1) % 4:
            return state.lk_last_flip
        if state.dm_last == (state.lk_last + 1) % 4:
            return state.dm_last_flip
        return False

    def start_copy(self, time, line, owner):
        state = self.lines[line]
        state.armed = False
        state.copying = True
        # the copy cannot end before it has read 512 words, and the margin of a query applies
        # only towards its uncertain end
        self.window(line, time + COPY_MIN + QUIET_MARGIN - 20, time + COPY_CYCLES, "copy", owner)
        self.push(time + COPY_CYCLES, self.copy_done, line, state.generation)

    def copy_done(self, time, line, generation):
        state = self.lines[line]
        if generation != state.generation or not state.copying:
            return
        active = state.banks[state.dm_bank]
        shadow = state.banks[1 - state.dm_bank]
        shadow.words = list(active.words)
        shadow.l0 = active.l0
        shadow.l1 = active.l1
        state.copying = False
        state.locked = False
        state.flips += 1

    def marker(self, time, line, side, flip, number):
        state = self.lines[line]
        self.window(line, time - 10, time + 40, "marker", None)
        self.query(line, time, time, ("check",), MARKER_MARGIN, f"{side} marker", None)
        self.query(line, time, time, ("disarm",), QUIET_MARGIN, f"{side} marker", None)
        lookup = side == "lookup"
        if flip and side == "tone" and not state.armed:
            state.unarmed_flags = min(state.unarmed_flags + 1, 15)
        if flip and state.armed and not (state.lk_switched if lookup else state.dm_switched):
            # both sides must have seen an earlier marker since the core reset, and the other
            # side must not have passed this sync symbol without switching, or the flip is cancelled
            own_last = state.lk_last if lookup else state.dm_last
            other_last = state.dm_last if lookup else state.lk_last
            other_switched = state.dm_switched if lookup else state.lk_switched
            if own_last is None or other_last is None or (not other_switched and other_last == number):
                state.lk_bank, state.dm_bank = state.before_commit
                state.armed = False
                state.locked = False
                state.cancelled = True
                self.window(line, time - 10, time + 40, "disarm", None)
            elif lookup:
                state.lk_bank ^= 1
                state.lk_switched = True
            else:
                state.dm_bank ^= 1
                state.dm_switched = True
        if lookup:
            state.lk_last = number
            state.lk_last_flip = flip
        else:
            state.dm_last = number
            state.dm_last_flip = flip
        if state.armed and state.lk_switched and state.dm_switched:
            self.start_copy(time, line, None)

    def line_up(self, time, line, operation):
        state = self.lines[line]
        if state.nt is None:
            raise GenerationError(f"line {line} goes up without NUM_TONES")
        if state.ups:
            self.segment_number[line] += 1
            operation.flags |= SEG
        state.up = True
        state.idle = False
        state.ups += 1
        state.dropped = 0
        state.aligned = False
        configs = []
        for path in range(2):
            registers = self.paths[2 * line + path].registers
            if any(value is None for value in registers.values()):
                raise GenerationError(f"line {line} goes up with path {path} not configured")
            configs.append(m.PathConfig(registers[m.RS_N], registers[m.RS_R], registers[m.ILV_D],
                                        registers[m.ILV_BASE], registers[m.OH_LEN]))
        segment = Segment(line, self.segment_number[line], configs)
        segment.epoch = self.phase
        segment.nt = state.nt
        self.current[line] = segment
        self.segments.append(segment)
        self.check_regions()

    def check_regions(self):
        taken = []
        for line in range(4):
            if self.current[line] is None or not self.lines[line].up:
                continue
            for config in self.current[line].configs:
                if config.depth > 1:
                    for start, size in taken:
                        if (config.base - start) % m.ILV_SPACE < size or (start - config.base) % m.ILV_SPACE < config.region:
                            raise GenerationError("interleave regions overlap")
                    taken.append((config.base, config.region))

    def line_down(self, time, line, operation):
        state = self.lines[line]
        state.up = False
        state.idle = None
        state.down_time = time
        self.cut(line)
        if state.checking:
            state.checking = False
            state.locked = False
            state.scan_sum = None
            state.generation += 1
        if state.armed:
            state.lk_bank, state.dm_bank = state.before_commit
            state.armed = False
            state.locked = False
            self.window(line, operation.time + ACCESS_EFFECT[0], operation.time + ACCESS_EFFECT[1], "disarm",
                        operation)

    def cut(self, line):
        segment = self.current[line]
        if segment is not None and getattr(segment, "last_time", -1) > self.last_drain:
            segment.strict = False
        self.current[line] = None

    def core_reset(self, time):
        self.core_in_reset = True
        self.phase += 1
        self.reset_time = time
        for line, state in enumerate(self.lines):
            if state.copying:
                state.banks[1 - state.dm_bank].words = [None] * 512
            state.reset()
            state.generation += 1
            self.cut(line)
            self.segment_number[line] += 1
        for path in self.paths:
            path.reset()

    def core_release(self, time, operation):
        self.core_in_reset = False
        if operation.lookup is not None:
            line, tone = operation.lookup
            entry = self.lines[line].banks[0].entry(tone)
            if entry is None:
                raise GenerationError("the lookup after release reads an unwritten entry")
            operation.expect = [entry[0], entry[1] >> 8, entry[1] & 0xFF, 0, 0, 0, 0, 0]
        reset = next(op for op in reversed(self.case.ops[:operation.index])
                     if op.kind in (CORE_RESET, CORE_RESET_IN_ACCESS))
        if getattr(reset, "tone", None) is not None:
            self.lines[reset.tone[0]].dropped += 1

    # traffic

    def do_tone(self, time, tone):
        if tone.phase < self.phase:
            tone.offered = False
            tone.bits = self.case.rng.randrange(1 << 15)
            return
        state = self.lines[tone.line]
        symbol = tone.symbol
        if not state.up:
            if tone.sync:
                self.marker(time, tone.line, "tone", tone.flip, tone.number)
            if not tone.junk:
                raise GenerationError(f"a data tone for line {tone.line} at slot {tone.slot} while it is down")
            state.dropped += 1
            tone.bits = self.case.rng.randrange(1 << 15)
            return

        # a line taken up in mid-symbol gives no bits before its next tone 0
        if tone.index == 0:
            state.aligned = True
        if not state.aligned:
            if not tone.junk:
                raise GenerationError(f"a data tone for line {tone.line} at slot {tone.slot} before its first tone 0")
            tone.bits = self.case.rng.randrange(1 << 15)
            return
        if tone.junk:
            raise GenerationError("a junk tone on a line that is up")
        if tone.sync:
            self.marker(time, tone.line, "tone", tone.flip, tone.number)
        if tone.index == 0:
            symbol.segment = self.current[tone.line]
            symbol.table = state.banks[state.dm_bank].snapshot(state.nt)
            symbol.generation = (state.dm_bank, state.generation)
            if len(symbol.tones) != state.nt:
                raise GenerationError("a symbol whose length is not NUM_TONES")
            symbol.segment.symbols.append(symbol)
        elif symbol.segment is not self.current[tone.line] or symbol.generation[0] != state.dm_bank:
            raise GenerationError(f"line {tone.line} changes state inside a symbol at slot {tone.slot}")
        symbol.segment.last_time = time

    def do_lookup(self, time, lookup):
        if lookup.phase < self.phase:
            lookup.b, lookup.gain = 0, 0
            return
        state = self.lines[lookup.line]
        if lookup.sync:
            self.marker(time, lookup.line, "lookup", lookup.flip, lookup.number)
        self.query(lookup.line, time, time, ("check_down", "disarm"), 100, "lookup", None)
        entry = state.banks[state.lk_bank].entry(lookup.tone)
        if entry is None:
            raise GenerationError(f"lookup of line {lookup.line} tone {lookup.tone} reads an unwritten entry")
        lookup.b, lookup.gain = entry


# data

def miscorrection(codeword, r, rng):
    """An error of t+1 bytes that puts the word within t of another codeword."""
    n = len(codeword)
    generator = m.rs_generator(r)
    shift = rng.randrange(0, n - r)
    support = [(n - 1 - (shift + power), generator[power]) for power in range(r + 1)]
    chosen = rng.sample(support, r // 2 + 1)
    return [(position, value) for position, value in chosen]


def random_errors(codeword, r, count, rng):
    positions = rng.sample(range(len(codeword)), count)
    return [(position, rng.randrange(1, 256)) for position in positions]


def apply_errors(codeword, errors):
    word = list(codeword)
    for position, value in errors:
        word[position] ^= value
    return word


def path_stream(rng, config, need_bits, plan=None, corrupt_frames=(), overhead_value=None):
    n, r, depth, oh_len = config.n, config.r, config.depth, config.oh_len
    k = n - r
    byte_count = (need_bits + 7) // 8
    count = byte_count // n + depth + 2
    codewords = []
    frame_data = []
    previous_crc = None
    scrambler = m.Scrambler()
    for c in range(count):
        index = c % oh_len
        data = [rng.randrange(256) for _ in range(k - 1)]
        if index == 0:
            overhead = previous_crc if c > 0 else rng.randrange(256)
            if c // oh_len in corrupt_frames:
                overhead ^= 0x5A
            frame_data = []
        else:
            overhead = rng.randrange(256)
            if overhead_value is not None:
                overhead = overhead_value
        frame_data.extend(data)
        if index == oh_len - 1:
            previous_crc = m.crc8(frame_data)
        codeword = m.rs_encode(scrambler.scramble([overhead] + data), r)
        if plan is not None:
            for _ in range(50):
                errors = plan(c, codeword, r, rng)
                received = apply_errors(codeword, errors)
                if m.rs_outcome_is_robust(received, r):
                    break
            else:
                raise GenerationError("no error pattern with a robust outcome")
            codeword = received
        codewords.append(codeword)
    fill = random.Random(rng.randrange(1 << 30))
    stream = m.interleave(codewords, n, depth, byte_count, lambda position: fill.randrange(256))
    return m.unpack_bytes(stream)[:need_bits]


def generate_data(case, resolver):
    rng = case.rng
    for segment in resolver.segments:
        symbols = segment.symbols
        needs = [sum(symbol.table.l0 for symbol in symbols), sum(symbol.table.l1 for symbol in symbols)]
        streams = []
        for path in range(2):
            key = (segment.line, path, segment.number)
            streams.append(path_stream(rng, segment.configs[path], needs[path], case.error_plans.get(key),
                                       case.crc_plans.get(key, ()), case.overhead_values.get(key)))
        offsets = [0, 0]
        for symbol in symbols:
            table = symbol.table
            bits = streams[0][offsets[0]:offsets[0] + table.l0] + streams[1][offsets[1]:offsets[1] + table.l1]
            offsets[0] += table.l0
            offsets[1] += table.l1
            position = 0
            for tone, b in zip(symbol.tones, table.bits):
                value = 0
                for i in range(b):
                    value |= bits[position + i] << i
                position += b
                junk = rng.randrange(1 << 15) & ~((1 << b) - 1)
                tone.bits = value | junk
                tone.b = b
        memory = bytearray(m.ILV_SPACE)
        models = [m.PathModel(config, memory) for config in segment.configs]
        collected = [[], []]
        for symbol in symbols:
            path0, path1 = m.demap_symbol(symbol.table.bits, symbol.table.l0, symbol.table.l1,
                                          [tone.bits for tone in symbol.tones])
            collected[0].extend(path0)
            collected[1].extend(path1)
        for path in range(2):
            if collected[path] != streams[path][:len(collected[path])]:
                raise GenerationError("demapper model disagrees with the generated stream")
            models[path].push_bytes(m.pack_bytes(collected[path]))
        segment.models = models
    for tone in case.tones:
        if tone.offered and tone.junk:
            tone.b = 0


def fill_final_reads(case, resolver):
    for operation in case.ops:
        if operation.final is None:
            continue
        p, register = operation.final
        sessions = getattr(operation, "sessions", None)
        if not sessions:
            raise GenerationError("a final read of a path that never went up since the last core reset")
        segment = sessions[-1]
        if not segment.strict:
            raise GenerationError("a final read of a path whose data was cut")
        model = segment.models[p % 2]
        if register == m.RS_CORRECTED:
            value, mask = min(model.corrected, 0xFFFF), 0xFFFF
        elif register == m.RS_FAILED:
            value, mask = min(model.failed, 0xFFFF), 0xFFFF
        elif register == m.CRC_ERRORS:
            value, mask = min(model.deframer.crc_errors, 0xFFFF), 0xFFFF
        elif register == m.OH_FRAMES:
            value, mask = model.deframer.frames & 0xFFFF, 0xFFFF
        else:
            history = [(session.models[p % 2].deframer, session.strict) for session in sessions]
            value, mask = m.overhead_words(history)[register - m.OH_BUF]
        operation.set_answer(False, value, mask)


def expected_bytes(case, resolver):
    entries = []
    for segment in resolver.segments:
        for path in range(2):
            p = 2 * segment.line + path
            for byte in segment.models[path].output:
                entries.append((segment.number, int(segment.strict), p, byte))
    return entries


SIZE_KEYS = ("tones", "lookups", "ops", "expected", "seed", "ilv_latency_min", "ilv_latency_max",
             "ilv_req_stall", "ilv_rsp_stall", "ptm_stall", "ptm_blackout_start", "ptm_blackout_length",
             "ilv_blackout_start", "ilv_blackout_length", "figure", "watchdog")


def build(case):
    case.compute_times()
    resolver = Resolver(case)
    resolver.run()
    generate_data(case, resolver)
    fill_final_reads(case, resolver)
    case.expected = expected_bytes(case, resolver)
    case.resolver = resolver
    end = case.ops[-1].time if case.ops else 0
    last_tone = max((tone.time for tone in case.tones), default=0)
    if not case.settings["watchdog"]:
        case.settings["watchdog"] = 3 * max(end, last_tone) + 200000
    return case


def write_case(case, folder, command):
    import os
    os.makedirs(folder, exist_ok=True)
    header = f"// generated by {command} (case {case.name}, seed {case.seed}); do not edit\n"
    lookups = sorted(case.lookups, key=lambda lookup: (lookup.slot, lookup.line))
    files = {
        "tones.hex": [tone.record() for tone in sorted(case.tones, key=lambda tone: tone.slot)],
        "lookups.hex": [lookup.record() for lookup in lookups],
        "ring.hex": [operation.record() for operation in case.ops],
        "expected.hex": [f"{seg:02x}_{strict:01x}_{p:01x}_{byte:02x}" for seg, strict, p, byte in case.expected],
    }
    for name, lines in files.items():
        with open(os.path.join(folder, name), "w") as handle:
            handle.write(header)
            handle.write("\n".join(lines) + ("\n" if lines else ""))
    values = dict(case.settings)
    values.update(tones=len(case.tones), lookups=len(case.lookups), ops=len(case.ops),
                  expected=len(case.expected), seed=case.seed)
    with open(os.path.join(folder, "sizes.hex"), "w") as handle:
        handle.write(header)
        for key in SIZE_KEYS:
            handle.write(f"{values[key]:08x} // {key}\n")

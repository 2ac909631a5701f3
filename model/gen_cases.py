#!/usr/bin/env python3
"""Writes the bench cases into tests/cases/<case>/."""

import argparse
import os
import random
import sys

import dfr_model as m
from case_builder import (ACCESS, ALT, CORE_PULSE_IN_ACCESS, CORE_RESET_IN_ACCESS, CTL_RESET, CTL_RESET_IN_ACCESS, CUT, ERR_ANY,
                          FIRST, FORWARD, FULL_MASK, NOFREEZE, NOWAIT, PARTIAL, PRESENT, SILENT, SLOT_CYCLES, STRAY,
                          Case, GenerationError, Table, bit_swap, build, make_table, miscorrection, random_errors,
                          sra, write_case)

COMMAND = "python3 model/gen_cases.py"
COPY_WAIT = 600
CRC_SYMBOLS = 152

# workload table changes by line: data symbol and kind
WORKLOAD_FLIPS = {0: {2: "bit-swap"}, 1: {4: "bit-swap"}, 2: {4: "bit-swap"}, 3: {4: "sra", 6: "bit-swap"}}
HIGH_WORDS = (500, 511)


def light_errors(every=3):
    def plan(index, codeword, r, rng):
        if r == 0 or index % every:
            return []
        return random_errors(codeword, r, rng.randrange(1, r // 2 + 1), rng)
    return plan


def swap_ops(case, line, old, new, slot, spacing=45):
    case.cursor = slot
    case.spacing = spacing
    for word in case.changed_words(old, new):
        case.write(m.table_address(line, word), new.words()[word])
    case.set_l(line, new.l0, new.l1)


def workload(seed=1001):
    case = Case("workload", seed)
    rng = case.rng
    case.settings.update(ilv_latency_min=2, ilv_latency_max=6, figure=1)
    nt = 256
    lines = [0, 1, 2, 3]
    tables = [make_table(rng, nt, 13.0, 1.8, l0_share=0.33) for _ in lines]
    configs = [
        [m.PathConfig(255, 16, 1, 0x00000, 2), m.PathConfig(201, 12, 4, 0x3FF00, 3)],
        [m.PathConfig(100, 8, 3, 0x01000, 4), m.PathConfig(239, 16, 5, 0x02000, 2)],
        [m.PathConfig(64, 4, 5, 0x03000, 5), m.PathConfig(180, 10, 1, 0x00000, 16)],
        [m.PathConfig(151, 6, 2, 0x04000, 3), m.PathConfig(254, 16, 3, 0x05000, 4)],
    ]
    for line in lines:
        for path in range(2):
            case.error_plans[(line, path, 0)] = light_errors(3)

    case.read(0x0000)
    for line in lines:
        case.initial_load(line, tables[line], configs[line], settle=False)
    case.wait(700)
    for line in lines:
        case.line_up(line)
    lead = 512
    start = case.cursor + 60 + lead
    leads = {line: lead for line in lines}
    # each line's far end changes its bit loading at the flagged sync symbols
    flagged = {(line, symbol) for line, changes in WORKLOAD_FLIPS.items() for symbol in changes}
    end = case.traffic(start, lines, nt, 8, markers={1, 2, 4, 6}, leads=leads, flagged=flagged)

    def marker(symbol, line):
        return start + symbol * nt * len(lines) + line

    # line 3 SRA words early, the rest of its writes before the sync of symbol 4
    swaps = {line: bit_swap(rng, tables[line], 2) for line in (0, 1, 2)}
    changed = sra(rng, tables[3], 24, 0.42)
    case.cursor = start + 45
    case.spacing = 45
    sra_words = case.changed_words(tables[3], changed)
    first_part = sra_words[:20]
    for word in first_part:
        case.write(m.table_address(3, word), changed.words()[word])

    # line 0 armed before both markers of symbol 2
    swap_ops(case, 0, tables[0], swaps[0], start + 1000)
    case.cursor = marker(2, 0) - lead - 336
    case.commit(0).note = "line 0 commit before"
    case.cursor = marker(2, 0) - lead - 136
    case.read(m.line_base(0) + m.TABLE_STATUS)

    # line 1 armed between its lookup and tone markers of symbol 2, which carry no flag, so that
    # it stays armed across them until symbol 4
    swap_ops(case, 1, tables[1], swaps[1], case.cursor)
    case.cursor = marker(2, 1) - lead + 160
    case.commit(1).note = "line 1 commit between"
    case.cursor = marker(2, 1) - 150
    case.read(m.line_base(1) + m.TABLE_STATUS)

    # line 2 armed after both markers of symbol 2, flipping at symbol 4
    swap_ops(case, 2, tables[2], swaps[2], case.cursor)
    case.cursor = max(case.cursor, marker(2, 2) + 160)
    case.commit(2).note = "line 2 commit after"
    for word in sra_words[20:]:
        case.write(m.table_address(3, word), changed.words()[word])
    case.set_l(3, changed.l0, changed.l1)
    case.cursor = marker(4, 3) - lead - 300
    case.commit(3).note = "line 3 SRA commit"

    # line 3 bit-swap before symbol 6
    swap3 = bit_swap(rng, changed, 1)
    swap_ops(case, 3, changed, swap3, marker(4, 3) + 450)
    case.commit(3).note = "line 3 bit-swap commit"

    case.cursor = end + 10
    case.spacing = 1
    case.drain()
    case.wait(COPY_WAIT)
    for line in lines:
        case.read(m.line_base(line) + m.TABLE_STATUS)
        case.read(m.line_base(line) + m.ACTIVE_L)
    case.final_reads(range(8))
    case.verify = verify_workload_flips
    return case


def verify_workload_flips(case):
    """Each line's demapper table changes exactly at the symbols of WORKLOAD_FLIPS, by the kind given."""
    for segment in case.resolver.segments:
        changes = WORKLOAD_FLIPS[segment.line]
        for symbol in range(1, len(segment.symbols)):
            old = segment.symbols[symbol - 1].table
            new = segment.symbols[symbol].table
            if (old.l0, old.l1) != (new.l0, new.l1):
                kind = "sra"
            elif old.bits != new.bits or old.gains != new.gains:
                kind = "bit-swap"
            else:
                kind = None
            if kind != changes.get(symbol):
                raise GenerationError(f"line {segment.line} symbol {symbol}: table change {kind}, "
                                      f"planned {changes.get(symbol)}")
        if case.resolver.lines[segment.line].cancelled:
            raise GenerationError(f"line {segment.line}: a flip was cancelled")


def explicit(case, kind, address, data=0, write=False, flags=0, arg=0, expect=0, alt=None, hop=0):
    """An access whose answer the scenario states itself."""
    operation = case.op(kind, flags=flags, arg=arg,
                        send=m.packet(hop, m.CMD_WRITE if write else 0, address, data))
    operation.explicit = True
    operation.expect = m.answer(operation.send, False, expect)
    operation.mask = FULL_MASK
    if alt is not None and alt != expect:
        operation.alt = alt
        operation.flags |= ALT
    return operation


def forward(case, octets, length=8):
    operation = case.op(FORWARD, arg=0 if length == 8 else length, send=octets)
    operation.explicit = True
    out = m.forwarded(octets)
    operation.expect = out[:length] + [0] * (8 - length)
    operation.mask = FULL_MASK
    return operation


def ring_fault(case, kind, octets, count):
    operation = case.op(kind, arg=count, send=octets)
    operation.explicit = True
    operation.counts_error = True
    return operation


def reset_in_access(case, kind, address, data, write, offset_ns, hold=0, expect=0):
    flags = ERR_ANY if kind == CORE_RESET_IN_ACCESS else 0
    operation = explicit(case, kind, address, data, write, flags=flags, arg=(hold << 16) | offset_ns,
                         expect=expect)
    operation.ambiguous = True
    if kind == CORE_RESET_IN_ACCESS:
        case.phase += 1
    return operation


def pulse_in_access(case, address, data, write, offset_ns, cycles, expect=0):
    """A core reset of a few core cycles placed inside a ring access."""
    arg = (cycles << 16) | offset_ns
    operation = explicit(case, CORE_PULSE_IN_ACCESS, address, data, write, flags=ERR_ANY, arg=arg, expect=expect)
    case.phase += 1
    return operation


def rs_errors(seed=2002):
    case = Case("rs_errors", seed)
    rng = case.rng
    case.settings.update(ilv_latency_min=1, ilv_latency_max=8)
    nt = 64
    lines = [0, 1, 2, 3]
    shares = [0.8, 0.5, 0.7, 0.25]
    tables = [make_table(rng, nt, 12.0, 2.5, l0_share=shares[line], low=0) for line in lines]
    configs = [
        [m.PathConfig(255, 16, 1, 0x00100, 2), m.PathConfig(40, 16, 3, 0x01000, 3)],
        [m.PathConfig(30, 2, 1, 0x00000, 4), m.PathConfig(20, 4, 3, 0x02000, 2)],
        [m.PathConfig(51, 8, 2, 0x03000, 5), m.PathConfig(7, 0, 2, 0x3FFFE, 2)],
        [m.PathConfig(6, 2, 1, 0x00000, 16), m.PathConfig(64, 10, 5, 0x04000, 6)],
    ]

    def patterns(index, codeword, r, rng):
        kind = index % 7
        t = r // 2
        if r == 0 or kind == 0:
            return []
        if kind == 1:
            return random_errors(codeword, r, 1, rng)
        if kind == 2:
            return random_errors(codeword, r, t, rng)
        if kind == 3:
            return random_errors(codeword, r, t + 1, rng)
        if kind == 4:
            return miscorrection(codeword, r, rng)
        if kind == 5:
            return random_errors(codeword, r, min(len(codeword), r + 2), rng)
        return random_errors(codeword, r, rng.randrange(1, t + 1), rng)

    for line in lines:
        for path in range(2):
            case.error_plans[(line, path, 0)] = patterns
    case.crc_plans[(1, 0, 0)] = {2, 5}
    case.crc_plans[(2, 1, 0)] = {3}

    for line in lines:
        case.initial_load(line, tables[line], configs[line], settle=False)
    case.wait(700)
    for line in lines:
        case.line_up(line)
    lead = 100
    start = case.cursor + 60 + lead
    end = case.traffic(start, lines, nt, 20, leads={line: lead for line in lines})
    case.cursor = end + 10
    case.drain()
    case.final_reads(range(8))

    # A second session of line 0 sends two-byte codewords on path 1 with a wrong CRC-8 in every
    # frame, so that its CRC_ERRORS count passes 4,096 before it is read.
    case.line_down(0)
    case.wait(100)
    case.wait_idle(0)
    crc_table = make_table(random.Random(seed + 1), nt, 15.0, 0.0, l0_share=0.1)
    crc_configs = [m.PathConfig(255, 16, 1, 0x00100, 2), m.PathConfig(2, 0, 1, 0x00000, 2)]
    case.initial_load(0, crc_table, crc_configs)
    case.line_up(0)
    case.crc_plans[(0, 1, 1)] = set(range(1, 1 << 13))
    start = case.cursor + 60 + lead
    end = case.traffic(start, [0], nt, CRC_SYMBOLS, leads={0: lead})
    case.cursor = end + 10
    case.drain(ctl_cycles=40000)
    case.final_reads((0, 1))
    case.verify = verify_crc_count
    return case


def verify_crc_count(case):
    segment = [segment for segment in case.resolver.segments if segment.line == 0][-1]
    errors = segment.models[1].deframer.crc_errors
    if errors <= 4096:
        raise GenerationError(f"{errors} CRC errors on path 1 do not pass 4,096")


def stalls(seed=3003):
    case = Case("stalls", seed)
    rng = case.rng
    case.settings.update(ilv_latency_min=1, ilv_latency_max=40, ilv_req_stall=40, ilv_rsp_stall=30,
                         ptm_stall=50, ptm_blackout_start=2500, ptm_blackout_length=3000,
                         ilv_blackout_start=9000, ilv_blackout_length=800)
    nt = 32
    lines = [0, 1, 2, 3]
    means = [12.0, 14.0, 14.0, 12.0]
    shares = [0.5, 0.8, 0.35, 0.5]
    tables = [make_table(rng, nt, means[line], 1.5, l0_share=shares[line]) for line in lines]

    # lines 1 and 2 have interleave regions of 1,089 to 4,159 bytes and carry on alone after
    # the four-line traffic, so that every offset bit of these regions is written and read.
    # Line 0 path 1 has nine codewords per frame, so that its OH_BUF holds octets 1 to 8.
    configs = [
        [m.PathConfig(60, 4, 7, 0x00000, 2), m.PathConfig(33, 2, 4, 0x00400, 9)],
        [m.PathConfig(67, 6, 64, 0x10000, 2), m.PathConfig(35, 4, 33, 0x08000, 3)],
        [m.PathConfig(128, 12, 11, 0x18000, 4), m.PathConfig(101, 8, 25, 0x3E000, 2)],
        [m.PathConfig(128, 12, 3, 0x01800, 2), m.PathConfig(16, 4, 3, 0x01C00, 3)],
    ]
    for line in lines:
        for path in range(2):
            case.error_plans[(line, path, 0)] = light_errors(4)
    for line in lines:
        case.initial_load(line, tables[line], configs[line], settle=False)
    case.wait(700)
    for line in lines:
        case.line_up(line)
    lead = 60
    start = case.cursor + 60 + lead
    end = case.traffic(start, lines, nt, 24, leads={line: lead for line in lines})
    end = case.traffic(end, [1, 2], nt, 106, leads={1: lead, 2: lead})
    case.cursor = end + 10
    case.drain()
    case.final_reads(range(8), (m.RS_CORRECTED, m.CRC_ERRORS, m.OH_FRAMES,
                                m.OH_BUF, m.OH_BUF + 1, m.OH_BUF + 2, m.OH_BUF + 3))
    return case


def core_reset(seed=4004):
    case = Case("core_reset", seed)
    rng = case.rng
    case.settings.update(ilv_latency_min=6, ilv_latency_max=20)
    nt = 32
    lines = [0, 1]
    blackout = 2200
    tables = [make_table(rng, nt, 12.0, 2.0, l0_share=0.45) for _ in lines]
    configs = [
        [m.PathConfig(40, 4, 3, 0x00000, 2), m.PathConfig(61, 8, 2, 0x01000, 3)],
        [m.PathConfig(23, 2, 4, 0x02000, 2), m.PathConfig(90, 10, 1, 0x00000, 2)],
    ]

    # resets inside the synchronizer windows of a write and of a read, before any traffic
    case.read(0x0001)
    for word, offset in ((5, 61), (6, 163)):
        old = rng.randrange(1 << 32)
        new = rng.randrange(1 << 32)
        case.write(m.table_address(3, word), old)
        case.read(m.table_address(3, word))
        reset_in_access(case, CORE_RESET_IN_ACCESS, m.table_address(3, word), new, True, offset)
        case.wait(45)
        case.core_release()
        explicit(case, ACCESS, m.table_address(3, word), flags=FIRST, expect=old, alt=new)
    for offset, register, value in ((111, m.RS_N, 0x35), (247, m.NUM_TONES, 100)):
        address = m.path_base(0, 0) + register if register == m.RS_N else m.line_base(0) + register
        case.write(address, value)
        reset_in_access(case, CORE_RESET_IN_ACCESS, address, 0, False, offset, expect=value)
        case.wait(45)
        case.core_release()
        case.read(address, flags=FIRST)
        case.read(m.line_base(0) + m.TABLE_STATUS)

    # short core resets 10 ns after the node's synchronizer has taken the acknowledge (the request
    # rises 100 ns and that edge comes 200 ns after the edge that samples the last byte), and one
    # 20 ns after the request rises, while the node waits
    rs_n = m.path_base(0, 0) + m.RS_N
    for cycles, offset in ((1, 210), (2, 210), (1, 120)):
        case.write(rs_n, 0x35)
        pulse_in_access(case, rs_n, 0, False, offset, cycles, expect=0x35)
        case.read(rs_n)
        pulse_in_access(case, rs_n, 0x47, True, offset, cycles)
        case.read(rs_n)

    # traffic, then a core reset alone with reads outstanding
    for line in lines:
        case.initial_load(line, tables[line], configs[line], settle=False)
    case.wait(700)
    for line in lines:
        case.line_up(line)
    lead = 40
    start = case.cursor + 60 + lead
    end = case.traffic(start, lines, nt, 40, leads={line: lead for line in lines})
    case.cursor = start + (end - start) // 2

    # ptm_ready is held low until 200 cycles before the reset, so that the reset meets a full
    # decoder that has just started to empty, since the reset also waits for interleave reads
    # and these resume only when a slot frees up
    reset_cycle = SLOT_CYCLES * (case.cursor - start)
    case.settings.update(ptm_blackout_start=reset_cycle - blackout - 200, ptm_blackout_length=blackout)
    case.core_reset(min_reads=3, tone=(2, 3, 0x1234))
    case.spacing = 1
    case.read(0x0001)
    case.read(m.line_base(0) + m.LINE_CTRL)
    forward(case, m.packet(2, 0, m.line_base(0) + m.LINE_CTRL, 0))
    case.wait(45)
    case.core_release(lookup=(0, 7))
    case.read(m.line_base(0) + m.LINE_CTRL, flags=FIRST)
    case.read(m.line_base(0) + m.TABLE_STATUS)
    case.read(m.line_base(2) + m.DROPPED_TONES)
    for register in (m.NUM_TONES, m.ACTIVE_L, m.SHADOW_L):
        case.read(m.line_base(0) + register)
    for register in (m.RS_N, m.RS_R, m.ILV_D, m.ILV_BASE, m.OH_LEN, m.RS_CORRECTED, m.OH_FRAMES):
        case.read(m.path_base(0, 1) + register)

    # second phase on the tables kept in the SRAMs
    for line in lines:
        case.write(m.line_base(line) + m.NUM_TONES, nt)
        for path, config in enumerate(configs[line]):
            case.config_path(line, path, config)
        case.set_l(line, tables[line].l0, tables[line].l1)
        case.commit(line)
    case.wait(700)
    for line in lines:
        case.line_up(line)

    # line 1 is armed before either side has seen a marker since the reset, so the flagged marker
    # of symbol 0 cancels the flip
    swap_ops(case, 1, tables[1], bit_swap(rng, tables[1], 1), case.cursor + 10)
    case.commit(1).note = "line 1 commit before any marker"
    start = case.cursor + 250 + lead

    # line 0's lookups of symbol 0 are lost as in a reset between its lookup and tone markers, so
    # the demapper side sees one marker more; the far end changes its bit loading at symbol 16
    end = case.traffic(start, lines, nt, 24, leads={line: lead for line in lines}, markers={0, 8, 16},
                       flagged={(0, 16), (1, 0)}, lost={(0, 0)})
    swap = bit_swap(rng, tables[0], 2)
    swap_ops(case, 0, tables[0], swap, start + 100)
    case.cursor = start + 300
    case.read(m.line_base(1) + m.TABLE_STATUS)
    case.cursor = start + 700
    case.commit(0).note = "line 0 commit after a reset"
    case.cursor = start + 800
    case.read(m.line_base(0) + m.TABLE_STATUS)
    case.cursor = end + 10
    case.spacing = 1
    case.drain()
    case.read(m.line_base(0) + m.TABLE_STATUS)
    case.final_reads(range(4))

    # a new session of both lines with errors in every codeword, and a core reset while ptm_ready
    # is held low, so that the syndrome stage holds a codeword that the key equation has not taken.
    # No codeword may be counted after the release.
    for line in lines:
        case.line_down(line)
    for line in lines:
        case.wait_idle(line)
    for line in lines:
        case.line_up(line)
        for path in range(2):
            case.error_plans[(line, path, case.phase + 1)] = light_errors(1)
    start = case.cursor + 60 + lead
    case.traffic(start, lines, nt, 16, leads={line: lead for line in lines})
    case.cursor = start + 200
    case.ptm_hold()
    case.cursor = start + 500
    case.core_reset()
    case.wait(45)
    case.ptm_free()
    case.core_release()
    for p in range(4):
        for register in (m.RS_CORRECTED, m.RS_FAILED):
            operation = case.read(m.path_base(p // 2, p % 2) + register)
            if p == 0 and register == m.RS_CORRECTED:
                operation.flags |= FIRST

    # a core reset with test_mode high, where the pin drives the reset directly
    case.core_reset(bypass=True)
    case.wait(45)
    case.core_release(lookup=(1, 9), bypass=True)
    case.read(m.line_base(0) + m.LINE_CTRL, flags=FIRST)
    case.read(0x0001)
    case.read(m.path_base(1, 0) + m.RS_N)
    return case


SHORT_RESET_VALUES = {("line", m.NUM_TONES): 1024, ("line", m.SHADOW_L): 0, ("path", m.RS_N): 255}


def short_core_reset(seed=4404):
    case = Case("short_core_reset", seed)
    rng = case.rng
    registers = (m.line_base(2) + m.NUM_TONES, m.line_base(2) + m.SHADOW_L, m.path_base(2, 0) + m.RS_N)

    # Core resets of two core_clk cycles start in every core_clk cycle from the edge that samples
    # a write's last byte to four ctl_clk cycles after it, so that the node may see a reset only
    # after the core has left it. Each offset lies 3.5 to 4 ns after a core_clk edge, and neither
    # end of the reset meets a ctl_clk edge. The core reset clears every register written here,
    # so the read that follows must find the reset value.
    for cycle in range(17):
        offset = int(7 + 12.5 * cycle)
        values = (rng.randrange(1, 1024), rng.randrange(1, 1 << 14) << 16 | rng.randrange(1, 1 << 14),
                  rng.randrange(2, 255))
        for address, value in zip(registers, values):
            pulse_in_access(case, address, value, True, offset, 2)
            case.read(address)

    # normal accesses after the sweep
    case.write(registers[0], 234)
    case.read(registers[0])
    case.set_l(2, 120, 114)
    case.read(registers[1])
    case.write(registers[2], 0x35)
    case.read(registers[2])
    case.verify = verify_short_reset_reads
    return case


def verify_short_reset_reads(case):
    """The read after each short core reset expects the reset value of the register written."""
    for pulse, read in zip(case.ops, case.ops[1:]):
        if pulse.kind != CORE_PULSE_IN_ACCESS:
            continue
        kind, _, _, register = m.decode_address(read.address)
        value = m.packet_value(read.expect[4:8])
        exact = read.address == pulse.address and read.mask == FULL_MASK and not read.flags & ALT
        if not exact or value != SHORT_RESET_VALUES[(kind, register)]:
            raise GenerationError(f"the read at slot {read.slot} after a short core reset expects {value:#x}, "
                                  f"not the reset value")


def ctl_reset(seed=5005):
    case = Case("ctl_reset", seed)
    rng = case.rng
    case.settings.update(ilv_latency_min=2, ilv_latency_max=10, ptm_stall=20)
    nt = 32
    lines = [0, 1]
    tables = [make_table(rng, nt, 12.0, 2.0, l0_share=0.4) for _ in lines]
    configs = [
        [m.PathConfig(50, 6, 3, 0x00000, 2), m.PathConfig(71, 8, 2, 0x01000, 3)],
        [m.PathConfig(19, 4, 4, 0x02000, 2), m.PathConfig(120, 12, 1, 0x00000, 4)],
    ]
    for line in lines:
        case.initial_load(line, tables[line], configs[line], settle=False)
    case.wait(700)
    for line in lines:
        case.line_up(line)
    lead = 40
    start = case.cursor + 60 + lead
    end = case.traffic(start, lines, nt, 48, leads={line: lead for line in lines})

    case.cursor = start + 200
    case.spacing = 45
    # a control reset alone clears RING_ERRORS, and a packet sent during it is lost
    ring_fault(case, STRAY, [0x5A] * 8, 2)
    case.read(0x0002)
    junk = case.op(CTL_RESET, flags=PRESENT, arg=14, send=m.packet(0, 0, 0x0000, 0))
    junk.explicit = True
    case.read(0x0002, flags=FIRST)
    case.read(0x0000)

    # writes and reads that meet a control reset, then an access in the first cycle after it
    base = m.path_base(3, 0) + m.ILV_BASE
    for offset in (23, 61, 99, 137, 179, 221, 263):
        old = rng.randrange(1 << 18)
        new = rng.randrange(1 << 18)
        case.write(base, old)
        reset_in_access(case, CTL_RESET_IN_ACCESS, base, new, True, offset, hold=4)
        explicit(case, ACCESS, base, flags=FIRST, expect=old, alt=new)
    for offset in (27, 83, 141, 197, 259):
        reset_in_access(case, CTL_RESET_IN_ACCESS, m.path_base(0, 1) + m.RS_N, 0, False, offset, hold=4)
        case.read(m.path_base(0, 1) + m.RS_N, flags=FIRST)
    if case.cursor > end - 200:
        raise GenerationError("control resets do not fit into the traffic")
    case.cursor = end + 10
    case.spacing = 1
    case.drain()
    case.final_reads(range(4))
    return case


def flips(seed=6006):
    case = Case("flips", seed)
    rng = case.rng
    case.settings.update(ilv_latency_min=2, ilv_latency_max=8)
    nt = 64
    lines = [0, 1, 2, 3]
    tables = [make_table(rng, nt, 12.0, 2.0, l0_share=0.4) for _ in lines]
    configs = [
        [m.PathConfig(60, 6, 7, 0x00000, 2), m.PathConfig(101, 8, 2, 0x01000, 3)],
        [m.PathConfig(45, 4, 2, 0x02000, 2), m.PathConfig(130, 12, 3, 0x03000, 2)],
        [m.PathConfig(33, 2, 1, 0x00000, 3), m.PathConfig(90, 10, 7, 0x04000, 2)],
        [m.PathConfig(77, 8, 1, 0x00000, 2), m.PathConfig(65, 6, 2, 0x06000, 4)],
    ]
    leads = {0: 400, 1: -400, 2: 400, 3: 400}
    for line in lines:
        case.initial_load(line, tables[line], configs[line], settle=False)
    case.wait(700)
    for line in lines:
        case.line_up(line)
    # two symbols before symbol 0 carry a marker that is not flagged, so that both sides have seen
    # a marker before the first flip
    early = 2
    start = case.cursor + 60 + 400 + early * nt * len(lines)
    symbols = 40
    markers = {-2, 2, 8, 14, 20, 26, 32, 38}
    # line 1 is down from symbol 33 to 37 and line 3 from 5 to 9
    down = {(3, s) for s in range(5, 10)} | {(1, s) for s in range(33, 38)}
    # the far end of each line changes its bit loading at these sync symbols
    flagged = {(0, 2), (0, 14), (0, 32), (1, 8), (1, 14), (1, 20), (1, 26), (1, 32), (2, 8), (2, 20), (2, 32),
               (2, 38), (3, 14)}

    def shifted(pairs):
        return {(line, s + early) for line, s in pairs}

    end = case.traffic(start - early * nt * len(lines), lines, nt, symbols + early,
                       markers={s + early for s in markers}, leads=leads, skip=shifted(down),
                       flagged=shifted(flagged))

    def at(offset):
        return start + offset

    plan = []
    current = list(tables)

    def swap(line, write_slot, commit_slot, new=None, l_value=None, note=""):
        new = new or bit_swap(rng, current[line], 1)
        slot = write_slot
        for word in case.changed_words(current[line], new):
            plan.append((slot, "write", m.table_address(line, word), new.words()[word]))
            slot += 45
        l0, l1 = l_value if l_value else (new.l0, new.l1)
        plan.append((slot, "write", m.line_base(line) + m.SHADOW_L, (l1 << 16) | l0))
        plan.append((commit_slot, "write", m.line_base(line) + m.COMMIT, 0, note))
        current[line] = new
        return new

    def high_words(line, slot):
        # words beyond NUM_TONES are not summed by the check, but the copy must carry them
        for word in HIGH_WORDS:
            plan.append((slot, "write", m.table_address(line, word), 0xC3000000 | line << 20 | word << 8 | 0x5A))
            slot += 45

    # markers of line L at symbol s: tone at 256 s + L, lookup 400 earlier (line 1: 400 later)

    # line 0, lookups ahead: armed before the markers of symbol 2, then between those of symbol 8
    swap(0, at(-380), at(-100), note="line 0 before")
    swap(0, at(1048), at(1808), note="line 0 between")
    high_words(0, at(1183))
    plan.append((at(1910), "read", m.line_base(0) + m.TABLE_STATUS))
    plan.append((at(1955), "write", m.table_address(0, 3), 0x12345678))
    plan.append((at(2000), "read", m.table_address(0, 3)))
    plan.append((at(2045), "write", m.line_base(0) + m.SHADOW_L, 0x00100010))
    plan.append((at(2090), "write", m.line_base(0) + m.COMMIT, 0))
    plan.append((at(2135), "read", m.line_base(0) + m.SHADOW_L))

    # line 1, tones ahead: between the markers of symbol 2, after both of symbol 8, before those of 20
    swap(1, at(-245), at(673), note="line 1 between")
    plan.append((at(780), "read", m.line_base(1) + m.TABLE_STATUS))
    swap(1, at(3140), at(3300), note="line 1 after")
    swap(1, at(4450), at(4850), note="line 1 before")
    high_words(1, at(4585))

    # the high words are read before the next flip of line 1 copies them back
    for offset, word in zip((6010, 6055), HIGH_WORDS):
        note = f"line 1 shadow word {word} after the copy"
        plan.append((at(offset), "read", m.table_address(1, word), 0, note))

    # line 2: after both markers of symbol 2, then an SRA whose check fails, then its corrected commit
    swap(2, at(-55), at(730), note="line 2 after")
    sra_table = sra(rng, current[2], 6, 0.3)
    swap(2, at(2510), at(2950), new=sra_table, l_value=(sra_table.l0 + 1, sra_table.l1), note="line 2 failing")
    high_words(2, at(2780))
    plan.append((at(3050), "read", m.line_base(2) + m.TABLE_STATUS))
    plan.append((at(3095), "read", m.line_base(2) + m.SCAN_SUM))
    plan.append((at(3750), "write", m.line_base(2) + m.SHADOW_L, (sra_table.l1 << 16) | sra_table.l0))
    plan.append((at(3800), "write", m.line_base(2) + m.COMMIT, 0, "line 2 corrected"))

    # line 3: an SRA armed, the line taken down, new tables committed while down, the line up again
    sra3 = sra(rng, current[3], 10, 0.5)
    swap(3, at(80), at(1300), new=sra3, note="line 3 SRA armed")
    high_words(3, at(530))
    plan.append((at(1400), "write", m.line_base(3) + m.LINE_CTRL, 0, "line 3 down"))
    plan.append((at(1450), "read", m.line_base(3) + m.TABLE_STATUS))
    again = bit_swap(rng, sra3, 2)
    swap(3, at(1500), at(1740), new=again, note="line 3 while down")
    plan.append((at(2313), "write", m.line_base(3) + m.LINE_CTRL, 1, "line 3 up"))

    # line 0: committed well before the far end's change at symbol 32, the flip must not take the
    # markers of symbol 26
    swap(0, at(5500), at(5956), note="line 0 early")
    plan.append((at(6450), "read", m.line_base(0) + m.TABLE_STATUS))
    plan.append((at(6900), "read", m.line_base(0) + m.TABLE_STATUS))

    # line 1, tones ahead: a commit between the tone and lookup markers of the change at symbol 26
    # is cancelled at the end of its check, and a new commit flips at symbol 32
    swap(1, at(6100), at(6800), note="line 1 between, cancelled")
    plan.append((at(6945), "read", m.line_base(1) + m.TABLE_STATUS))
    plan.append((at(7200), "read", m.line_base(1) + m.TABLE_STATUS))
    plan.append((at(7300), "write", m.line_base(1) + m.COMMIT, 0, "line 1 again"))

    # line 1 taken down during the copy after that flip: the flip stands, the shadow stays locked
    # until the copy ends, and the line comes up again on the new table
    plan.append((at(8600), "write", m.line_base(1) + m.LINE_CTRL, 0, "line 1 down in the copy"))
    plan.append((at(8645), "write", m.table_address(1, 3), 0x0BAD0BAD, "line 1 write during the copy"))
    plan.append((at(9050), "read", m.line_base(1) + m.TABLE_STATUS))
    plan.append((at(9095), "read", m.line_base(1) + m.ACTIVE_L))
    plan.append((at(9500), "write", m.line_base(1) + m.LINE_CTRL, 1, "line 1 up"))

    # line 2, lookups ahead: a commit between the markers of the change at symbol 32 is cancelled
    # at the end of its check, and the same shadow committed again flips at symbol 38
    swap(2, at(7000), at(7960), note="line 2 between, cancelled")
    plan.append((at(8100), "read", m.line_base(2) + m.TABLE_STATUS))
    plan.append((at(8300), "read", m.line_base(2) + m.TABLE_STATUS))
    plan.append((at(8400), "write", m.line_base(2) + m.COMMIT, 0, "line 2 again"))
    plan.append((at(8700), "read", m.line_base(2) + m.TABLE_STATUS))

    plan.sort(key=lambda item: item[0])
    case.spacing = 0
    last = None
    for item in plan:
        slot = item[0]
        if last is not None and slot < last + 40:
            raise GenerationError(f"flips: ring operations at slots {last - start} and {slot - start} "
                                  f"after the first tone are too close")
        last = slot
        case.cursor = slot
        if item[1] == "write":
            operation = case.write(item[2], item[3])
        else:
            operation = case.read(item[2])
        if len(item) > 4:
            operation.note = item[4]
    case.cursor = end + 10
    case.spacing = 1
    case.drain()
    case.wait(COPY_WAIT)
    for line in lines:
        case.read(m.line_base(line) + m.TABLE_STATUS)
        case.read(m.line_base(line) + m.ACTIVE_L)
        for word in HIGH_WORDS:
            case.read(m.table_address(line, word)).note = f"line {line} shadow word {word} after the copy"
    case.final_reads(range(8), (m.RS_FAILED, m.CRC_ERRORS, m.OH_FRAMES))
    return case


def line_down(seed=8008):
    case = Case("line_down", seed)
    rng = case.rng
    case.settings.update(ilv_latency_min=80, ilv_latency_max=120, ptm_stall=10)
    nt = 32
    lines = [0, 1, 2]
    tables = [make_table(rng, nt, 12.0, 2.0, l0_share=0.4) for _ in lines]

    # only line 1 uses the interleave memory, so that its reads fill the request queue while
    # ilv_req_ready is held low and the line cannot become idle before the stall ends
    configs = [
        [m.PathConfig(100, 8, 1, 0x00000, 2), m.PathConfig(80, 4, 1, 0x00000, 3)],
        [m.PathConfig(240, 16, 1, 0x00000, 3), m.PathConfig(61, 8, 3, 0x02000, 2)],
        [m.PathConfig(200, 12, 1, 0x00000, 2), m.PathConfig(33, 2, 1, 0x00000, 4)],
    ]
    session = [m.PathConfig(144, 16, 1, 0x00000, 2), m.PathConfig(45, 6, 2, 0x04000, 3)]
    for line in lines:
        for path in range(2):
            for number in range(2):
                case.error_plans[(line, path, number)] = light_errors(3)
    for line in lines:
        case.initial_load(line, tables[line], configs[line], settle=False)
    case.wait(700)
    for line in lines:
        case.line_up(line)
    lead = 40
    start = case.cursor + 60 + lead
    symbols = 26
    down_symbol, up_symbol = 8, 16

    # line 1 sends nothing in the symbols before the line-down and the line-up, and junk between
    junk = {(1, s) for s in range(down_symbol, up_symbol - 1)}
    end = case.traffic(start, lines, nt, symbols, leads={line: lead for line in lines}, junk=junk,
                       skip={(1, down_symbol - 1), (1, up_symbol - 1)})

    def symbol_slot(symbol):
        return start + symbol * nt * len(lines)

    # line 1 goes down between two of its symbols, with a partial byte, a filling slot and reads
    # outstanding, and the line-up and a parameter write are refused until it is idle
    down = symbol_slot(down_symbol - 1) + 8
    case.compute_times()
    case.cursor = down
    case.spacing = 1
    operation = case.line_down(1)
    operation.flags |= NOFREEZE
    operation.note = "line 1 down"
    state = explicit(case, ACCESS, m.line_base(1) + m.LINE_CTRL, flags=NOFREEZE, expect=0)
    state.note = "line 1 down, not idle"
    for address, value in ((m.path_base(1, 0) + m.RS_N, session[0].n), (m.line_base(1) + m.LINE_CTRL, 1)):
        refused = case.op(ACCESS, flags=NOFREEZE, send=m.packet(0, m.CMD_WRITE, address, value))
        refused.explicit = True
        refused.expect = m.answer(refused.send, True, 0)
        refused.mask = FULL_MASK
        refused.note = "refused before idle"

    # ilv_req_ready goes low just before the line goes down, while reads are still in the memory
    case.compute_times()
    first = min(tone.time for tone in case.tones)
    case.settings.update(ilv_blackout_start=operation.time - first - 40, ilv_blackout_length=1300)
    case.cursor = down + 100
    case.wait_idle(1)
    case.read(m.line_base(1) + m.LINE_CTRL).note = "line 1 idle"
    case.cursor = down + 400
    for path, config in enumerate(session):
        case.config_path(1, path, config)
    case.cursor = symbol_slot(up_symbol) - 60
    case.line_up(1).note = "line 1 up with new parameters"

    case.cursor = end + 10
    case.drain()
    case.final_reads((2, 3))
    case.final_reads((0, 1, 4, 5), (m.RS_CORRECTED, m.OH_FRAMES))
    return case


def ring_errors(seed=7007):
    case = Case("ring_errors", seed)
    rng = case.rng
    nt = 16
    table = make_table(rng, nt, 12.0, 2.0, l0_share=0.5)
    configs = [m.PathConfig(10, 2, 3, 0x00000, 2), m.PathConfig(12, 4, 1, 0x00000, 3)]
    errors = 0

    case.read(0x0000)
    case.read(0x0001)
    case.read(0x0002)

    # forwarding
    forward(case, m.packet(3, 0, 0x0000, 0))
    forward(case, m.packet(1, m.CMD_WRITE, m.line_base(1) + m.NUM_TONES, 77))
    forward(case, m.packet(0, m.CMD_ANSWERED, 0x0000, m.NODE_ID))
    forward(case, m.packet(5, m.CMD_ANSWERED | m.CMD_ERROR | m.CMD_WRITE, 0x4123, 0xDEADBEEF))
    forward(case, m.packet(0xFF, m.CMD_WRITE, m.line_base(1) + m.LINE_CTRL, 1))
    case.read(m.line_base(1) + m.NUM_TONES)
    case.read(m.line_base(1) + m.LINE_CTRL)

    # malformed packets
    ring_fault(case, PARTIAL, m.packet(0, 0, 0x0000, 0), 3)
    ring_fault(case, CUT, m.packet(0, m.CMD_WRITE, m.line_base(1) + m.NUM_TONES, 99), 5)
    case.read(0x0000)
    ring_fault(case, STRAY, [0x11, 0x22, 0x33, 0x44, 0, 0, 0, 0], 4)
    ring_fault(case, STRAY, [0x00] * 8, 1)
    ring_fault(case, PARTIAL, m.packet(0, m.CMD_WRITE, m.line_base(1) + m.NUM_TONES, 98), 7)
    case.read(m.line_base(1) + m.NUM_TONES)
    case.read(0x0002)

    # packets that arrive while the node holds an addressed one
    case.read(m.line_base(0) + m.LINE_CTRL, flags=NOWAIT, arg=1)
    busy = case.op(SILENT, send=m.packet(0, 0, 0x0000, 0))
    busy.explicit = True
    busy.counts_error = True
    case.write(m.line_base(1) + m.NUM_TONES, 500, flags=NOWAIT, arg=4)
    busy = case.op(SILENT, send=m.packet(2, 0, 0x0000, 0))
    busy.explicit = True
    busy.counts_error = True
    case.read(m.line_base(1) + m.NUM_TONES)
    case.read(0x0002)

    # unmapped addresses, read-only registers and refused values
    for address in (0x0003, 0x00FF, 0x0100, 0x01FF, 0x0208, 0x020F, 0x0219, 0x021B, 0x0230, 0x023F,
                    0x02F0, 0x0300, 0x1234, 0x3FFF, 0x4800, 0x8000, 0xFFFF):
        case.read(address)
        case.write(address, rng.randrange(1 << 32))
    for address in (0x0000, 0x0001, 0x0002):
        case.write(address, 0xFFFFFFFF)
    for register in (m.TABLE_STATUS, m.ACTIVE_L, m.SCAN_SUM, m.DROPPED_TONES):
        case.write(m.line_base(1) + register, 0x5)
        case.read(m.line_base(1) + register)
    for register in m.PATH_RO:
        case.write(m.path_base(1, 1) + register, 0x7)
        case.read(m.path_base(1, 1) + register)
    case.read(m.line_base(1) + m.COMMIT)
    case.read(0x0000)
    for value in (0, 1025, 1024, 0x800 | 300):
        case.write(m.line_base(1) + m.NUM_TONES, value)
        case.read(m.line_base(1) + m.NUM_TONES)
    for register, values in ((m.RS_N, (1, 0, 0x1FF, 2)), (m.RS_R, (3, 18, 0x30, 16)), (m.ILV_D, (0, 65, 64)),
                             (m.OH_LEN, (1, 17, 0x22, 16)), (m.ILV_BASE, (0xFFFFFFFF,))):
        for value in values:
            case.write(m.path_base(1, 0) + register, value)
        case.read(m.path_base(1, 0) + register)

    # refused while the line is up, and tones of a line that is down
    case.initial_load(0, table, configs)
    case.line_up(0)
    case.line_up(0)
    lead = 20
    start = case.cursor + 60 + lead
    end = case.traffic(start, [0, 1], nt, 8, leads={0: lead, 1: lead}, skip={(1, s) for s in range(8) if s != 3},
                       junk={(1, 3)})
    case.cursor = start + 40
    case.spacing = 45
    case.write(m.line_base(0) + m.NUM_TONES, 20)
    for register, value in ((m.RS_N, 11), (m.RS_R, 4), (m.ILV_D, 5), (m.ILV_BASE, 0x100), (m.OH_LEN, 3)):
        case.write(m.path_base(0, 0) + register, value)
        case.read(m.path_base(0, 0) + register)
    case.read(m.line_base(0) + m.NUM_TONES)
    case.read(m.line_base(0) + m.LINE_CTRL)
    case.cursor = max(case.cursor, end + 10)
    case.spacing = 1
    case.drain()
    case.read(m.line_base(1) + m.DROPPED_TONES)
    case.final_reads(range(2))

    # a second session of line 0, taken down while ptm_ready is held low, so that its last octets
    # wait in ptm_out. Single octets are then let through, and the line must stay busy and refuse
    # the line-up while any is left.
    case.line_down(0)
    case.wait_idle(0)
    case.line_up(0)
    start = case.cursor + 60 + lead
    symbols = 16
    down_symbol = 10
    case.traffic(start, [0], nt, symbols, leads={0: lead}, skip={(0, down_symbol - 2), (0, down_symbol - 1)},
                 junk={(0, s) for s in range(down_symbol, symbols)})
    case.cursor = start + (down_symbol - 5) * nt
    case.ptm_hold()
    case.cursor = start + (down_symbol - 2) * nt + 4
    operation = case.line_down(0)
    operation.flags |= NOFREEZE
    operation.note = "line 0 down with octets held"
    case.cursor += 100
    for octets in (0, 1, 1):
        if octets:
            case.ptm_hold(octets)
        state = explicit(case, ACCESS, m.line_base(0) + m.LINE_CTRL, flags=NOFREEZE, expect=0)
        state.note = "line 0 down, octets in ptm_out"
    refused = case.op(ACCESS, flags=NOFREEZE, send=m.packet(0, m.CMD_WRITE, m.line_base(0) + m.LINE_CTRL, 1))
    refused.explicit = True
    refused.expect = m.answer(refused.send, True, 0)
    refused.mask = FULL_MASK
    refused.note = "line 0 up refused with octets in ptm_out"
    case.ptm_free()
    case.wait_idle(0)
    case.read(m.line_base(0) + m.LINE_CTRL).note = "line 0 idle"
    case.line_down(0)
    case.write(m.line_base(0) + m.NUM_TONES, 20)
    case.read(m.line_base(0) + m.NUM_TONES)

    # a forwarded packet cut in the middle leaves as a cut packet
    case.read(0x0002).note = "ring errors before the cut"
    forward(case, m.packet(2, 0, 0x0000, 0), length=5)
    return case


def scrambler(seed=8008):
    case = Case("scrambler", seed)
    rng = case.rng
    case.settings.update(ilv_latency_min=1, ilv_latency_max=6)
    nt = 32
    lines = [0, 1]
    tables = [make_table(rng, nt, 12.0, 2.0, l0_share=share) for share in (0.3, 0.5)]
    configs = [
        [m.PathConfig(24, 4, 1, 0x00000, 4), m.PathConfig(16, 0, 3, 0x00000, 16)],
        [m.PathConfig(29, 6, 2, 0x01000, 3), m.PathConfig(55, 8, 1, 0x00000, 2)],
    ]

    # overhead octets sent as 00 go on the line scrambled by the data before them
    for key in ((0, 0, 0), (0, 1, 0), (1, 0, 0), (1, 0, 1)):
        case.overhead_values[key] = 0x00
    case.error_plans[(0, 0, 0)] = light_errors(4)
    case.error_plans[(1, 1, 1)] = light_errors(3)

    for line in lines:
        case.initial_load(line, tables[line], configs[line], settle=False)
    case.wait(700)
    for line in lines:
        case.line_up(line)
    lead = 40
    start = case.cursor + 60 + lead
    end = case.traffic(start, lines, nt, 20, leads={line: lead for line in lines})

    # line 1 again, where the history must start from zero. The first session of line 1 ends
    # without a drain, so it is only compared as far as it arrives.
    case.cursor = end + 10
    case.wait(1500)
    case.line_down(1)
    case.wait(100)
    case.wait_idle(1)
    case.line_up(1)
    start = case.cursor + 60 + lead
    end = case.traffic(start, [1], nt, 14, leads={1: lead})
    case.cursor = end + 10
    case.drain()
    case.final_reads(range(4))
    case.verify = verify_scrambled_overhead
    return case


def verify_scrambled_overhead(case):
    """Every overhead octet that the final OH_BUF reads expect as 00 must be nonzero on the line."""
    for segment in case.resolver.segments:
        for path in range(2):
            key = (segment.line, path, segment.number)
            if key not in case.overhead_values:
                continue
            model = segment.models[path]
            oh_len = model.config.oh_len
            if len(model.decoded) < 2 * oh_len + 1:
                raise GenerationError(f"scrambler: path {key} carries fewer than two checked CRC octets")
            for octet in range(1, oh_len):
                last = max(c for c in range(len(model.decoded)) if c % oh_len == octet)
                if model.decoded[last][0] == case.overhead_values[key]:
                    raise GenerationError(f"scrambler: overhead octet {octet} of path {key} is on the line unchanged")


def mid_symbol(seed=9009):
    case = Case("mid_symbol", seed)
    rng = case.rng
    nt = 16
    lines = [0, 1, 2]
    configs = [m.PathConfig(10, 0, 1, 0x00000, 2), m.PathConfig(10, 0, 1, 0x00000, 2)]
    even = Table([8, 7] * (nt // 2), [rng.randrange(4096) for _ in range(nt)], 60, 60)
    tables = [bit_swap(rng, even, 20) for _ in lines]
    for line in lines:
        case.initial_load(line, tables[line], configs, settle=False)
    case.wait(700)
    lead = 40

    # Each line comes up after the first tones of a symbol have gone by, and the rest of that
    # symbol follows back to back. Over five sessions of lines 0 to 2 the symbol resumes at every
    # tone index from 1 to 15, and only the symbols that follow carry data.
    for session in range(5):
        if session:
            for line in lines:
                case.line_down(line)
            for line in lines:
                case.wait_idle(line)
        resume = {line: 3 * session + line + 1 for line in lines}
        down = case.cursor + 20
        for line in lines:
            case.burst(down, line, nt, resume[line], junk=True)
        case.cursor = down + 60
        for line in lines:
            case.line_up(line)
        up = case.cursor + 60
        for line in lines:
            case.burst(up, line, nt, nt - resume[line], first=resume[line], junk=True)
        start = up + 10 + lead
        end = case.traffic(start, lines, nt, 16, markers={0, 8}, leads={line: lead for line in lines})
        case.cursor = end + 10
        case.drain()
    case.final_reads(range(6))
    return case


def tone_rate(seed=9090):
    case = Case("tone_rate", seed)
    rng = case.rng
    nt = 64
    table = Table([1] * nt, [rng.randrange(4096) for _ in range(nt)], 24, 40)
    configs = [m.PathConfig(32, 4, 1, 0x00000, 2), m.PathConfig(45, 6, 1, 0x00000, 3)]
    case.initial_load(1, table, configs)
    case.line_up(1)

    # line 1 alone sends 64 symbols back to back, and nothing holds the block back downstream
    start = case.cursor + 60
    case.cursor = case.burst(start, 1, nt, 64 * nt)
    case.tone_rate(start, 990)
    case.drain()
    case.final_reads((2, 3))
    return case


CASES = {
    "workload": workload,
    "rs_errors": rs_errors,
    "stalls": stalls,
    "core_reset": core_reset,
    "short_core_reset": short_core_reset,
    "ctl_reset": ctl_reset,
    "flips": flips,
    "ring_errors": ring_errors,
    "scrambler": scrambler,
    "line_down": line_down,
    "mid_symbol": mid_symbol,
    "tone_rate": tone_rate,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*", default=list(CASES))
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    arguments = parser.parse_args()
    for name in arguments.cases:
        try:
            case = build(CASES[name]())
            if hasattr(case, "verify"):
                case.verify(case)
        except GenerationError as error:
            print(f"gen_cases: {name}: {error}", file=sys.stderr)
            sys.exit(1)
        write_case(case, os.path.join(arguments.out, name), COMMAND)
        strict = sum(1 for entry in case.expected if entry[1])
        print(f"{name}: {len(case.tones)} tones, {len(case.lookups)} lookups, {len(case.ops)} ring ops, "
              f"{len(case.expected)} expected bytes ({strict} strict), "
              f"about {max(op.time for op in case.ops)} core cycles")


if __name__ == "__main__":
    main()

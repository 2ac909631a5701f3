=====================
oregano_dfr interface
=====================

This document specifies what is seen at the ports and registers of oregano_dfr. The data
formats, the flip protocol and the behaviour in reset are given in *oregano_dfr
specification*, and this document refers to its sections by name.


Ports
=====

The budget is the external input or output delay in ns, counted from the mean clock
arrival at the port registers.

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 8 8 53

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     -
     - Core clock, 80 MHz (12.5 ns), 20 MHz in scan shift.
   * - ``core_rst_n``
     - in
     - 1
     - async
     -
     - Core reset, active low.
   * - ``ctl_clk``
     - in
     - 1
     -
     -
     - Control clock, 20 MHz, asynchronous to ``core_clk``.
   * - ``ctl_rst_n``
     - in
     - 1
     - async
     -
     - Control reset, active low.
   * - ``scan_en``
     - in
     - 1
     - shift
     - 20
     - Scan shift enable. 0 in function.
   * - ``test_mode``
     - in
     - 1
     - shift
     - 20
     - 1 in scan, where it bypasses the reset synchronizers. 0 in function.
   * - ``scan_in``
     - in
     - 8
     - shift
     - 20
     - Scan chain inputs, bit k for chain k.
   * - ``scan_out``
     - out
     - 8
     - shift
     - 20
     - Scan chain outputs. Tied to 0 in the RTL and connected when the chains are stitched.
   * - ``tone_valid``
     - in
     - 1
     - core
     - 5.6
     - A tone decision is offered.
   * - ``tone_ready``
     - out
     - 1
     - core
     - 5.6
     - The block takes the offered tone.
   * - ``tone_line``
     - in
     - 2
     - core
     - 5.6
     - Line 0 to 3.
   * - ``tone_index``
     - in
     - 10
     - core
     - 5.6
     - Tone position, 0 to NUM_TONES-1.
   * - ``tone_sync``
     - in
     - 1
     - core
     - 5.6
     - First tone of the first data symbol after a sync symbol.
   * - ``tone_flip``
     - in
     - 1
     - core
     - 5.6
     - With ``tone_sync``, the far end's new bit loading starts with this data symbol.
   * - ``tone_sync_number``
     - in
     - 2
     - core
     - 5.6
     - With ``tone_sync``, the number of the sync symbol modulo 4.
   * - ``tone_bits``
     - in
     - 15
     - core
     - 5.6
     - Decided bits, bit 0 first. Bits from b_i upwards are ignored.
   * - ``lkp_valid``
     - in
     - 1
     - core
     - 8.1
     - Lookup request. There is no ready, and a request may come in every cycle.
   * - ``lkp_line``
     - in
     - 2
     - core
     - 8.1
     - Line 0 to 3.
   * - ``lkp_tone``
     - in
     - 10
     - core
     - 8.1
     - Tone position, 0 to 1,023.
   * - ``lkp_sync``
     - in
     - 1
     - core
     - 8.1
     - First request of the first data symbol after a sync symbol.
   * - ``lkp_flip``
     - in
     - 1
     - core
     - 8.1
     - With ``lkp_sync``, the far end's new bit loading starts with this data symbol.
   * - ``lkp_sync_number``
     - in
     - 2
     - core
     - 8.1
     - With ``lkp_sync``, the number of the sync symbol modulo 4.
   * - ``lkp_rsp_valid``
     - out
     - 1
     - core
     - 8.1
     - Response, exactly 4 cycles after the request at the pins.
   * - ``lkp_rsp_bits``
     - out
     - 4
     - core
     - 8.1
     - b_i of the requested tone.
   * - ``lkp_rsp_gain``
     - out
     - 12
     - core
     - 8.1
     - g_i of the requested tone.
   * - ``ilv_enable``
     - out
     - 1
     - core
     - 6.3
     - The shared memory may accept requests from this block and keep its responses.
   * - ``ilv_req_valid``
     - out
     - 1
     - core
     - 6.3
     - A request is offered.
   * - ``ilv_req_ready``
     - in
     - 1
     - core
     - 6.3
     - The memory takes the offered request.
   * - ``ilv_req_write``
     - out
     - 1
     - core
     - 6.3
     - 1 for a write, 0 for a read.
   * - ``ilv_req_addr``
     - out
     - 18
     - core
     - 6.3
     - Byte address.
   * - ``ilv_req_wdata``
     - out
     - 8
     - core
     - 6.3
     - Write data. Not specified for a read.
   * - ``ilv_rsp_valid``
     - in
     - 1
     - core
     - 6.3
     - A read response is offered.
   * - ``ilv_rsp_ready``
     - out
     - 1
     - core
     - 6.3
     - The block takes the offered response.
   * - ``ilv_rsp_data``
     - in
     - 8
     - core
     - 6.3
     - Read data.
   * - ``ptm_valid``
     - out
     - 1
     - core
     - 5.0
     - A data octet is offered.
   * - ``ptm_ready``
     - in
     - 1
     - core
     - 5.0
     - The PTM-TC takes the offered octet.
   * - ``ptm_data``
     - out
     - 8
     - core
     - 5.0
     - Data octet.
   * - ``ptm_line``
     - out
     - 2
     - core
     - 5.0
     - Line of the octet.
   * - ``ptm_path``
     - out
     - 1
     - core
     - 5.0
     - Latency path of the octet.
   * - ``ring_in_valid``
     - in
     - 1
     - ctl
     - 20
     - A ring byte is present.
   * - ``ring_in_first``
     - in
     - 1
     - ctl
     - 20
     - The byte is byte 0 of a packet.
   * - ``ring_in_data``
     - in
     - 8
     - ctl
     - 20
     - Ring byte.
   * - ``ring_out_valid``
     - out
     - 1
     - ctl
     - 20
     - A ring byte is present.
   * - ``ring_out_first``
     - out
     - 1
     - ctl
     - 20
     - The byte is byte 0 of a packet.
   * - ``ring_out_data``
     - out
     - 8
     - ctl
     - 20
     - Ring byte.

The pins of the tone and lookup ports are on the west edge, the ``ilv_`` pins on the
north edge, the ``ptm_`` pins on the east edge, and the ring, clock, reset and scan pins on
the south edge.


Transfers
=========

On the valid/ready ports a transfer takes place at every rising edge of ``core_clk`` at
which valid and ready are both high. A sender that raises valid keeps it high, with the
payload unchanged, until the transfer. Only a reset of the sender withdraws an offer. A
ready may rise and fall at any time and may be high without valid. The payload is not
specified while valid is low. The block follows these rules on ``ilv_req_`` and ``ptm_``,
and it expects them on ``tone_`` and ``ilv_rsp_``.

An incoming ready (``ilv_req_ready``, ``ptm_ready``) drives the load enable of the output
registers through one mux level, so one transfer per cycle is possible. An outgoing ready
(``tone_ready``, ``ilv_rsp_ready``) comes from a flop with a two-entry skid buffer behind
it. While the logic behind a port is in reset the port accepts and offers nothing. The
output values in reset and the first cycle in which a transfer can be taken after reset
are given in *oregano_dfr specification*, section Resets.

Tone port
---------

The block takes at most one tone per cycle. For every line the tones of a symbol come in
index order, 0 to NUM_TONES-1, with the lines interleaved in any order. ``tone_sync`` is
taken only with a transfer, and ``tone_flip`` and ``tone_sync_number`` only with
``tone_sync``. A tone of a line that is down is taken, dropped and counted in
``DROPPED_TONES``. ``tone_ready`` falls when the block cannot take more, for example when
every slot is busy or ``ptm_ready`` is held low, and nothing is dropped because of it.

Lookup port
-----------

A request with ``lkp_valid`` high in cycle c is answered with ``lkp_rsp_valid`` high in
cycle c+4, carrying b_i and g_i of tone ``lkp_tone`` from the lookup side's active bank of
line ``lkp_line``. A request is answered whatever the line's state. ``lkp_sync`` is taken
only with ``lkp_valid``, and ``lkp_flip`` and ``lkp_sync_number`` only with ``lkp_sync``. ``lkp_rsp_bits`` and ``lkp_rsp_gain`` are not specified while
``lkp_rsp_valid`` is low. A request made while the core is in reset, or still in flight
when the core reset is asserted, gets no response.

Interleave memory port
----------------------

The block issues requests only while ``ilv_enable`` is high. A write stores
``ilv_req_wdata`` at ``ilv_req_addr``. A read is answered by one response, and responses
come back in request order. The block has at most eight reads outstanding. The write of a
byte is issued before the read that goes with it, and the requests of one path are issued
in byte order. The address sequence of a path is given in *oregano_dfr specification*,
section Deinterleaver.

The block expects the shared memory to behave as follows, and the testbench model of the
memory must do the same.

- It is an array of 2^18 bytes that serves the requests in the order they are accepted.
- A read returns the value of the latest earlier write to the same address.
- Responses come back in request order, after any latency and with any stalls on either
  side.
- While ``ilv_enable`` is low it accepts no request from the block and discards the
  block's queued and in-flight responses.

The timing of ``ilv_enable`` after a reset is given in *oregano_dfr specification*,
section Interleave memory enable.

PTM-TC port
-----------

Each transfer carries one data octet with its line and path. The octets of one path leave
in order. The order between paths follows the decode order and is not specified, so a
testbench compares each path's octets separately. Overhead octets and check bytes are not
output.


Control ring
============

The ring has no back-pressure. A packet is exactly 8 bytes on 8 consecutive ``ctl_clk``
cycles with ``ring_in_valid`` high, and ``ring_in_first`` marks byte 0. Data bytes go most
significant first.

.. list-table:: Ring packet
   :header-rows: 1
   :widths: 12 88

   * - Byte
     - Content
   * - 0
     - Hop count.
   * - 1
     - Command. Bit 0 is 1 for a write and 0 for a read. Bit 6 is the error flag and bit 7
       the answered flag, both set by the node that answers. The other bits are 0.
   * - 2
     - Address bits 15:8.
   * - 3
     - Address bits 7:0.
   * - 4 to 7
     - Data bits 31:24, 23:16, 15:8 and 7:0.

Node behaviour
--------------

- A packet with the answered flag set is forwarded unchanged.
- An unanswered packet with a hop count other than 0 is forwarded with the hop count less
  one.
- Forwarded bytes leave exactly 3 cycles after they arrive.
- An unanswered packet with hop count 0 is addressed to this node. The node holds it,
  performs the access and sends the packet on as its answer. The answer has hop count 0,
  the answered flag set, the error flag set if the access was refused, bit 0 as in the
  request and bits 1 to 5 at 0. Its data bytes hold the read data for a successful read
  and the write data unchanged for a write. For a read that is refused the data bytes are
  not specified.
- The answer's last byte leaves at most 28 cycles after the cycle in which the request's
  last byte arrived. A write takes effect before its answer leaves.
- The node holds an addressed packet from its first byte until the answer's last byte has
  left and the core has dropped its acknowledge. A packet whose first byte arrives in that
  time is discarded, not forwarded, and counted in ``RING_ERRORS``.
- A packet that stops with ``ring_in_valid`` low before its 8th byte, or that is cut by a
  new ``ring_in_first`` before its 8th byte, is discarded and counted, and a new first
  byte starts a new packet. A valid byte without ``ring_in_first`` that does not continue
  a packet is discarded and counted once for each run of such bytes, also while the node
  holds a packet. A forwarded packet that is cut leaves with every byte that arrived, and
  the next node discards and counts it in turn. A packet cut before its command byte is
  not forwarded. An addressed packet that is discarded is not performed and not
  answered.
- ``ring_out_first`` and ``ring_out_data`` are not specified while ``ring_out_valid`` is
  low.

The ring controller must start packets at least 40 ``ctl_clk`` cycles apart, which lets
every answer leave before the next packet arrives.

Addresses below 0x0100 are the node's own registers, answered in the ``ctl_clk`` domain.
Every other address goes to the core over the handshake described in *oregano_dfr
specification*, section Crossings. While the node sees the core in reset, an access to a
core address is answered at once with the error flag. A request already raised is then
withdrawn, and the node raises no other until the core's acknowledge is low. The node sees
every core reset, also one shorter than a ``ctl_clk`` period.


Register map
============

Registers are 32 bits wide at word addresses. Bits outside the listed fields read as 0 and
are ignored on a write. The counters are 16 bits wide, except the flip count in
``TABLE_STATUS``, which has 8 bits, and its count of unarmed changes, which has 4.

Node registers
--------------

These are in the ``ctl_clk`` domain and are answered normally while the core is in reset.

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 12 50

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000
     - ``NODE_ID``
     - RO
     - 0x0DF20001
     - Fixed identifier.
   * - 0x0001
     - ``NODE_STATUS``
     - RO
     -
     - Bit 0 is 1 while the node sees the core in reset.
   * - 0x0002
     - ``RING_ERRORS``
     - RO
     - 0
     - [15:0] packets discarded by the node, saturating. Cleared only by a control reset.

Line registers
--------------

Line L (0 to 3) has its registers at B = 0x0200 + 0x40 L, in the ``core_clk`` domain.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 10 54

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - B+0x00
     - ``LINE_CTRL``
     - RW
     - 0x2
     - Bit 0 is 1 while the line is up. Writing 1 while it is 0 takes the line up, which
       clears the data path state and the counters of the line and its two paths. Writing
       0 while it is 1 takes the line down. Writing the present value has no effect.
       Bit 1 (read-only) is 1 while the line is idle, which is when it is down and none of
       its data is left in the block. The write that takes the line up is refused while
       bit 1 is 0.
   * - B+0x01
     - ``NUM_TONES``
     - RW
     - 1024
     - [10:0] tones per symbol, 1 to 1,024.
   * - B+0x02
     - ``SHADOW_L``
     - RW
     - 0
     - [13:0] L0 and [29:16] L1 of the shadow bank. Writes are refused while the shadow is
       locked. During a flip a read returns the committed L0 and L1 until both sides have
       switched, then those of the bank that was active before, until the copy replaces
       them.
   * - B+0x03
     - ``COMMIT``
     - WO
     -
     - Any write commits the shadow and starts the check. Refused while locked. Reads
       return 0.
   * - B+0x04
     - ``TABLE_STATUS``
     - RO
     - 0
     - Bit 0 locked, bit 1 armed, bit 2 check failed, bit 3 copy in progress, bit 4
       lookup side's bank, bit 5 demapper side's bank, bit 6 flip cancelled, [13:12]
       number of the last lookup marker, bit 14 a lookup marker seen since reset,
       [17:16] number of the last tone marker, bit 18 a tone marker seen since reset,
       [23:20] unarmed changes, [31:24] flips completed. Bits 2 and 6 are kept until the
       next commit.
   * - B+0x05
     - ``ACTIVE_L``
     - RO
     - 0
     - [13:0] L0 and [29:16] L1 that the demapper uses now.
   * - B+0x06
     - ``SCAN_SUM``
     - RO
     - 0
     - [14:0] sum of b_i found by the last completed check.
   * - B+0x07
     - ``DROPPED_TONES``
     - RO
     - 0
     - [15:0] tones dropped because the line was down, saturating, including up to two
       taken just before it went down.

Path registers
--------------

Path P (0 or 1) of line L has its registers at C = B + 0x10 + 0x10 P, and its path index
is p = 2L + P.

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 8 54

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - C+0x0
     - ``RS_N``
     - RW
     - 255
     - [7:0] codeword length N, 2 to 255.
   * - C+0x1
     - ``RS_R``
     - RW
     - 0
     - [4:0] check bytes R, even, 0 to 16.
   * - C+0x2
     - ``ILV_D``
     - RW
     - 1
     - [7:0] interleaver depth D, 1 to 64.
   * - C+0x3
     - ``ILV_BASE``
     - RW
     - 0
     - [17:0] byte base of the path's region in the shared memory.
   * - C+0x4
     - ``OH_LEN``
     - RW
     - 2
     - [4:0] codewords per overhead frame, 2 to 16.
   * - C+0x5
     - ``RS_CORRECTED``
     - RO
     - 0
     - [15:0] codewords with at least one corrected byte, saturating.
   * - C+0x6
     - ``RS_FAILED``
     - RO
     - 0
     - [15:0] uncorrectable codewords, saturating.
   * - C+0x7
     - ``CRC_ERRORS``
     - RO
     - 0
     - [15:0] overhead frames whose CRC-8 did not match, saturating.
   * - C+0x8
     - ``OH_FRAMES``
     - RO
     - 0
     - [15:0] overhead frames completed, wrapping.
   * - C+0xC to C+0xF
     - ``OH_BUF0`` to ``OH_BUF3``
     - RO
     - 0
     - Overhead octets 1 to 15 of the latest frame. Octet k is in word (k-1) div 4, byte
       (k-1) mod 4, with byte 0 in bits 7:0. Kept when the line goes up, and cleared only
       by a core reset.

Table window
------------

Address 0x4000 + 0x200 L + w, for w = 0 to 511, is word w of line L's shadow bank, with
tone 2w in bits 15:0 and tone 2w+1 in bits 31:16, and b_i in bits 3:0 and g_i in bits 15:4
of each half. A write writes the whole word. Reads and writes are refused while the
shadow is locked. The contents are those of the SRAM and have no reset value.

Access rules
------------

An access that is refused is answered with the error flag and changes nothing.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Access
     - Result
   * - Write to a read-only register
     - Refused.
   * - Read or write of an unmapped address (0x0003 to 0x00FF, 0x0100 to 0x01FF,
       B+0x08 to B+0x0F, C+0x9 to C+0xB, B+0x30 to B+0x3F, 0x0300 to 0x3FFF, 0x4800
       upwards)
     - Refused.
   * - Read of ``COMMIT``
     - Returns 0.
   * - Write of ``NUM_TONES`` while the line is up
     - Refused. Reads are allowed.
   * - Write of ``RS_N``, ``RS_R``, ``ILV_D``, ``ILV_BASE`` or ``OH_LEN`` while the line
       is not idle (``LINE_CTRL`` bit 1 is 0)
     - Refused. Reads are allowed.
   * - Write of 1 to ``LINE_CTRL`` while the line is down and not idle
     - Refused.
   * - Write of a value outside the range given for ``NUM_TONES``, ``RS_N``, ``RS_R``,
       ``ILV_D`` or ``OH_LEN`` (an odd R is outside)
     - Refused.
   * - Write of ``SHADOW_L`` or ``COMMIT``, read or write of the table window, while the
       line's shadow is locked
     - Refused. ``SHADOW_L`` can still be read.
   * - Any access to an address of 0x0100 or above while the node sees the core in reset
     - Refused.

The block does not check three rules that link fields. R must be below N-1, so that
every codeword has at least one data octet, gcd(D, N) must be 1, and the path regions
must not overlap in the shared memory. With any of these broken the data of the line is
not specified. The reset values satisfy all three. The sum rule of L0 and L1 is enforced
by the check at the commit. After a ``NUM_TONES`` write the line's data is not specified
until a commit has passed its check.

Counters
--------

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Counter
     - Increments
     - Cleared by
   * - ``DROPPED_TONES``
     - once per tone dropped because the line is down
     - line up, core reset
   * - ``RS_CORRECTED``
     - once per codeword with at least one corrected byte
     - line up, core reset
   * - ``RS_FAILED``
     - once per uncorrectable codeword
     - line up, core reset
   * - ``CRC_ERRORS``
     - once per frame, from the second after line up, whose octet 0 differs from the CRC-8
       of the previous frame's data octets
     - line up, core reset
   * - ``OH_FRAMES``
     - once after the last codeword of each frame
     - line up, core reset
   * - flips completed in ``TABLE_STATUS``
     - once when the lock is released after a copy
     - core reset
   * - unarmed changes in ``TABLE_STATUS``
     - once per tone marker with ``tone_flip`` taken while the line's flip is not armed
     - core reset
   * - ``RING_ERRORS``
     - once per discarded packet
     - control reset

A saturating counter stays at its highest value (0xFFFF, or 15 for the unarmed changes).
``OH_FRAMES`` wraps at 16 bits and the flip count at 8 bits. An event in the cycle in which its counter is cleared is not counted. A read
returns the value of one core cycle, and all fields of a status register come from the
same cycle.


Where requests meet
===================

These cases are not settled by the sections above. The effect of taking a line down
during a flip is given in *oregano_dfr specification*, section Flip protocol.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A lookup request in the cycle of a flip
     - The request that carries the switching ``lkp_sync`` already uses the new bank, and
       so do all later ones. Earlier requests use the old bank, even when their responses
       leave after the switch. The demapper side does the same with the switching tone,
       which also takes the new L0 and L1.
   * - ``tone_sync`` and ``lkp_sync`` of one line taken in the same cycle
     - Both are taken. If both are flagged and may switch, both sides switch in that
       cycle. If either cancels the flip, neither side switches.
   * - A request on ``ilv_`` around a change of ``ilv_enable``
     - A request may be offered from the first cycle in which ``ilv_enable`` is high.
   * - ``COMMIT`` while the line is down
     - The check runs. If it passes, both sides switch at once, then the copy runs and
       the lock is released. No marker is needed.
   * - The line taken up while a check started with the line down is running
     - The line's state in the cycle in which the check ends decides. If it is up by then,
       the flip is armed as usual.
   * - A ``LINE_CTRL`` write that takes a line down in the cycle of a switching marker
     - Both sides end on the bank that was active before the commit. Lookups issued around
       the write may read either bank.
   * - Data of a line taken down
     - Octets of each path that have not left may still leave, as a prefix of the
       remaining octets in order, and the block drops the rest. Software reads
       ``LINE_CTRL`` until bit 1 is 1 before it writes the path parameters and takes the
       line up again. How long that takes depends on the decoder's backlog, on
       ``ptm_ready`` and on the latency of the interleave memory.
   * - A read of ``OH_BUF`` while octets arrive
     - Each byte holds the last octet with its index written before the read, so one word
       can mix octets of the current frame and the previous one.

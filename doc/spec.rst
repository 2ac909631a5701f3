=========================
oregano_dfr specification
=========================

oregano_dfr is the upstream receive deframer of a VDSL2 line card. One block serves four
lines, and the chip carries four blocks. Trellis decisions enter on the west edge in tone
order. Each line's bit stream is split into two latency paths, deinterleaved through the
chip's shared interleave memory on the north edge, corrected by one shared Reed-Solomon
decoder, descrambled and deframed. Data octets tagged by line and path leave on the east
edge to the PTM-TC. A control ring on its own 20 MHz clock loads the bit and gain tables
and the configuration, and reads status.

The block is one flat level with the top module ``oregano_dfr``, built in sky130A with the
sky130_fd_sc_hd cells and the sky130_sram_macros. The core clock runs at 80 MHz (12.5 ns).
Signals use met1 to met4, and met5 carries power only. Setup is signed off at ss 1.60 V
100 C, and hold also at ff.

Line L (0 to 3) has two paths P (0 and 1), and the path index is p = 2L + P everywhere.
The parameter ``RS_LANES`` (1 to 4, default 1) sets the bytes per cycle of the decoder's
syndrome pass and Chien search. Ports, registers and the ring protocol are specified in
*oregano_dfr interface*.


Data flow
=========

A tone decision enters the demapper with its line, its tone index and up to 15 bits. The
demapper reads b_i for that tone from the line's active bank and appends the tone's b_i
bits to the line's bit stream. The splitter sends the first L0 bits of each symbol to
path 0 and the next L1 bits to path 1 and packs each path's bits into bytes. The
deinterleaver writes every byte of a path into the path's region of the shared memory and
reads back the byte that comes next in codeword order. The deinterleaved bytes fill one
256-byte codeword slot per path, and a full slot joins the decode queue. The decoder
computes the syndromes, solves the key equation, finds and evaluates the errors, and
corrects the message bytes during its output pass. The descrambler removes the
transmitter's scrambling from each path's message bytes. The deframer takes the overhead
octet of each codeword, checks the CRC-8 of each overhead frame and passes the data octets
to ptm_out, which merges the eight paths onto the PTM-TC port.

The lookup port serves b_i and g_i by tone position to the equalizer and the trellis
neighbour from the same banks, so that both sides change tables on the same symbol.

.. list-table:: Units
   :header-rows: 1
   :widths: 16 10 74

   * - Unit
     - Clock
     - Function
   * - ring_node
     - ctl_clk
     - Receives, forwards and answers ring packets. Core register accesses cross to the
       core by a four-phase request and acknowledge handshake with held data.
   * - ctl_regs
     - core_clk
     - Line and path configuration, status and counters, table access requests.
   * - table_mgr
     - core_clk
     - Eight table banks with their L0 and L1 registers. Shadow access, L scan and check,
       arming, the flip of each side and the copy after a flip.
   * - lookup
     - core_clk
     - Request register at the west edge, port 1 read of the active bank, read register
       beside the bank, bank mux and response register at the west edge.
   * - demapper
     - core_clk
     - Tone ingress, b_i read on port 0 of the active bank, bit extraction, L0/L1 split,
       byte packing per path and byte FIFO.
   * - deinterleaver
     - core_clk
     - Address generation, one write and one read per byte on the ``ilv_`` port, in order,
       with bypass for depth 1. Drives ``ilv_enable``.
   * - slot_buffer
     - core_clk
     - Twelve 256-byte codeword slots in two SRAMs, free list, fill counters and decode
       queue.
   * - rs_decoder
     - core_clk
     - Syndrome pass, key equation (reformulated inversionless Berlekamp-Massey), Chien
       search and Forney, correction during the output pass.
   * - descrambler
     - core_clk
     - Self-synchronizing descrambler with 23 bits of history per path, one message byte
       per cycle.
   * - deframer
     - core_clk
     - Overhead octets into a buffer the ring reads, CRC-8 per overhead frame, data octets
       to the output.
   * - ptm_out
     - core_clk
     - Merges the eight paths' data octets onto the PTM-TC port through a four-entry
       queue, two cycles from the deframer to the pins.

SRAMs, clock gates and synchronizers are instantiated only through the wrappers
``sram_512x32``, ``sram_1024x8``, ``clock_gate``, ``sync_2ff`` and ``reset_sync``. A
wrapped SRAM captures address and control at the end of cycle c, and its read data is
registered by a flop beside the macro at the end of cycle c+1.


Clocks and resets
=================

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 22 22 42

   * - Clock
     - Mode ``func``
     - Mode ``shift``
     - Notes
   * - core_clk
     - 12.5 ns (80 MHz)
     - 50 ns (20 MHz)
     - Enters at the middle of the south edge.
   * - ctl_clk
     - 50 ns (20 MHz)
     - 50 ns
     - Asynchronous to core_clk. A small tree around ring_node in the south centre.

Clock uncertainty is 375 ps for setup and 50 ps for hold on both clocks. In ``shift``
``scan_en`` and ``test_mode`` are 1, and in ``func`` both are 0.

Resets
------

``core_rst_n`` and ``ctl_rst_n`` are active low. Each is asserted asynchronously and
released through ``reset_sync`` in its own domain, whose output resets every flop of the
domain. Counting the first rising edge at which the synchronizer samples the pin high as
edge 1, the domain leaves reset just after edge 2 and first samples its inputs at edge 3.
A lookup request or ring byte in the cycle that ends with edge 3 is therefore the first
one the block takes. ``tone_ready`` comes from a flop and rises at edge 3, and a tone
offered then transfers at edge 4.
With ``test_mode`` high the synchronizer is bypassed and the pin drives the reset
directly. Each reset must be held low for at least two cycles of its own clock with the
clock running.

A reset of one domain alone has the following effect.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * -
     - Core reset alone
     - Control reset alone
   * - Configuration
     - Every register returns to its reset value, and every line is down.
     - Kept. The core keeps running on its last configuration.
   * - Tables
     - SRAM contents are kept. Both sides of every line use bank 0, no shadow is locked,
       no flip is armed, every bank's L0 and L1 are 0 and no marker has been seen.
     - Kept, and a flip in progress continues.
   * - Data in the block
     - Tones, partial bytes, slots, codewords, outstanding ``ilv_`` reads and lookups in
       flight are lost. A codeword lost in the decoder is not counted in ``RS_CORRECTED``
       or ``RS_FAILED``.
     - Unaffected.
   * - Ring
     - Packets are forwarded. Node registers are answered normally, and every access to
       a core register is answered with the error status.
     - ``ring_out_valid`` is 0, packets held in the node are lost and ``RING_ERRORS`` is
       0.
   * - Outputs held at 0
     - ``tone_ready``, ``lkp_rsp_valid``, ``ilv_enable``, ``ilv_req_valid``,
       ``ilv_rsp_ready``, ``ptm_valid``
     - ``ring_out_valid``, ``ring_out_first``

The listed outputs go to 0 at the assertion of the reset, without waiting for a clock
edge, and no port accepts a transfer while the logic behind it is in reset. An offer that
is pending at the assertion is withdrawn. Data outputs are not specified while their valid
is 0 and may be unknown after reset in a four-state simulation.

An access meets a core reset when the reset is asserted between the arrival of its last
byte and the node's taking of the answer. Such an access is answered with the error
status, and it may or may not have been performed before the reset, but it is never
performed after it. The exception is an access whose answer the node has already taken
when it sees the reset, which keeps that answer. A ring access that meets a control reset
is not answered, and it is performed completely or not at all.

``core_rst_n`` sets a flag in the ``ctl_clk`` domain asynchronously, and the flag clears at
the first ``ctl_clk`` edge after the pin rises. The node sees the core's reset through a
``sync_2ff`` of this flag, so it also sees a core reset shorter than a ``ctl_clk``
period. Its view lags the pin by up to two ``ctl_clk`` cycles at the assertion and by
two to three at the release, while the core itself leaves reset two ``core_clk`` cycles
after the pin rises. An access whose last byte arrives after the assertion and before the
release is refused. One whose last byte arrives four or more ``ctl_clk`` cycles after the
release is served normally, and in between either can happen.

Because bank 0 is active with L0 = L1 = 0 after a core reset, software loads the tables,
writes ``SHADOW_L`` and commits before it takes a line up.

Interleave memory enable
------------------------

``ilv_enable`` comes from a flop. It is 0 while the core is in reset and for 16 cycles
after the synchronized reset is released, and it rises at the 16th rising edge of
``core_clk`` after edge 2. While it is 0 the block issues no ``ilv_`` request, ignores
``ilv_rsp_valid`` and holds ``ilv_rsp_ready`` at 0, and the shared memory accepts no
request from the block and discards the block's queued and in-flight responses. A
response to a read made before the reset is therefore never taken as the answer to a read
made after it.

Crossings
---------

The ring handshake and the two resets are the only crossings. A ring access to a core
register raises ``hs_req`` in the ``ctl_clk`` domain after loading the hold registers for
the write flag, address and write data. The core sees the request through a ``sync_2ff``,
performs the access, loads its own hold registers for read data and error, and raises
``hs_ack``, which the node sees through a ``sync_2ff``. The node takes the answer when it
sees the acknowledge. Then the request falls, and the acknowledge follows it.

The hold registers have no reset. The node's registers load only while request and
acknowledge are both low. The core's registers load only while the request is high and
the acknowledge low, in the cycle before the acknowledge rises, so they are stable from
the rise of the acknowledge until the node has taken them. Since the handshake works on
levels, a reset can withdraw a request but never make one.

A core reset drops the acknowledge while the node's synchronizer may still hold it, so
the core must not load its answer registers again for the request that met the reset. The
node sees a core reset only through ``core_reset_flag`` and a ``sync_2ff`` (section
Resets), so it can raise a request after the core has left a short reset. The node therefore returns its view of the core reset to the core as
``hs_core_reset``, from a flop, and the core sees it through a ``sync_2ff``. After a core
reset the core takes no request until it has seen ``hs_core_reset`` high and then low
again. While its view is high the node raises no request, ends the access in hand with
the error status and drops its request, so a request that the core finds after the view
has fallen was raised after the reset. The crossings are bounded in the constraints with
``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold``, without clock
groups.


Tables and the flip
===================

Each line has two banks, one 512x32 SRAM each, and bank b of line L is bank k = 2L + b.
Word w of a bank holds tone 2w in bits 15:0 and tone 2w+1 in bits 31:16, and in each half
b_i is in bits 3:0 and g_i in bits 15:4. A bank holds 1,024 entries. Every bank also has
its own L0 and L1 registers in table_mgr, and the demapper uses the L0 and L1 of the bank
it reads.

Each side of a line, the lookup side and the demapper side, has an active bank, and the
other bank is the shadow. Outside a flip both sides use the same bank. After a core reset
both sides use bank 0, and bank 1 is the shadow.

.. list-table:: Bank ports
   :header-rows: 1
   :widths: 20 40 40

   * - Port
     - Active bank
     - Shadow bank
   * - port 0 (read/write)
     - demapper reads, copy reads
     - ring reads and writes, copy writes
   * - port 1 (read)
     - lookup reads
     - L scan reads

Flip protocol
-------------

A bit-swap changes b_i and g_i at constant L, and an SRA also changes L0 and L1. Both use
the same sequence.

1. Software writes the shadow's entries through the table window and its L0 and L1
   through ``SHADOW_L``, then writes ``COMMIT``.
2. From the commit the shadow and its L0 and L1 are locked. Ring reads and writes of the
   table window and writes of ``SHADOW_L`` and ``COMMIT`` are refused with the error
   status until the lock is released.
3. The L scan reads the shadow on port 1 and sums b_i over entries 0 to NUM_TONES-1, one
   word per cycle. The check uses NUM_TONES as it is at the commit. It ends
   4 + ceil(NUM_TONES/2) cycles after table_mgr receives the commit, and the sum goes to
   ``SCAN_SUM``. If it differs from L0 + L1 of the
   shadow, the check fails. Then check_failed is set, the lock is released and nothing
   else changes.
4. The line state in the cycle in which the check ends decides what follows. If the line
   is down, both sides switch to the new bank at once (initial load). If it is up, the
   flip is armed, or cancelled if one side has already passed the far end's change
   (section Sync markers).
5. Each side switches on the first flagged sync marker that it sees while the flip is
   armed. The marked tone or request already uses the new bank, and the demapper takes
   the new bank's L0 and L1 with it.
6. When both sides have switched, the copy writes the 512 words of the new active bank
   into the new shadow, and the active bank's L0 and L1 into the shadow's registers. The
   copy reads port 0 of the active bank in every cycle after the second switch without a
   demapper read of that bank, and its last write follows its 512th read by two cycles.
   The lock is released with the last copy write, and the flip count increments.

After the copy the shadow equals the active table, and a following bit-swap only rewrites
the entries that change.

Between the two switches the lookup side reads the new bank and the demapper the old one,
which is why the copy waits for both.

Sync markers
------------

The far-end transmitter starts to use a new bit loading at a sync symbol that it chooses
and signals on the line. The equalizer and the trellis neighbour mark the first request
and the first tone of the first data symbol after every sync symbol with ``lkp_sync``
and ``tone_sync``. With the marker they give the sync symbol's number modulo 4
(``lkp_sync_number``, ``tone_sync_number``), and they set ``lkp_flip`` and ``tone_flip``
when the far end's new bit loading starts with that data symbol. Both markers of one sync
symbol must carry the same number and flag, and the number goes up by one from one sync
symbol to the next. The lookup side may lead the demapper by less than one sync-symbol
interval, so that either side is at most one marker ahead of the other.

For each side of each line table_mgr keeps the number and the flag of the last marker,
and whether the side has seen a marker since the core reset. A lookup marker is taken in
the cycle after ``lkp_sync`` is at the pins, and a tone marker in the cycle in which its
b_i is read. Markers are also taken while the line is down. A core reset clears this
state, and a line up does not.

When a check passes on a line that is up, the markers of the check-end cycle are taken
first. If both sides have seen a marker since the reset and the side that is one marker
ahead has passed a flagged marker, the far end has already changed on that side and the
flip is cancelled. Otherwise it is armed.

While the flip is armed, a flagged marker with number n switches its side if both sides
have seen an earlier marker since the reset and the other side has either switched
already or not yet passed sync symbol n. Otherwise the flip is cancelled in that cycle and both sides return to the
bank that was active before the commit. Markers without the flag do not affect a flip. A
flagged marker of one side and one of the other side in the same cycle are both taken,
and if either one cancels the flip, neither side switches.

A cancelled flip sets the cancel bit of ``TABLE_STATUS`` and releases the lock. The
shadow keeps its entries and its L0 and L1, so software can commit it again. A flagged
tone marker taken while the line's flip is not armed increments the count of unarmed
changes in ``TABLE_STATUS``.

.. list-table:: Outcome by the end of the check
   :header-rows: 1
   :widths: 45 55

   * - The check ends
     - Outcome
   * - before the leading side's flagged marker
     - Both sides switch on the flagged sync symbol.
   * - between the two flagged markers of one sync symbol
     - Cancelled at the end of the check.
   * - after both flagged markers
     - Armed until the next flagged marker. The unarmed count shows the missed change.
   * - before both sides have seen a marker since the reset
     - Cancelled at a flagged marker that comes before both sides have seen an earlier
       marker, otherwise as above.

Software therefore commits a new table before the far end's change, at least
4 + ceil(NUM_TONES/2) cycles and one ring access before the lookup side's flagged marker.
A cancelled flip or a missed change leaves the two ends of the line on different tables
until a later change.

Taking a line down (``LINE_CTRL`` from 1 to 0) affects a flip as follows.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Line down
     - Effect
   * - during the check, including the cycle in which it ends
     - The check is abandoned and the lock released. No flip happens, check_failed stays
       0 and ``SCAN_SUM`` is not specified until the next check completes.
   * - while armed
     - The flip is disarmed, both sides return to the bank that was active before the
       commit (one side may already have switched), and the lock is released. The shadow
       keeps the entries software wrote. The cancel bit stays 0.
   * - during the copy
     - The flip stands and the copy finishes normally.

Taking a line up does not change the table state. Lines flip independently of each
other.

Bank ownership model
--------------------

The flip protocol is model-checked in Murphi with rumur, in two models described in the
model's notes, *Bank flip models*. The event model works at the level of events and
messages between the ring writer, table_mgr, the scan and copy engines, the two sides and
the line state. A message that arrives in a phase that does not expect it is an error.
The cycle model follows table_mgr cycle by cycle, with its ring, scan and copy pipelines
and both sides selecting their bank in the cycle of their marker. Both models have one
line with two banks of two words, each word reduced to one bit of b_i, and an L0 + L1 of
0 to 2, so that a check can pass or fail. rumur finds no error in either model. The
target ``model`` of the fragment ``model/model.mk`` runs both (``make model`` from a top
Makefile that includes the fragment, or ``make -f model/model.mk model``). It needs the
rumur package and is not part of CI.

Both models check that:

- a side reads only a bank that nothing writes,
- both sides use the same table for one sync symbol while the line is up,
- the ring never writes a locked shadow,
- the check sums the table as it stands at its end, and the table that flips is the one
  that was checked,
- the shadow equals the active table after the copy,
- both sides switch on the same sync symbol, which is a flagged one, and a flip is armed
  only while the line is up,
- the lock is always released again (liveness, with fair markers, scan and copy steps).

The cycle model also checks that the scan and copy pipelines are empty outside their
phase, that each SRAM port takes one access per cycle and that L0 and L1 do not change
under a tone in flight.

The models leave out the other three lines, NUM_TONES (the scan always covers both
words), the 512-word length of the copy, byte masks, ring and status reads, and the
control reset. The event model has the core reset, with the far end's sync numbering
running on through it, and the cycle model leaves it out. SRAM timing is reduced to the rule that a read sees the writes of earlier cycles.
A demapper that read the active bank in every cycle would stop the copy, and the models
do not exclude it. The workload reads at most one tone in five cycles.

The rules below were decided while writing the models, and table_mgr follows them. The
first four are part of the flip protocol above.

- The markers of the check-end cycle count as passed when the check decides between
  arming and cancelling.
- The marker numbers, flags and seen bits are not cleared at line up.
- The line state in the check-end cycle decides between arming and an immediate switch.
- The lock is released with the last copy write, and L0 and L1 reach the shadow on the
  same edge.
- An abandoned check flushes the scan pipeline on the same edge, so a later commit cannot
  take its sum.
- The L0 + L1 value that the check compares is loaded only by a ``SHADOW_L`` write.
- A tone whose b_i is read in a cycle with the line down is discarded. This is
  required, because such a tone can take L0 and L1 that a later ``SHADOW_L`` write has
  changed.

The notes list ten alternatives that the models rejected, each with its counterexample
and the bench case that would expose it. The first two, on the flip flag, are in the
``flips`` and ``core_reset`` runs. The notes do not record which of the other eight the
``flips`` run contains, so their bench coverage is open.


Data path formats
=================

Demapper and splitter
---------------------

A tone's bits are ``tone_bits[b_i-1:0]``, where b_i is read from the demapper side's
active bank at ``tone_index``. Bit 0 comes first in the line's bit stream, and the bits
of ``tone_bits`` from b_i upwards are ignored. A tone with b_i = 0 adds no bits.

The tones of each symbol must arrive in index order, 0 to NUM_TONES-1. Lines may be
interleaved freely. A tone with ``tone_index`` 0 starts a new symbol. Of the symbol's
bit stream the first L0 bits go to path 0 and the next L1 bits to path 1, and a tone that
straddles the boundary is split there. The check guarantees that b_i summed over the
symbol equals L0 + L1. A tone with ``tone_index`` at or above NUM_TONES gives no bits.
The block does not check the tone order, and other orders give data that is not
specified.

Each path's bits are packed into bytes least significant bit first, with the first bit of
a byte in its bit 0. A partial byte carries over to the next symbol and across a flip, so
no bit is lost or repeated at a table change.

A line that is down gives no bits, and its partial bytes and byte FIFOs are held clear,
so the bits of a partial byte are lost when the line goes down. A line that comes up in
the middle of a symbol starts at bit 0 with the next tone whose ``tone_index`` is 0, and
the tones before it give no bits.

Deinterleaver
-------------

For each path, N = ``RS_N``, D = ``ILV_D`` and base = ``ILV_BASE``. With D = 1 the bytes
pass through with no memory access. Otherwise the path works as follows.

- Delta = (D-1)(N-1), and the path's region is M = Delta + 1 bytes at base to base+M-1,
  modulo 2^18.
- Byte number q of the path (0, 1, 2 and so on from line up) is written to
  base + (q mod M).
- If q >= Delta, byte q also reads base + ((q - Delta + (D-1) j) mod M), with
  j = (q - Delta) mod N. The byte read is output number q - Delta, which is byte j of
  codeword floor((q - Delta) / N). Bytes q < Delta give no output.
- The write of byte q is issued before its read, because for j = N-1 the read address is
  the one just written. Relative to the write, the read address is
  (q mod M) + 1 + (D-1) j, modulo M.

This inverts the transmitter's interleaver, which sends byte j of codeword k at stream
position kN + Dj, with filler at the positions of codewords k < 0. The rule
gcd(D, N) = 1 keeps those positions distinct. Every read falls on an address written
since the line went up, and the region needs no initialization.

After line up the deinterleaver computes Delta for the line's paths one at a time, in up
to 16 cycles each. It serves the paths round robin, one byte per cycle and at most one
byte of a path every 3 cycles, with up to eight reads in flight. A line that is down is
not served. Its requests that are still queued are issued, ahead of every request made
after the line comes up again, and the responses to its reads are dropped.

Codeword slots
--------------

Each path fills a 256-byte slot with N deinterleaved bytes, byte 0 first, and a full slot
joins the decode queue. There are twelve slots. Slots 0 to 7 are in the 512x32 slot
memory, where slot s takes words 64s to 64s+63 and byte b of the slot is in word
64s + floor(b/4), bits 8(b mod 4)+7 to 8(b mod 4). Slots 8 to 11 are in the 1024x8, with
byte b of slot s at address 256(s-8) + b. Any slot can serve any path. At any time each
path owns one filling slot, and up to four slots are in decode.

After reset path p owns slot p, and slots 8 to 11 are free. A full slot is swapped for the
lowest-numbered free slot, which favours the 512x32 and its wider syndrome reads. The swap
takes place in the cycle of the codeword's last byte if no other path is waiting, and
waiting paths are served oldest first. The decoder takes N and R of a codeword when it
accepts the codeword and releases the slots in the same order. While a line is down the
fill counters of its paths are held at 0 and their bytes that still arrive are dropped. A
path of the line that is waiting with a full slot loses that codeword and keeps its slot.

Port 0 of the slot memories takes fill writes and output-pass reads. A fill write reaches
the SRAM one cycle after its byte is accepted, so an output-pass read is granted only in
a cycle that follows one without an accepted fill byte. Port 1 takes syndrome reads and
is never refused. A path that completes a codeword while no slot is free stalls, and the
stall reaches ``tone_ready`` through the byte FIFO. Nothing is dropped except data of a
line that goes down.

Reed-Solomon code
-----------------

The code is over GF(256) with the primitive polynomial x^8 + x^4 + x^3 + x^2 + 1 (0x11D)
and alpha = 0x02. It is systematic with generator g(x) = (x + alpha^0)(x + alpha^1) ...
(x + alpha^(R-1)). Byte b of a codeword (b = 0 first) is the coefficient of x^(N-1-b).
Bytes 0 to K-1, with K = N - R, are the message, and bytes K to N-1 the check bytes.
Codewords shorter than 255 bytes are shortened codes.

The decoder corrects up to R/2 byte errors. It declares a codeword uncorrectable when the
register length of the key equation exceeds R/2, or when the number of the locator's
roots at positions 0 to N-1 differs from that length. A codeword that the decoder
corrects always comes out as a codeword of the code. An uncorrectable codeword passes
uncorrected and counts in ``RS_FAILED``. A codeword in which at least one byte was
corrected, including a check byte, counts in ``RS_CORRECTED``. A pattern of more than R/2
errors that lies within R/2 of another codeword is corrected to that codeword, as with any
bounded-distance decoder. With R = 0 there is no decoding.

The decoder is a pipeline of four stages, and each stage holds one codeword. The
syndrome pass reads ``RS_LANES`` bytes per cycle from slots 0 to 7 and 1 byte per cycle
from slots 8 to 11. The key equation uses the reformulated inversionless
Berlekamp-Massey algorithm (RiBM), folded by 3 onto 9 processing elements for its 27
cells, and takes 3R + 2 cycles. The Chien search evaluates ``RS_LANES`` positions per
cycle and takes an extra cycle for every further root in one group of positions. The error
values are computed in the log domain in 6 cycles per root. The output pass reads the K
message bytes at up to one byte per cycle and corrects them on the way out.

Descrambler
-----------

The transmitter scrambles the message bytes of each path before Reed-Solomon encoding,
with x(n) = m(n) + x(n-18) + x(n-23) over GF(2), where m is the path's message bit stream
and x the scrambled one. Every message byte passes the scrambler, the overhead octet of
each codeword included, in codeword order. Check bytes are not scrambled. The least
significant bit of each octet is first in time, as in the splitter.

The descrambler computes m(n) = x(n) + x(n-18) + x(n-23) over the corrected message bytes
of each path, one byte per cycle, and keeps the last 23 received bits of each of the eight
paths. A path's history is held at zero while its line is down, and every line is down
after a core reset. The first octet after line up is therefore descrambled as if 23 zero
bits came before it, and the reference model's stimulus scrambles from a zero history at
the same point. If the transmitter's history is not zero there, the first 23 bits of the
session come out wrong. These lie in the first three message bytes of the first codeword,
which are the overhead octet of frame 0 (not checked) and the first two data octets. From
bit 23 on the output is correct whatever the history was.

A wrong bit that the decoder leaves in place also inverts the output bits 18 and 23
positions after it, so an uncorrectable codeword can spoil the first three message bytes
of the path's next codeword.

The descrambler registers each byte and passes it on one cycle later. Its ready towards
the decoder is high while its output register is empty or being taken.

Deframer and CRC-8
------------------

Message byte 0 of each codeword is an overhead octet, and bytes 1 to K-1 are data octets,
which go to the PTM-TC port in order. Check bytes are not output. An overhead frame is
``OH_LEN`` codewords. Counting the path's codewords from line up, codeword n has octet
index n mod ``OH_LEN`` in frame floor(n / ``OH_LEN``).

Octet 0 of a frame is the CRC-8 of all data octets of the previous frame, in order, with
the polynomial x^8 + x^4 + x^3 + x^2 + 1, initial value 0x00, no reflection, the most
significant bit of each octet first and no final inversion. The check value of the ASCII
string "123456789" is 0x37. The first frame after line up is not checked. A mismatch
increments ``CRC_ERRORS``. Octets 1 to ``OH_LEN``-1 are written to ``OH_BUF`` as they
arrive, and ``OH_FRAMES`` increments after the last codeword of each frame.

Output
------

Each data octet leaves on the PTM-TC port tagged with its line and path. The octets of one
path leave in order. The order between paths follows the decode order and is not
specified.

Line down
---------

Taking a line down (``LINE_CTRL`` from 1 to 0) stops the line's intake at once and
removes its data from every unit, while the other lines carry on unaffected. The units
act as follows while the line is down.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - While the line is down
   * - demapper
     - Tones of the line are taken and dropped, so ``tone_ready`` behaves as for a line
       that is up. Partial bytes, bit positions and byte FIFOs of both paths are held
       clear, and tones already in the pipeline are discarded.
   * - deinterleaver
     - No byte of the line is taken. Queued requests are issued and read responses
       dropped, as in section Deinterleaver. The address state of the paths is set up
       again at line up.
   * - slot_buffer
     - Fill counters held at 0, bytes that arrive dropped, a waiting codeword lost.
   * - rs_decoder
     - Codewords of the line already in the decode queue or the decoder are decoded with
       the N and R they were accepted with, and ``RS_CORRECTED`` and ``RS_FAILED`` may
       still count them.
   * - descrambler
     - History of both paths held at zero.
   * - deframer
     - Octets of the line are dropped, overhead octets included, and its frames are not
       counted.
   * - ptm_out
     - Octets already handed over leave on the PTM-TC port. The line is not idle while
       any of them waits for ``ptm_ready``.

The line is idle once it is down and none of its tones, bits, bytes, interleave reads,
codewords or octets is left in the block. Writes of the line that wait in the interleave
request queue are not waited for, because they are issued ahead of every request of a new
session. ``LINE_CTRL`` bit 1 shows the idle state, one cycle after the last of them has
gone. A write of a path parameter (``RS_N``, ``RS_R``, ``ILV_D``,
``ILV_BASE``, ``OH_LEN``) or the write that takes the line up is refused while the line is
not idle. A new session therefore starts with empty units and with the parameters it was
taken up with, whatever the line carried before. The time to idle has no fixed bound
because it depends on the decoder's backlog, on ``ptm_ready`` and on the interleave
memory.


Rates
=====

Four lines at 40 Mb/s each carry 160 Mb/s, 2 bits or 0.25 bytes per core cycle. The
tones arrive at one every five cycles over the four lines (16 million tones per second,
4 million per line), and at about 12 bits per tone they carry 2.4 bits, which is 0.3 bytes
per cycle. The difference to the payload is the check bytes and overhead octets. The
workload's tables carry 12.5 bits per tone, 0.3125 bytes per cycle, and the loads below
use that figure.

.. list-table:: Capacity and load per core cycle
   :header-rows: 1
   :widths: 34 36 30

   * - Stage
     - Capacity
     - Load
   * - tone ingress, demapper
     - 1 tone
     - 0.2 tone
   * - splitter output
     - up to 3 bytes in one cycle
     - 0.3125 byte
   * - deinterleaver, ``ilv_`` port
     - 1 request, 0.5 byte
     - 0.625 request
   * - syndrome and Chien passes
     - ``RS_LANES`` bytes (1 for slots 8 to 11)
     - 0.3125 byte
   * - slot memories, port 0 (fill writes and output pass)
     - 1 access, 0.5 codeword byte
     - 0.3125 write, at most 0.3125 read
   * - descrambler, deframer, ``ptm_``
     - 1 byte
     - at most 0.3125 byte

A 15-bit tone that straddles the split can complete two bytes of path 0 and one of
path 1, hence three bytes in one cycle.

Interleave port
---------------

Every byte of a path with D > 1 costs one write and one read, so the load is 0.625
requests per cycle when every path is interleaved. If ``ilv_req_ready`` were only
registered, the request registers could reload only every other cycle, 0.5 requests per
cycle, and the throughput figure would stop near 250. ``ilv_req_ready`` therefore drives
the load enable of the ``ilv_req_`` registers through one mux level, and a request can
transfer in every cycle, 1.6 times the load. With at most one byte of a path every
3 cycles, eight reads in flight and an eight-entry response buffer, a read latency above
about 10 cycles brings the port below the 0.625 requests per cycle that the load needs.

Decoder lanes
-------------

Because the four stages work on different codewords, the slowest stage sets the rate that
the decoder alone could reach. For a full-length codeword (N = 255, R = 16, K = 239) with
eight errors the stages alone take the cycles below. The figures marked about are derived
from the stage rules in section Reed-Solomon code.

.. list-table:: Decoder cycles per full-length codeword
   :header-rows: 1
   :widths: 28 24 24 24

   * - Stage
     - RS_LANES = 1
     - RS_LANES = 2
     - RS_LANES = 4
   * - syndrome, slots 0 to 7
     - 260
     - about 133
     - 69
   * - syndrome, slots 8 to 11
     - 260
     - 260
     - 260
   * - key equation, 3R + 2
     - 50
     - 50
     - 50
   * - Chien search and error values
     - about 305
     - about 180
     - about 120
   * - output pass, about K + 3
     - 242
     - 242
     - 242

With two lanes the slowest stage is the syndrome pass from slots 8 to 11 at 260 cycles,
and the stages alone could carry about 0.98 bytes per cycle. With one lane the Chien
search and error values are the slowest stage at about 305 cycles, about 0.84 bytes per
cycle. Whatever the lane count, the block carries at most about 0.5 codeword bytes per
cycle, 1.6 times the load of 0.3125, because fill writes and output-pass reads share
port 0 of the slot memories. A codeword of N bytes may take 3.2N cycles per stage at the
load. The fixed costs of 3R + 2 cycles and 6 cycles per root exceed that only for
codewords of about 20 bytes or less with R = 16 and eight errors.

The lane count was set by trial synthesis of the whole block with Yosys, flattened and
mapped to sky130_fd_sc_hd at the ss corner.

.. list-table:: Synthesized cells by lane count
   :header-rows: 1
   :widths: 30 70

   * - RS_LANES
     - Cells
   * - 1
     - 45,843
   * - 2
     - 46,709
   * - 3
     - 47,281
   * - 4
     - 49,817

``RS_LANES`` is 1, the count nearest the planned 34,000 cells, and one lane carries the
load. The plan's figure was an estimate, and the block misses it by about a third even with
one lane. The counts above are from the trial netlists. The frozen RTL, with the
descrambler, the flip flags and the line-down logic, synthesizes to 47,359 cells with one
lane (run 13). After placement and repair the one-lane block has 53,403 movable cells (run 06
in ``runs/``). The standard cell area after the scan swap in the first placement, with two
lanes, was 426,926 um2 (run 04), close to the 0.42 mm2 assumed in section Outline.

Slots and tables
----------------

Eight filling slots (one per path) and four in decode make twelve slots of 256 bytes,
3 KB, which is the 512x32 (eight slots) and the 1024x8 (four slots).

The L scan reads NUM_TONES/2 words, 512 cycles for 1,024 tones. At the load of 0.2 tones
per cycle the demapper leaves at least 80% of the port 0 cycles to the copy's 512 reads,
and the copy ends about 640 cycles after the second switch (estimate). In the workload a
symbol lasts 5,120 cycles (256 tones on four lines at one tone every five cycles).

Throughput figure
-----------------

The workload offers four lines of eight data symbols of 256 tones, one tone every five
cycles from a fixed schedule, and queues the tones that the block does not accept. Sync
symbols appear only as the markers on the first tone of the following data symbol and take
no slot in the schedule. The tables average at least 12.5 bits per tone, with a bit-swap
on every line and an SRA on one.

The figure ``throughput_bytes_per_kcycle`` is 1000 B / C. B is the number of codeword
bytes in the accepted tones, the sum of b_i over the accepted tones divided by 8. C is the
number of core cycles from the cycle in which the first tone is offered to the cycle in
which the last tone is accepted, both included. The workload run prints it as
``FIGURE throughput_bytes_per_kcycle N``. At 12.5 bits per tone the schedule's own
ceiling is 312.5, and the goal is at least 300, so stalls may cost at most 4% of the
schedule's time. The run also fails on any byte lost, repeated or not delivered by the end
of its drain.


Floorplan
=========

Outline
-------

Starting utilization is the area of the standard cells and macros over the core area at
the start of placement. This is the definition the flow and sign-off use, and its limit
is 46%.

.. list-table::
   :widths: 60 40

   * - standard cells (planned 34,000 cells, estimate)
     - 0.42 mm2
   * - macros (table below)
     - 2.764 mm2
   * - core area, (0.42 + 2.764) / 0.46
     - 6.92 mm2
   * - core at 1.6 wide to 1 high
     - about 3,330 x 2,080 um

The core size is set from the cell area of the first placement and kept from then on.
The other reading of utilization, standard cells over the core area left between the
macros, would give 0.42 / 0.46 + 2.764 = 3.68 mm2, about 2,425 x 1,515 um. That outline
cannot hold the rotated table array and the slot memories side by side in its width
(four 416.54 um banks, their channels and the 446.46 um slot column, about 2,480 um).

.. list-table:: Macros
   :header-rows: 1
   :widths: 36 24 8 16 16

   * - Macro
     - Use
     - Count
     - Size (um)
     - Area (um2)
   * - sky130_sram_2kbyte_1rw1r_32x512_8
     - table banks, slots 0 to 7
     - 9
     - 683.1 x 416.54
     - 284,538 each
   * - sky130_sram_1kbyte_1rw1r_8x1024_8
     - slots 8 to 11
     - 1
     - 455.3 x 446.46
     - 203,273
   * - Total
     -
     - 10
     -
     - 2,764,120

Arrangement
-----------

::

                north: ilv_ pins over the deinterleaver
   +---+----+--+----+--+----+--+----+---------------------------------------+
   |   | B1 |  | B3 |  | B5 |  | B7 |      deinterleaver                    |
   |   |    |  |    |  |    |  |    |             [slot 512x32]             |
   |   +----+--+----+--+----+--+----+                                       | east:
   |  demapper, lookup, table_mgr, ctl_regs   (band)          rs_decoder    | ptm_
   |   +----+--+----+--+----+--+----+             [slot 1024x8] deframer,   | pins
   |   | B0 |  | B2 |  | B4 |  | B6 |                           ptm_out     |
   |   |    |  |    |  |    |  |    |   ring_node                           |
   +---+----+--+----+--+----+--+----+---------------------------------------+
    west: tone_ and lkp_ pins           south: ring_, clock, reset and scan pins

Every SRAM is placed in the R90 family (R90, R270, MXR90 or MYR90), which the kit's
LEF allows (SYMMETRY X Y R90). Rotated, a 512x32 is 416.54 um wide and 683.1 um high,
and the eight table banks form four columns and two rows in the west. Line L's banks
are in column L counted from the west, bank 2L in the south row and bank 2L+1 in the
north row. The rows stand at the south and north edges of the core, and the band of
622.5 um between them runs the full width of the block. The tone and lookup pins face
the band's west end, where the lookup, the demapper and the table manager sit next to
both ports of every bank. The slot memories form one column in the east part, the
1024x8 below the 512x32, between the deinterleaver to the north and the decoder to the
east. Port 1 of both faces west and port 0 east. With port 1 facing east, toward the
decoder, the memories' pins and their logic met in the channel between them, and the
first global route of run 19 left 350 of its 469 overflow there.

.. list-table:: Macro places (database of run 24)
   :header-rows: 1
   :widths: 30 30 16 24

   * - Macro
     - x origin (um)
     - y origin (um)
     - Orientation
   * - banks 0, 2, 4, 6 (south row)
     - 66.55, 585.43, 1,115.35, 1,634.23
     - 64.75
     - R90
   * - banks 1, 3, 5, 7 (north row)
     - as the bank below
     - 1,370.35
     - MYR90
   * - slot memory 1024x8
     - 2,299.97
     - 445.55
     - R90
   * - slot memory 512x32
     - 2,329.75
     - 989.55
     - MYR90

Every 512x32 has its 35 met4 pins on the west edge and its 72 on the east edge, in both
orientations; the 1024x8 has 11 on the west edge and 20 on the east edge.

Macro pin sides
---------------

In the kit's LEF (orientation R0) the met4 signal pins lie along the top and bottom
edges, at irregular x, and the met3 pins along the left and right edges. Rotated, every
met4 pin of a macro lies on one of its two vertical edges at the same x, and all pin
centres lie on one 0.68 um grid in y, so that one y origin puts every met4 pin on a met3
track. The met3 pins move to the top and bottom edges.

.. list-table:: Pin groups of the 512x32 as placed in the south row (R90)
   :header-rows: 1
   :widths: 14 14 72

   * - Edge
     - Layer
     - Pins
   * - west
     - met4
     - port 1: ``dout1``, ``addr1[1:0]``, ``clk1`` (35)
   * - east
     - met4
     - port 0: ``din0``, ``dout0``, ``wmask0``, ``addr0[1:0]``; port 1: ``addr1[8:7]`` (72)
   * - north
     - met3
     - port 1: ``addr1[6:2]``, ``csb1`` (6)
   * - south
     - met3
     - port 0: ``clk0``, ``csb0``, ``web0``, ``addr0[8:2]`` (10)

The floorplan script picks each orientation by reading the pins back from the tool in
each member of the R90 family: port 1's met4 pins to the west, and port 1's met3 pins
toward the band (R90 in the south row, MYR90 in the north row). In no orientation do all
of port 1's pins share an edge. ``addr1[8:7]`` stay on the port 0 edge and
``addr1[6:2]`` and ``csb1`` on a horizontal edge, so the lookup address reaches three
sides of every bank. The lookup address and the return from the farthest bank are timed
at placement (section Lookup path).

Channels
--------

A vertical channel between two columns takes the east edge of one bank (72 met4 pins) and
the west edge of the next (35), and each bank's ten port 0 met3 pins on the row's outer
edge lie near that channel's mouth. All 117 of those wires leave the channel toward the
band. The channel width is the number of pins over the vertical tracks per micron (met2
at 0.46 um, and three of every four met4 tracks at 0.92 um less the share of the met4
supply straps, 2.94 tracks per um), at a use of 0.4, and at least 40 um. This gives
99.4 um for the three channels between columns, 40 um for the west strip (35 pins) and
69.7 um east of the last column (82 pins). Each column then moves east, never west, to
the nearest x origin that keeps its pin edges clear of the reserved tracks (section
Reserved met4 tracks). In the floorplan of commit d25194c the west strip is 56.4 um and the
channels 102.3, 113.4 and 102.3 um, and the table array ends at 2,050.8 um (run 20: 41.5,
102.3, 102.3 and 113.4 um, ending at 2,035.8 um).

The rows stand at least 40 um from the core's south and north edges, to reach the port 0
control pins on their outer edges. Every macro has met3 pins on both horizontal edges,
and an edge blocks the global router's 6.9 um routing cell that it cuts, through which
its pins are reached. With the edges 0.15 to 0.65 um short of a cell boundary, the first
global route of the first rotated placement overflowed by 66 at bank 4's band edge and
at both slot memories' edges. The router's ``-grid_origin`` option was reported in its
log (GRT-0023) but left the cells and the overflow as they were. The floorplan therefore
chooses the macros' common y phase, on the met3 tracks and the strap pitch of the power
grid, that leaves the most of every such cell free: at least 2.65 um in run 20. No
placement row lies within one routing cell of a macro, so that no cell asks for a track
in a cut cell: in run 19, with rows up to the macros, 223 cells stood in the row of
cells along the south row's band edge, and the route left 41 markers there. With both
rules the first global route of run 20 left no overflow, and with run 18's y phase and
the rows cut 53.

The channels between the columns, the strip east of the last column, the west strip and
the strips outside the two rows are covered by soft placement blockages. The global
placer leaves them empty, and the banks' logic gathers in the band, while timing repair
may still put buffers into them. The placement density target is 0.45.

The core clock pin stands on the south edge at the middle of the channel nearest the
die's centre (x = 1,583.09 um in the floorplan of commit d25194c, 1,562.39 um in run 20), so that the clock trunk runs up that channel to
the band. The tone pins take 15 to 45% of the band's height and the lookup pins 55 to
85%, on the west edge. The interleave pins lie on the north edge from 100 to 700 um east
of the table array. On the south edge the reset and test pins stand 60 to 200 um east of
the array and the ring and control clock pins 240 to 540 um east of it, away from the
strip under the south row. The scan chains keep their pins spread along the south edge.

Reserved met4 tracks
--------------------

Every fourth met4 track, at x = 0.46 + 3.68 n um from the die's west edge, is reserved for
the chip's routes over the block. The block puts no wire and no power on these tracks
outside the macro footprints. The SRAMs obstruct met4 almost everywhere, so the chip
cannot route over a macro in any case, and the abstract and the rules report treat the
footprints as closed to the chip. The tracks are blocked only outside the footprints.

The router leaves a met4 pin on a vertical edge by a wrong-way met4 stub of one met4 pitch
(0.92 um) ending in a via3, whose 0.33 um met4 pad must keep the met4 spacing (0.3 um)
from the reserved track's 0.3 um wire. A pin edge therefore needs 1.535 um from the
centre of the nearest reserved track outside it. The 512x32 is 416.54 um wide, 0.70 um
modulo 3.68 um, and the 1024x8 446.46 um, 1.18 um modulo 3.68 um. With a reserved track
outside each edge, the 512x32 could give its west edge at most 1.61 um and its east edge
then 1.37 um, and the 1024x8 could not give both edges 1.37 um. With a track just inside
each edge, where the footprint closes it, both edges of either macro get about 3 um. The
reserved-track blockages and the rules report treat a track as closed over a macro's y span
wherever its 0.3 um wire touches the footprint, so no part of a blockage is left beside the
pins, however little inside the edge the track lies.

The SRAMs keep met3 and met4 free of obstruction only in a strip 0.62 um deep along each
met4 pin edge, and their met4 pins reach 1.06 um in (both read from the macros' views by
``flow/lib/sram_edges.tcl``). The router puts a pin's access points on the met4 tracks and
half tracks that cross the pin. It tests only vias up from a pin, so a met4 pin is left
sideways on met4 or by a via3 down to met3 inside it. The via3's met3 pad (``M3M4_PR``)
reaches 0.19 um across the edge and must keep the met3 spacing (0.3 um) from the macro's
met3 obstruction 0.62 um in, so a via3 may stand at most 0.13 um inside the edge. In run
20 the in-pin track lay 0.30 um inside the 72-pin edges and 0.40 um inside the 35-pin edges;
from there the router ran met4 along the strip and dropped via3s into it, and left 1,257
violations. From run 22 to run 32 the 512x32's 72-pin edge kept its track 0.55 um in, where
a wire along the edge would lie in the obstruction; the router left most of those pins by a
via3 on the half track 0.09 um in. The 35-pin edges, with the track 0.15 um in, kept about
390 violations, 0.02 um too deep for the via3.

The detailed router runs met4 the wrong way (east and west) only on the tracks of the layer
above. The platform gives met5 a track every 3.4 um, so a pin whose centre missed them was
left along the in-pin track, up or down the edge to the nearest met5 track, and met the
macro's obstruction there: 377 of run 32's 507 markers (runs/33_sram_edges.rst). The
floorplan therefore gives met5 tracks on the met3 grid. Every met4 pin centre lies on a met3
track, so each pin has a wrong-way met4 track along its centre line. No signal routes on
met5, and the power grid places its met5 straps by its own offsets.

The in-pin met4 track of the edge with fewer pins must lie within 0.13 um of the edge, where
a via3 fits. That of the other edge must lie there too, or deeper than the strip less a half
wire (0.47 um) and within the pin less a half wire (0.91 um). The 512x32's width leaves the
two depths adding to 0.70 um modulo 0.92 um; the 1024x8's to 0.26 um, so both of its
edges lie 0.13 um in.

The floorplan script searches the x origins near each planned place, in steps of the
manufacturing grid and in database units, for one that meets these rules, and takes the
one whose tracks lie farthest inside their windows. Among equal ones it prefers, for an edge
with more pins that is left sideways (its track in the deep window), the phase that puts
that edge 0.05 to 0.45 um past a boundary of the global router's routing cells (run 12: 177
global-route markers at that phase against 509 at 0.8 um and 880 at 5.5 um), for up to 20
um of travel. An edge left by via3s asks no phase: moved 6.8 um for it, the 1024x8 left an
overflow of 7 at its top edge in run 35's global route. In the floorplan of commit a133909
(runs 36 and 37)
every bank edge keeps 3.615 um (west) and 3.045 um (east) to the nearest reserved track
outside, with the in-pin tracks 0.065 um (west, 35 pins; the reserved track) and 0.635 um
(east, 72 pins) in. The 1024x8 stands at its planned place (x = 2,317.81 um) and keeps 2.63 and 3.55 um, with
both in-pin tracks 0.13 um in.
The 72-pin edges of columns 0 and 2 lie 0.17 and 0.18 um into their routing cells, those
of columns 1 and 3 1.56 um (they would have moved too far). The trial on run 32's global
route with these depths and tracks left no router marker (run 33), and so did the detailed
routes of runs 36 and 37; sign-off's routing, drc and lvs pass on run 37's block.

The router's pin access on the floorplan of run 20 (every macro pin, standard cells left
out, reserved-track blockages in) left no SRAM pin without an access point
(``#macroNoAp = 0``), and every access point it found is a planar exit through the stub.

Power grid and IR drop
----------------------

The grid uses met1 rails, met4 straps placed between the reserved tracks, and met5
straps. The block is fed at the west and east ends of its met5 straps, where the chip's
met5 continues, and these points are given to sign-off as the power sources.

Rotated, the macros' supply rings run on met4 along their top and bottom edges
(ground 1.36 to 3.10 um and power 4.76 to 6.50 um in from the edge) and on met3 along
their sides, parallel to the met5 straps and under the macros' met4 obstruction. The grid
script reads the rings from the abstract and the placed macros. It lays a ground strap
over each macro's lowest ground ring and a power strap over its highest power ring. The
floorplan puts every macro's y origin on one phase of the 54.4 um strap pitch, so one
ground phase serves all ten macros, and the power straps stand 22.44 um above the ground
straps for the 512x32 (683.1 - 7.86 um modulo 54.4 um). The 1024x8's rings are 12.24 um
apart modulo the pitch, so a second set of power straps lies 12.24 um above the ground
straps. The floorplan check confirms that every macro has a via to both nets inside its
footprint.

Static drop must stay within 2% per rail with 3 mW assumed for each SRAM. Sign-off
computes the drop at the typical corner, where the limit is 36 mV per rail at 1.80 V. The
ten SRAMs draw 1.67 mA each, 16.7 mA in all. Sign-off of run 32 gives 0.63% on VPWR and
0.83% on VGND at 117.84 mW from the workload's activity (estimates, since the SRAMs' power
is assumed).

Clock tree
==========

``core_clk`` enters at the middle of the south edge. The farthest sinks are near the
north-west and north-east corners of the core, 1,665 um across and 2,080 um up, about
3.7 mm of wire from the pin. Buffered met3 at ss costs 0.64 to 1.14 ns/mm, and a stock tree
over this distance was estimated at 4.1 to 4.9 ns against the limit of 3.5 ns. The tree
is therefore built by script, down to the leaves. It runs north to the centre of the core,
where one hub buffer serves each area of nearby branch groups through a repeater halfway out,
and the branch buffers at the middle of the area drive one compact group of taps each on met3
and met4. Earlier trees left the leaves to the tree builder, whose leaves and wide register
groups spread the arrivals by 1 ns at ss (run 13), so the script builds them too and the tree
builder adds nothing. In run 15 every branch ran from the centre, and the branches to the east
and west strips, reaching taps up to 2.5 mm away, gave edges of over 1 ns at the taps and
0.97 ns of skew once routed. Clock nets above the leaves are routed on met3 and met4 only.

.. list-table:: Insertion delay budget at ss
   :header-rows: 1
   :widths: 60 40

   * - Part
     - Budget
   * - trunk, hubs, repeaters and branches, about 3.7 mm
     - 2.3 ns
   * - tap, clock gate and leaf buffer
     - 1.0 ns
   * - left over
     - 0.2 ns
   * - limit
     - 3.5 ns

At ss every clkbuf_16 stage costs 0.3 to 0.8 ns, and a clkbuf_16 keeps a sharp edge only up
to about 0.2 pF, so the insertion delay is set by the number of stages and by the load at the
end of each long wire. No stage drives more than about 1 mm of wire. The tree is built in
these stages.

.. list-table:: Clock tree stages of ``core_clk``
   :header-rows: 1
   :widths: 22 78

   * - Stage
     - Built as
   * - trunk
     - one clkbuf_16 beside the pin, driving the wire north to the hubs at the centre of
       the core
   * - hubs
     - clkbuf_16 at the centre, one for each area of up to eight branch groups and gates
       whose middles lie within 1,000 um (half the perimeter of their box), each driving
       its area's repeater and gates
   * - repeaters
     - clkbuf_16 halfway between the centre and the middle of the area, driving the area's
       branch buffers
   * - branches
     - clkbuf_16 at the middle of the area, each driving one group of up to ten taps within
       400 um
   * - taps
     - clkbuf_16 at the middle of up to eight leaves within 300 um
   * - leaves
     - up to 16 registers or SRAM clock pins within 100 um, a clkbuf_16 for more than ten
       and a clkbuf_8 otherwise
   * - clock gates
     - every gate gets leaves of its own and takes a tap's place. A gate with more than
       two leaves gets taps as well and takes a branch's place on its area's hub, with a
       clkbuf_16 beside it driving its taps, as driving three or four leaves itself made
       its registers the latest.
   * - balance
     - the hub of an area whose registers arrive early gets up to six clkbuf_2 ahead of its
       input, aiming at the mean arrival of the latest area. Then a tap whose registers
       still arrive early gets a weaker buffer, no weaker than a clkbuf_8, then up to three
       clkbuf_2, aiming at the 95th percentile of the taps' mean arrivals.
   * - clock round
     - on the routed block, in the engineering-change stage (section Routing), on extracted
       wires at ss

The balance measures each area on global-route parasitics of the whole block, routed
again in full after each round of edits. On placement estimates, which see neither the
macros that a net goes round nor its layers, run 24's balance was off by -0.27 to +0.22 ns
per area and its extracted skew at ss came out at 0.865 ns; measured on the global route,
run 25 came out at 0.718 ns, the release run of release 1.0 (run 26) at 0.678 ns with
3.564 ns of insertion, and that of release 1.1 (run 29) at 0.636 ns with 3.543 ns, still
over the limits at ss. With the clock round of the engineering-change stage (below), run 32
came out at 3.420 ns of insertion and 0.587 ns of skew at ss, 1.943 / 0.291 ns at tt and
1.333 / 0.193 ns at ff, within the limits at every corner. An incremental global route gives the clock nets that it
touches the signal layers, so the global route stage also ends with a full route, which
keeps the trunk on met4 (run 24: 1,125 um of the trunk on met2).

A tap weaker than a clkbuf_8 is not used: its stage delay follows a load that the global
route misjudges, and in run 26 the latest registers sat behind clkbuf_4 taps whose stages
took 0.45 to 0.55 ns at ss once extracted, against 0.2 to 0.3 ns for a clkbuf_16 tap.

The balance still misjudges single areas by up to half a nanosecond either way: in run 30
an east area arrived 0.5 ns early on extracted wires, and in run 31 the balance's delay
chains held the latest registers back to 3.636 ns. The engineering-change stage therefore
ends the balance on the routed block with the clock round. It extracts the block with the
platform's rules, as the clock report does, and measures every sink at ss. It then takes
out the balance's clkbuf_2 wherever a subtree holds a register later than 3.45 ns, deepest
first, if the subtree's earliest register stays within 0.55 ns of that aim. The stage
delay of each buffer is measured on the extracted wires. After that it puts a delay buffer
after each leaf or clock gate whose earliest register lies more than 0.55 ns before the
latest sink, unless its latest register would pass the latest sink: a buffer of the leaf's
own master (clkbuf_8 after a clock gate) that drives the leaf's registers, so that the
leaf's input net, a clock net above the leaves, keeps its wire (until run 43 a clkbuf_2
stood ahead of the leaf's input, and that net was routed again from its guides over met1
and met2: run 42's trial, 102 trunk shapes beyond pin access after the round against 76
with the buffer after the leaf, skew at ss 0.565 against 0.547 ns). The nets whose pins
changed are routed again incrementally, the trunk nets among them first in a trunk pass of
their own (section Routing). The round is kept only if it lowers the
latest arrival or the skew, raises neither, and adds no router marker. On run 31's routed
block it took out 59 buffers, moving the latest arrival from 3.636 to 3.456 ns and the
skew from 0.627 to 0.450 ns. With the trunk on met4 (run 32) it took out one and added 43:
latest 3.470 to 3.421 ns, skew 0.704 to 0.589 ns, on the routed block before the diodes.

Every group is cut where the register fields have gaps, across a macro rather than through
a field. The control clock gets leaves and taps in the same way under one clkbuf_16,
which stands toward the middle of its taps but at most 300 um from the ctl_clk pin, so
that the port's own driver sees a short wire (run 20, with the buffer at the taps' middle
far from the pin: 1.224 ns of slew at ss on the port net).

Skew must stay at or below 0.6 ns at every corner, with the twenty SRAM clock pins
balanced against the flops. The budgets of the ports count from the mean clock arrival at
the port registers, so the insertion delay does not consume them, but the port registers
must stay close to the mean.

Routing
-------

Signals route on met1 to met4 and the clock nets above the leaves on met3 and met4. The
global router does not hold the clock layers for every net: in run 31 it took the trunk
from the clock pin to the hubs over 1,189 um of met2, and sign-off read 0.887 ns of slew
at ss at the trunk's 28 loads. Through the global route stage the nets of the tree's upper
levels (trunk, hubs, repeaters and branches) therefore carry a rule with 2 um of spacing on
met1 and met2. It makes those layers cost five to seven tracks for them, so they are left
to pin access, and on run 31's clock tree database the trunk took 1,159 um of met4. The
rule is taken off before the routes are saved, and the detailed router follows the guides
with the default rule.

The guides still give met1 and met2 in the routing cells of the clock nets' pins, and the
detailed router has no layer range of its own for a net: it followed them for up to a
routing cell (run 37: 3,354 met1 and met2 shapes beyond 1.5 um of a pin on 925 clock nets
above the leaves). Those nets, the trunk nets, are therefore routed in passes of their own.
Each pass closes met1 and met2 by routing obstructions everywhere except windows round
trunk pins, leaves the unrouted nets out (made special for the pass) and holds the routed
ones as fixed wires, and runs in a session of its own. The shared pass, ahead of the
detailed route, routes all trunk nets with every trunk pin's window open (1.0 um round the
pin, cut apart where the windows of two pins overlap). Where pins of different nets stand
closer than 0.7 um, as in the balance chains' rows, their windows join and a net can use
another's, so cleaning passes follow: a group of the nets still beyond pin access is routed
again with only its own windows open (1.4 um round each pin), no window of one net in the
group touching a guide or a window of another. A group is kept only if its shapes beyond
pin access fall. The trunk nets that the passes' wires leave over the antenna ratio, mostly
long met3 runs into clock buffer inputs, then get a diode beside each gate pin over the
ratio, and a shared pass and cleaning passes route them again (run 44's trial: 4 diodes on
3 nets, 2 of them within the ratio afterwards, no shape beyond pin access); in run 43 the
engineering-change stage's diode rounds routed those nets again from the guides and left
121 shapes on them. The detailed route then holds the trunk nets' wires fixed, so that it
cannot rip them up and route them again from the guides (run 40, with them routed: 286
shapes beyond pin access after it). Fixed, they block a signal pin's access in a few places
(run 41: 9 markers, each a delay-chain net against a signal net), and the router does not
see a fault between two fixed wires: the passes left a met3 short between two trunk nets
that only sign-off's routing check found (run 43). The engineering-change stage's first
round therefore routes the block once with every trunk wire routed (run 41: 0 markers and
25 shapes; with only the nets in the markers routed, 7 shapes in run 42's trial and the
short left in run 43). Trunk cleaning passes on the routed block then route the trunk nets
that this leaves on met1 or met2 again, a group at a time with only the group's windows open
and every other wire held fixed. A pass is kept only if the group's shapes fall and it
leaves no router marker other than those against its own obstructions, which are gone after
it, so that no fault between two trunk wires stays unseen. Where a pass is refused for
markers against another trunk net's fixed wire, the group is routed again together with that
net (run 46: clock_trunk_clk alone was refused against clock_branch_38_clk's met3 at
clock_delay_10/A). Every later round routes with the trunk wires fixed, and where that
leaves markers, again with the trunk nets in them routed, then with all routed. A round
whose change leaves trunk nets without wires (the nets that the clock round rewires and
adds), or changes a trunk net's pins (a diode, a buffer ahead of a gate), first routes those
nets in a trunk pass of their own on the routed block, with every trunk pin's window open,
and then runs its detailed route (run 46's trial on run 43's block: the clock round's 25
rewired nets took no shape beyond pin access, against 51 when the detailed router laid them
from the guides). The stage ends with cleaning passes again. Until run 46, passes on the
routed block were not used: in run 39 a cleaning pass stopped at a flop's RESET_B pin without
an access point (DRT-1231), and the same stop came in a plain second detailed route of that
block (run 41), so it belongs to that pin, not to the passes. The stage's first round meets
it and routes that pin's net again in a new session before any pass (runs 43 and 47).

The global route stage routes the placed block, repairs slew, capacitance, setup and hold
on its parasitics, places diodes on the nets over the antenna ratio and repairs again after
them. It then routes the repaired block again in full, because an incremental route gives
the clock nets that it touches the signal layers, and places diodes again on that final
route, which the detailed router follows. The diodes load their nets and move their
neighbours, so the repairs run once more after them, in a session of their own that reads
the saved routes back. Without them, the release run of release 1.0 (run 26) left a hold
miss of 0.023 ns at ff and a 2.2 mm net with diodes at 2.03 ns of slew at ss. In the
session that placed the diodes, the first repair stopped on an inconsistent parasitics
state (EST-0104, run 27). Every repair keeps a margin of 30% on slew, 25% on capacitance,
0.05 ns on setup and 0.1 ns on hold, since sign-off's extraction reads long nets slower
than the global route's estimate (run 28: a scan input at +0.059 ns on global-route
parasitics came out at -0.012 ns at ff). Shift mode gets a hold repair of its own, for its checks at the
scan and reset ports.

The detailed router runs eight iterations on 14 threads. Its nets over the antenna ratio
are mostly long met3 and met4 runs into SRAM inputs and repair buffers that the global
route's guides did not show (run 28: 147 nets; run 36: 68). The engineering-change stage
works on the routed block in rounds, each in a session of its own and routed again
incrementally: a first round without change and trunk cleaning passes (above), the clock
round (section Clock tree), the electrical round, up to three diode rounds, a gate round and
trunk cleaning passes again, each cleaning round kept only if it adds no net over the
antenna ratio. Every other cell is locked while a round's new cells are
legalized, and they take one site of padding each side for that step, so the padding of
their neighbours holds. A second detailed route on the routed block stops at pins that it
finds without an access point (DRT-1231), the dout1[27] pins of table banks 0 and 2 in run
28, on nets that no edit touched. Those nets lose their wires and the round starts again in
a new session. Each round has a guard and is refused when it misses it.

The electrical round extracts the block with the kit's maximum rules, as the hand-off views
do at ss, and finds the signal nets with a load over 90% of its slew limit. Each such net
gets a buf_12 halfway along its routed wire, which then drives all its loads, and the split
net is routed again. The global route stage repairs with its margin on its own estimate,
but repair_design on the routed block ignores read parasitics and falls back to wire load
models (EST-0027). In run 31, two mux selects and three SRAM input buffers' inputs came out
at 0.757 to 0.820 ns at ss in sign-off, on buf_12 nets of 0.7 to 1.3 mm that go round the
SRAMs; a buf_16 in place of the mux selects' driver gave 0.78 ns. The round comes before the
diode rounds, which take up the antenna nets that its repeaters' new wires leave: placed
after them, in the trial on run 33's routed block, it took the pins over the limit from 7 to
0 and added one antenna net, and its guard refused it. It repairs to 90% of the limit since
the diodes load the nets afterwards: run 36's round repaired to the limit itself (3 pins to
0), and sign-off then found 9 diode pins at 0.7507 ns against 0.75. The round is kept only
if it lowers its count without adding router markers.

A diode round places diodes on the nets over the antenna ratio (``repair_antennas`` with
one iteration and a margin of 10%) and is kept only if it lowers the antenna count without
adding router markers. The router joins a diode to its net, but not always on the layer
that is over the ratio: in run 32, and in the trial of run 33, a flop's data input kept
417.93 against 400 on met1 with three diodes within 5 um. The gate round therefore puts a
buf_8 ahead of each gate still over the ratio, beside it. The buf_8's input has five times
the gate area of a flop's data input (0.7425 against 0.144 um2), and the long wire now ends
there. It is kept on the same guard. In run 36 the diode rounds took 68 nets to 8, 5 and 4,
and the gate round took the 4 to 0, with no router marker at any step. Before the SRAM input
buffers, in the release run of release 1.1 (run 29), 22 nets were left, 21 of them SRAM
inputs reached over up to about 900 um of met4, more than diodes allow for.

The final database carries metal fill on met1 to met3 from the platform's fill rules, on
each metal's mask layer in datatype 28. The chip keeps met4 for its routes on the reserved
tracks, so the block leaves met4 fill to the chip, and met5 carries only the supply
straps. The platform's met4 rules would put two thirds of their fill on or beside the
reserved tracks (``make fill-trial``: 446,050 of 670,252 shapes within 0.45 um of a track's
centre on run 24's floorplan).


Timing budgets
==============

Ports
-----

The budgets are external delays counted from the mean clock arrival at the port registers.
What is left is the cycle less the budget and the 0.375 ns setup uncertainty, and it must
hold the wire between pin and register, the register's setup or clock-to-output delay and
any logic allowed there. Every functional port is registered next to its pin.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 18 9 11 14 14 34

   * - Interface
     - Edge
     - Clock
     - Budget in and out
     - Left
     - Logic between pin and register
   * - ``tone_``
     - west
     - core_clk
     - 5.6 ns
     - 6.5 ns
     - none
   * - ``lkp_``
     - west
     - core_clk
     - 8.1 ns
     - 4.0 ns
     - none at all, which leaves about 3.7 ns for the wire
   * - ``ilv_``
     - north
     - core_clk
     - 6.3 ns
     - 5.8 ns
     - ``ilv_req_ready`` drives the load enable of the request registers through one mux
       level
   * - ``ptm_``
     - east
     - core_clk
     - 5.0 ns
     - 7.1 ns
     - ``ptm_ready`` drives the load enable of the output registers through one mux level
   * - ``ring_``
     - south
     - ctl_clk
     - 20 ns
     - 29.6 ns
     - none
   * - scan, in ``shift``
     - south
     - both at 50 ns
     - 20 ns
     - 29.6 ns
     - none

The ring node decides whether a packet with hop count 0 is forwarded only when the
answered bit of its second byte has been registered. Forwarded bytes therefore pass the
input register, one stage register and the output register, and leave three cycles after
they arrive.

SRAM input pins
---------------

Every SRAM input pin that is driven from more than 150 um away gets a buf_8 at placement,
12 um outside the SRAM edge beside the pin, and the electrical repair then sizes the long
net into it (494 pins; the 33 tied pins are left alone). The SRAM views give each input
0.06 um2 of gate for the antenna check, and the ratio allowed grows by only about 400 for
each um2 of diffusion, so a long met3 or met4 run into the pin breaks the ratio however
many diodes it carries. In run 29, 21 of the 22 nets over the ratio were SRAM inputs driven
from the core's centre over about 900 um of met4 with 22 diodes each, and all 10 slew
misses at ss were SRAM inputs. With the buffers the long run ends on a gate of 0.7425 um2,
and in run 31 no SRAM input net was over the ratio or the slew limit.

The SRAMs' view limits the input slew at their address, write-mask and data pins to
40 ps, which no cell meets at ss over the wires of this floorplan. Sign-off therefore holds
these pins to the SDC's 0.75 ns, with that reason in the sign-off configuration. On the
hand-off netlist and the ss parasitics of run 32 (``make sram-pins``), the worst figures
are these. They rest on the SRAMs' typical-only view and are estimates.

.. list-table:: SRAM input pins at ss (run 32, estimates)
   :header-rows: 1
   :widths: 16 8 16 30 14 16

   * - Pins
     - Count
     - Worst slew (ns)
     - At
     - Worst setup slack (ns)
     - At
   * - address
     - 182
     - 0.422
     - 1024x8 ``addr1[5]``
     - +1.244
     - bank 7 ``addr1[8]``
   * - write mask
     - 37
     - 0.070
     - 512x32 ``wmask0[2]``
     - +9.340
     - 512x32 ``wmask0[1]``
   * - data in
     - 296
     - 0.320
     - 512x32 ``din0[3]``
     - +5.579
     - bank 7 ``din0[15]``
   * - select and write enable
     - 30
     - 0.372
     - 1024x8 ``csb0``
     - +1.883
     - bank 0 ``csb0``

The report's extraction is the hand-off's (OpenRCX with the kit's maximum rules). In run 29,
before the SRAM input buffers, the worst slews were 0.845 ns (address) and 0.848 ns (data
in), and sign-off's own slew figures are in the README.

Lookup path
-----------

The lookup latency is counted at the pins and is exactly 4 cycles, which uses the whole
limit, so no register stage can be added.

.. list-table:: Lookup stages
   :header-rows: 1
   :widths: 8 52 40

   * - Cycle
     - Stage
     - Budget
   * - 0
     - Request on the pins, wire to the request register in the west strip.
     - 12.5 - 8.1 - 0.375 = 4.0 ns, about 3.7 ns of wire after setup.
   * - 1
     - Bank select (with the marker rule), port 1 address mux and wire to the bank through
       the central channel, about 1.8 mm to the farthest bank. The SRAM captures at the
       end of the cycle.
     - 12.1 ns less the macro's setup. About 3 to 4 ns are used (estimate).
   * - 2
     - SRAM read. Data is valid after the falling edge and is registered beside the bank
       with the half selected (16 bits and valid).
     - 6.25 ns less the access time after the falling edge, which the kit gives only at
       typical (estimate).
   * - 3
     - 8-to-1 bank mux and wire back west to the response register.
     - 12.1 ns, with the far bank's return estimated at 5.3 ns.
   * - 4
     - Response register to the pins.
     - 4.0 ns, about 3.7 ns for clock-to-output and wire.

The return from the far bank was estimated at 5.3 ns of the 12.5 ns cycle. It adds about
0.5 ns of clock to output, 2.0 ns for the 8-to-1 mux, 2.2 ns for 1.9 mm of buffered wire
at the slow end of 0.64 to 1.14 ns/mm, 0.3 ns of setup and 0.3 ns of skew between the
bank and the west strip. In the floorplan above, the farthest read register is beside
bank T3b in the upper lookup channel, about 1.2 mm east and 0.5 mm north of the response
register. Its return has about 1.7 mm of wire, and the estimate holds with margin. The
path must be closed in the first floorplan. The SRAM timing rests on a typical-only
model, which sign-off derates by 10%, and every SRAM figure here is an estimate.


Test
====

Full scan uses eight chains. Chains 0 to 6 hold the core_clk flops and chain 7 the ctl_clk
flops. No chain needs a lockup latch because each has one clock. Chain k runs from
``scan_in[k]`` to ``scan_out[k]``, and the core chains are balanced to within one flop of
each other. The chains are stitched after placement and never end on the first stage of a
synchronizer. The SRAMs are not in the chains, but the registers around them are.

In ``shift`` both clocks run at 20 MHz with ``scan_en`` and ``test_mode`` at 1. Clock
gates pass the clock while ``scan_en`` is high, and ``test_mode`` connects the reset pins
directly to the flops. Every scan port has 20 ns each way on the 50 ns shift clock. A scan
shift simulation through every chain and a four-state simulation in which no control
output is unknown after reset are run with sign-off.


Verification
============

The self-checking testbench is written from this specification and the interface
document. It reads the stimulus and the expected results of each run from ``tests/cases/``,
which the reference model generates. Every run asserts the lookup latency of exactly
4 cycles at the pins and the absence of any lost, repeated or undelivered byte.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Content
   * - workload
     - Eight data symbols of 256 tones on four lines with a bit-swap on every line and an
       SRA on line 3 (table below), the throughput figure and the activity for power. The
       run ends with reads of every line's ``TABLE_STATUS`` and ``ACTIVE_L`` and of every
       path's counters and ``OH_BUF``.
   * - rs_errors
     - Reed-Solomon error patterns up to R/2 errors and beyond, followed by reads of every
       path's counters and ``OH_BUF``. A second session of line 0 then carries two-byte
       codewords (N = 2, R = 0) on path 1 with a wrong CRC-8 in every frame, and the final
       read expects ``CRC_ERRORS`` of that path at 4,103, past bit 12 of the counter.
   * - stalls
     - Stalls on ``ilv_`` requests and responses and on ``ptm_``. Two lines have large
       interleave regions, one path with Delta above 4,096. One path has nine codewords per
       frame, and the final reads of every path's ``OH_BUF`` find octets 5 to 8 of that
       path nonzero.
   * - core_reset
     - A core reset alone in mid-traffic with interleave reads outstanding and with the
       decoder full, also inside the synchronizer window of a ring write and of a ring
       read, followed by an access in the first cycle after release. Core resets of one
       and two ``core_clk`` cycles meet a ring read and a ring write 10 ns after the node's
       synchronizer has taken the acknowledge, and 20 ns after the request rises. After a
       reset one line's lookup marker is lost, so that its demapper side sees one marker
       more, and a bit-swap flips on the flagged sync symbol. On another line a flip armed
       before any marker is cancelled at the first flagged one. A new session of both lines
       with errors in every codeword is reset while ``ptm_ready`` is held low, so that the
       syndrome stage holds a codeword that the key equation has not taken, and
       ``RS_CORRECTED`` and ``RS_FAILED`` of the four paths must read 0 after the release. A last phase resets the core with
       ``test_mode`` at 1, where the pin drives the reset directly.
   * - short_core_reset
     - Core resets of two ``core_clk`` cycles, the shortest allowed, start in every
       ``core_clk`` cycle from the edge that samples the last byte of a ring write to four
       ``ctl_clk`` cycles after it, so that the node may see a reset only after the core
       has left it. The writes go to ``NUM_TONES``, ``SHADOW_L`` and ``RS_N`` of a line
       that is down, and the read after each one must return the reset value. Normal
       writes and reads of the three registers end the run.
   * - ctl_reset
     - A control reset alone in mid-traffic, placed the same way, followed by an access in
       the first cycle after release.
   * - flips
     - Flips armed before, between and after the two sync markers in either order, a flip
       committed two sync symbols before the far end's change, flips cancelled between
       the two flagged markers in either order and committed again, a change that passes
       with nothing armed, a line taken down while armed and one taken down during the
       copy with a ring write to the locked shadow, and reads of the shadow's high words
       (500 and 511) after the copy, on line 1 also after a copy that the next flip would
       overwrite.
   * - ring_errors
     - Malformed packets, packets that arrive while the node is busy, refused and unmapped
       accesses. A second session of line 0 alone is taken down while ``ptm_ready`` is
       held low, and single octets are then let through. ``LINE_CTRL`` must show the line
       not idle, and refuse the line-up, while any of its octets waits in ptm_out.
   * - scrambler
     - Overhead octets sent as 00 on three paths, one of them with 16 codewords per
       frame. The generator ensures that the octets left in ``OH_BUF`` went on the line as
       nonzero values, and the final reads expect 00 there and no CRC error. One line is
       taken down after its traffic and up again, so that its first data octets show that
       the history starts at zero.
   * - line_down
     - Line 1 taken down while lines 0 and 2 carry traffic, with a partial byte in the
       demapper, a part-filled slot (111 of N = 240 bytes) and interleave reads both in
       the memory and queued behind a stall of ``ilv_req_ready``. A read of ``LINE_CTRL``,
       a parameter write and the line-up are made before the line is idle and must be
       refused. After polling the idle bit, N changes on both paths (240 to 144, 61 to 45)
       and D on one (3 to 2), the line goes up again and every octet of its new session
       must come out.
   * - mid_symbol
     - Lines 0 to 2 come up in the middle of a symbol, five times each, with 16 tones,
       L0 = L1 = 60 and N = 10, R = 0, D = 1 on both paths. The first tones of the symbol
       arrive while the line is down, and the rest follow back to back after the line-up,
       from tone index 1 in the first line-up to 15 in the last. These tones give no bits,
       so every session's octets must start with the bits of its next tone 0.
   * - tone_rate
     - Line 1 alone sends 4,096 tones with b_i = 1 back to back, with ``ptm_ready`` always
       high and no lookups. The bench counts the cycles from the first to the last transfer
       of these tones and fails below 0.99 tones per cycle.

The workload's data symbols of each line are numbered 0 to 7. The first tone and the first
lookup of symbols 1, 2, 4 and 6 carry the sync markers, numbered 0 to 3, and a table change
takes effect with the flagged marker of its data symbol.

.. list-table:: Table changes in the workload
   :header-rows: 1
   :widths: 10 14 12 64

   * - Line
     - Change
     - Symbol
     - Commit
   * - 0
     - bit-swap
     - 2
     - Armed before both markers of symbol 2.
   * - 1
     - bit-swap
     - 4
     - Armed between the lookup and tone markers of symbol 2, which carry no flag.
   * - 2
     - bit-swap
     - 4
     - Armed after both markers of symbol 2.
   * - 3
     - SRA
     - 4
     - 24 tones, L0 and L1 changed. 20 of the 22 words are written during symbol 0, the
       rest and ``SHADOW_L`` during symbol 2, and the commit falls in symbol 3.
   * - 3
     - bit-swap
     - 6
     - Committed during symbol 4, after the copy of the SRA.

The reference model predicts every octet, and each one must arrive, so a bit lost or
repeated at a flip fails the run. The generator stops when a line's demapper table changes
at any other symbol or a flip is cancelled, and the final ``TABLE_STATUS`` reads expect two
flips on lines 0 to 2 and three on line 3, counting the initial load. The throughput window
runs from the first tone of symbol 0 to the last of symbol 7, so it contains every change.
In a copy of the case with the flag of line 3's tone marker of symbol 6 cleared, so that
its demapper keeps the old table, the run fails at octet 842 of path 6.

An assertion in ring_node fails when the core's answer changes while the node waits with
the acknowledge at the output of its synchronizer, where it may be taking the answer.

At commit 6374f83 all twelve runs pass on the RTL under the function checks of ``make
ci``, and ``workload`` prints ``FIGURE throughput_bytes_per_kcycle 319.9`` against the goal
of 300. The twelve runs take 47 s of simulation in all, over the 40 s that sign-off
advises. The netlists of this RTL have not been simulated yet. The nine earlier runs passed
at commit ce6feb1 on the synthesized and final netlists of run 17 (``signoff run
signoff/oregano_dfr.toml --only gatesim -j 3``), from three random starts and from all
ones. From random start values in the RTL (Verilator's ``+verilator+rand+reset+2``) only
``flips``, ``core_reset``, ``ring_errors``, ``stalls`` and ``workload`` were run at that
commit, with two seeds each, and ``short_core_reset`` at commit 6374f83 with five seeds,
and all passed.

The four-state reset check simulates the block in Icarus (``make xstate``) and fails when
a control output is unknown after reset or active during it. It passes on the RTL, and it
was seen to fail on a copy in which the reset of ``ptm_valid`` had been removed.

Coverage and mutants
--------------------

The function checks of ``make ci`` at commit 6374f83 (``signoff run --only
lock,design,bench,coverage,mutants``) measure 99.3% of lines and 98.8% of branches, and the
mutant check passes in 9 minutes.

.. list-table:: Mutant check at commit 6374f83
   :header-rows: 1
   :widths: 16 14 14 14 14 28

   * - Class
     - Caught
     - Proved equivalent
     - Set aside
     - Survived
     - Result
   * - ``all``
     - 27 of 30
     - 1
     - 1
     - 3
     - 90% against at least 85%
   * - ``control``
     - 17 of 20
     - 1
     - 0
     - 3
     - 85% against at least 70%

One of the 17 ``control`` mutants counts as caught because ``ctl_reset`` hangs on it. The
counter mutant that survived an earlier bench (bit 12 of ``CRC_ERRORS`` of path 1 stuck at 0
in its increment) is caught by the second session of ``rs_errors``.

The six mutants below survived every run, and sign-off's proof showed none of them
equivalent. Two of the ``all`` class show only under a reset shorter than section Clocks
and resets allows, and the third changes only when the core arms after a core reset,
which is always before the node can raise its next request. The three
of the ``control`` class were examined again against *oregano_dfr interface*, for the
outputs while a reset is asserted, the ring commands and the hold registers, and the order
of the decode queue. None of them changes an output for any inputs after a reset,
including the time between the assertion of a reset and the next edge, so no bench run can
catch them and none was added for them.

.. list-table:: Surviving mutants
   :header-rows: 1
   :widths: 14 10 26 50

   * - Place
     - Class
     - Change
     - Why no run catches it
   * - rs_syndrome
     - all
     - ``holding`` never reset
     - It needs a core reset with no ``core_clk`` edge while it is asserted. At the first
       edge in reset the key equation is ready, so the flop clears as if it were reset.
   * - ring_node
     - all
     - ``hs_core_reset`` never reset
     - A control reset holds the node's view of the core reset high, so the flop loads 1 at
       the first ``ctl_clk`` edge in reset, as if it were reset, and keeps its old value
       only until then. The core reads it only to arm after a core reset. If a control
       reset is asserted within one ``core_clk`` cycle after the flop falls, the core can
       therefore arm during the control reset instead of after it. ``armed`` is cleared
       only by a core reset. In both forms the flop falls again at the fifth ``ctl_clk``
       edge after the control reset is released (two edges in ``reset_sync``, two in the
       node's synchronizer of the core reset, one in the flop), and a core not yet armed
       arms within three ``core_clk`` edges, less than one ``ctl_clk`` period, after that.
       The node's first request after the release needs a packet of seven bytes, taken on
       seven ``ctl_clk`` edges after the node leaves its reset at the second, so both forms
       are armed before it and no output changes. This was reasoned from the RTL and not
       proved.
   * - rs_correct
     - all
     - ``pending`` of the output pass never reset
     - It needs a core reset with only one ``core_clk`` edge while it is asserted, in the
       cycle after the output pass has requested the last byte of a codeword. That byte
       would then leave with its last flag, and the deframer's codeword count of the line
       would wrap, so the line would never become idle. Two edges in reset empty the flops.
   * - ptm_out
     - control
     - ``out_valid_q`` never reset
     - With the change the flop loads ``ptm_valid`` at every edge, in reset too. Its only
       reader is the check of whether the pins took the previous offer, which also needs
       ``offer_valid_q``, and the reset clears that flop at once. From the assertion to the
       next edge the stale value therefore reaches nothing, and no output reads it without
       a flop in between. The first edge in reset loads the 0 of ``ptm_valid``. Even
       without one, the flop loads ``ptm_valid`` at the first edge after the release, before
       ``offer_valid_q`` can be 1.
   * - slot_buffer
     - control
     - ``stage_valid && tail`` stuck at 1 in the slot field of the decode queue
     - The change loads the staging register's slot into the fourth queue entry in every
       cycle, while the entry's valid bit stays right. An entry takes a slot only with its
       valid bit, from the staging register or from the entry behind it, so a slot written
       into an empty entry is never read. The four slots that no path owns are shared by
       the staging register, the queue and the decoder. A fourth entry could therefore
       join only while the decoder holds no slot, and then the syndrome stage takes the
       head of the queue in the same cycle. An idle syndrome stage refuses a codeword only
       in the first cycle after reset, when the queue is empty. The queue never holds more
       than three codewords, and they keep the order of their swaps.
   * - ring_node
     - control
     - ``!command_byte`` stuck at 1 in the enable of the hold-register clock gate
     - The command byte is shifted into the address and data hold registers as well. An
       access starts only when the last byte of the packet is taken, which needs the six
       bytes after the command byte taken in consecutive cycles, and these shift it out
       again. A cut or discarded packet leaves other contents, but it starts no access,
       and the next access shifts in six bytes again. The write flag has its own register,
       loaded from the command byte in either case. The node reads the hold registers only
       after the last byte, and the core copies them only while the request is up, when
       they do not load. They have no reset, so a reset changes nothing between the two.

With ``test_mode`` at 0 the reset synchronizer keeps the core in reset over at least two
edges for any pulse on ``core_rst_n``, so the rs_syndrome and rs_correct mutants also need
``test_mode`` at 1. The ``core_reset`` run's reset of a full decoder was seen to fail on a
copy of the RTL in which ``holding`` keeps its value through the reset, but the mutant above
clears it at the first edge in reset and survives it.

The reasons for the three ``control`` mutants were checked on copies of the RTL that the
repository does not keep. SymbiYosys (``abc pdr``) proved ptm_out equal at every port to a
copy that loads ``out_valid_q`` at every edge, after a reset of any length. With
``scan_en`` at 0 it proved ring_node equal to a copy with the changed enable at
``ring_out_valid``, at ``ring_out_first`` and ``ring_out_data`` while valid, at
``hs_req``, and at ``hs_write``, ``hs_addr`` and ``hs_wdata`` while the request is up. A
copy of slot_buffer that records the decode queue's depth saw at most three entries in the
nine runs, and three only in ``rs_errors``.

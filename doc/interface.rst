Interface
=========

This chapter gives what is seen at the ports and registers of the cluster
(``xch_cluster``) and of the exchange tile (``xch_tile``), with the exact
cycle of every exchange event. The testbench and the reference model are
written from it. Times are clk_core rising edges unless a clock is named.

Cluster ports
-------------

.. list-table::
   :header-rows: 1
   :widths: 26 6 10 10 48

   * - Port
     - Dir
     - Edge
     - Clock
     - Function
   * - ``clk_core``
     - in
     - east
     -
     - core clock, 888.88 ps
   * - ``clk_axi``
     - in
     - east
     -
     - AXI4-Lite clock, clk_core divided by two, rising edges on alternate
       clk_core rising edges
   * - ``scan_clk``
     - in
     - east
     -
     - scan shift clock, 10 ns, asynchronous to both
   * - ``rst_core_n``
     - in
     - east
     - async
     - core reset, active low
   * - ``rst_axi_n``
     - in
     - east
     - async
     - AXI reset, active low
   * - ``test_mode``
     - in
     - east
     - static
     - selects scan_clk at both clock roots and the reset pins in place of
       the synchronized resets
   * - ``scan_en``
     - in
     - east
     - scan_clk
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in[58:0]``, ``scan_out[58:0]``
     - in, out
     - east
     - scan_clk
     - chains 7t to 7t+6 belong to tile t, chains 56 to 58 to the spine
   * - ``lane_in[767:0]``
     - in
     - west
     - clk_core
     - remote lanes 8 to 31, lane r at bits 32(r-8)+31 to 32(r-8)
   * - ``lane_out[255:0]``
     - out
     - west
     - clk_core
     - local lanes, tile t at bits 32t+31 to 32t
   * - ``mem<t>_rd_en``, ``mem<t>_rd_addr[15:0]``
     - out
     - north (t < 4), south
     - clk_core
     - read request of tile t
   * - ``mem<t>_rd_data[71:0]``
     - in
     - north, south
     - clk_core
     - read data, 64 data bits and 8 check bits
   * - ``mem<t>_wr0_en``, ``mem<t>_wr0_addr[15:0]``, ``mem<t>_wr0_data[71:0]``
     - out
     - north, south
     - clk_core
     - write port of receive port 0
   * - ``mem<t>_wr1_en``, ``mem<t>_wr1_addr[15:0]``, ``mem<t>_wr1_data[71:0]``
     - out
     - north, south
     - clk_core
     - write port of receive port 1
   * - ``sync_req``
     - out
     - east
     - clk_core
     - every tile in the participation mask is ready
   * - ``sync_ack``
     - in
     - east
     - clk_core
     - one-cycle release from the chip sync tree
   * - ``s_axi_*``
     - in, out
     - east
     - clk_axi
     - AXI4-Lite slave, 16-bit byte address, 32-bit data
   * - ``mon_ctl[7:0]``
     - in
     - east
     - async
     - monitor control from the chip
   * - ``mon_site_ctl[7:0]``
     - out
     - keep-out
     - async
     - ``mon_ctl`` passed to the monitor site
   * - ``mon_site_sts[7:0]``
     - in
     - keep-out
     - async
     - monitor status from the monitor site
   * - ``mon_sts[7:0]``
     - out
     - east
     - async
     - ``mon_site_sts`` passed to the chip

Every output except the monitor lines is driven by a register, or by a
register through the scan output path, so no input reaches an output in the
same cycle. Every data or address output is 0 in a cycle in which its valid
or enable is 0 (a lane that does not send, a memory port that is idle, an
AXI channel without a valid), and 0 during reset.

Monitor lines
~~~~~~~~~~~~~

The monitor lines join the chip to the process and thermal monitor, which
the chip places in the cluster's keep-out. ``mon_site_ctl[i]`` follows
``mon_ctl[i]``, and ``mon_sts[i]`` follows ``mon_site_sts[i]``, through
buffers alone, with no register, reset or scan. They are the one exception
to the rule above. They are the only paths from a cluster input to a cluster
output, and they pass their inputs in every mode and during reset, so an
output of these lines is 0 in reset only if its input is. The cluster gives
the values no meaning.

No cluster clock reaches the monitor, so the lines are asynchronous to every
cluster clock. Each line is bounded at 250 ps from its input port to its
output port at the slow corner, in the functional and shift modes alike,
without reference to a clock, and has no hold check. The bits of one group
can therefore change up to 250 ps apart at the far pins, and a group read
while it changes can return neither the old value nor the new one (0x7F to
0x80 can read 0xFF or 0x00). The monitor, for ``mon_site_ctl``, and the
chip's voltage control, for ``mon_sts``, must read each group through a
qualifier that changes only after the data has settled, or as a Gray-coded
value, synchronized at the receiving end.

Tile ports
----------

The tile is the hardened partition. Its spine edge carries every port but
the memory ports, which are on its outer edge.

.. list-table::
   :header-rows: 1
   :widths: 28 6 66

   * - Port
     - Dir
     - Function
   * - ``clk_core``
     - in
     - clock; carries scan_clk in test mode
   * - ``rst_n``
     - in
     - synchronous reset from the spine's reset pipeline, active low
   * - ``scan_en``, ``scan_in[6:0]``, ``scan_out[6:0]``
     - in, in, out
     - scan shift enable and seven chains
   * - ``lane_in[1023:0]``
     - in
     - the 32 broadcast registers, lane l bit b at index 32l+b
   * - ``lane_out[31:0]``
     - out
     - send register
   * - ``mem_rd_en``, ``mem_rd_addr[15:0]``, ``mem_rd_data[71:0]``
     - out, out, in
     - memory read port
   * - ``mem_wr0_*``, ``mem_wr1_*``
     - out
     - memory write ports, as at the cluster
   * - ``cfg_sel``, ``cfg_we``, ``cfg_addr[9:0]``, ``cfg_wdata[31:0]``
     - in
     - configuration request
   * - ``cfg_ack``, ``cfg_err``, ``cfg_rdata[31:0]``
     - out
     - configuration response
   * - ``sync_go``
     - in
     - one-cycle release of this tile, sent only to a tile whose
       ``sync_rdy`` the spine sampled high three edges before; the response
       to any other ``sync_go`` is free
   * - ``sync_rdy``
     - out
     - armed and idle at a phase boundary

Configuration bus
~~~~~~~~~~~~~~~~~

The spine raises ``cfg_sel`` of one tile for exactly one cycle, with
``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` valid in that cycle. If the tile
samples it at edge n, the access takes effect at edge n+2, and ``cfg_ack``
is high in the one cycle that begins at edge n+3, with ``cfg_err`` and
``cfg_rdata``. A write returns ``cfg_rdata`` 0. A refused or unmapped access
returns ``cfg_err`` 1 and ``cfg_rdata`` 0. The spine issues at most one access
at a time to all tiles together and waits for its acknowledge.

Schedule entry
--------------

An entry is 40 bits. It holds the tile's send stream and both receive ports
for a run of consecutive phase cycles.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Bits
     - Field
     - Meaning
   * - 39:38
     - ``op``
     - 0 transfer, 1 end of phase, 2 halt, 3 reserved (acts as halt)
   * - 37:26
     - ``count``
     - a transfer entry lasts count+1 phase cycles (1 to 4,096)
   * - 25
     - ``send_en``
     - the send register presents one stream word in each cycle of the entry
   * - 24
     - ``send_keep``
     - the send stream continues where it stopped; otherwise it starts anew
       from descriptor ``send_desc``
   * - 23:21
     - ``send_desc``
     - descriptor of the send stream
   * - 20
     - ``rx0_en``
     - receive port 0 lands lane ``rx0_lane`` in each cycle of the entry
   * - 19
     - ``rx0_keep``
     - the receive stream continues (address and pairing); otherwise it
       starts anew from descriptor ``rx0_desc``
   * - 18:14
     - ``rx0_lane``
     - lane that receive port 0 lands
   * - 13:11
     - ``rx0_desc``
     - descriptor of receive port 0
   * - 10
     - ``rx1_en``
     - as ``rx0_en``, for receive port 1
   * - 9
     - ``rx1_keep``
     - as ``rx0_keep``
   * - 8:4
     - ``rx1_lane``
     - as ``rx0_lane``
   * - 3:1
     - ``rx1_desc``
     - as ``rx0_desc``
   * - 0
     - reserved
     - written and read back, no effect

End and halt entries take no phase cycle and ignore every field but ``op``.
The stream fields of a transfer entry with an enable at 0 are ignored, and a
``keep`` bit with its enable at 0 is ignored too. A stream that is not
enabled in an entry keeps its position for a later ``keep``.

Stream descriptors
------------------

There are eight descriptors. A descriptor is 33 bits: ``base[15:0]``,
``stride[15:0]`` (two's complement) and ``half``.

A send stream of n words presents word k (k = 0 to n-1) in its kth phase
cycle. With h = ``half``, word k is half (k+h) mod 2 of memory word
base + floor((k+h)/2) times stride, modulo 2\ :sup:`16`; half 0 is bits 31:0
and half 1 is bits 63:32 of the 64 data bits. A stream that continues with
``keep`` goes on with the next k, using the base, stride and half that it
started with. The descriptor field of a ``keep`` entry is ignored, and a
descriptor written while its stream is suspended does not change it.

A receive stream pairs its words: words 2j and 2j+1 form memory word j, the
first word in bits 31:0. Word j is written at base + j times stride. The
``half`` bit of a descriptor used for a receive stream is ignored. When a
receive stream is restarted (an enabled entry without ``keep``), or a phase
ends, while its port holds an unpaired word, that word is dropped and the
port's odd-stream flag in ``STATUS`` is set. An odd-stream flag is set at
edge G+9+q for a restart whose first word lands in phase cycle q, and at
edge G+N+8 for the end of a phase. The stream's address stays on
the memory word of the dropped half, so a later ``keep`` writes its next pair
there.

A core reset sets the send stream and both receive streams to the start of a
stream whose descriptor is all zeros (base 0, stride 0, half 0). A ``keep``
stream that has not been restarted since the reset therefore continues from
memory word 0 with stride 0, so a send stream presents half 0 and half 1 of
memory word 0 in turn, and a receive port writes every pair to memory word 0.

Phase timing
------------

A phase is the run of transfer entries from the tile's entry pointer to the
next end or halt entry. The numbers below are fixed for every release.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Event
     - Edge
   * - spine samples ``sync_ack`` high
     - A
   * - ``sync_req`` is 0
     - from A+1 to A+8; it can rise again at A+9
   * - tile samples ``sync_go`` high
     - G = A+3
   * - ``sync_rdy`` of a released tile is 0
     - from G
   * - start of phase cycle p
     - G+8+p = A+11+p
   * - read request for the memory word first used in phase cycle p
       (``mem_rd_en`` high from this edge for one cycle)
     - G+2+p
   * - read data captured by the tile (``mem_rd_data`` valid before it)
     - G+5+p
   * - send register presents the word of phase cycle p
     - G+8+p
   * - broadcast register holds it, and a remote word driven on
       ``lane_in`` in phase cycle p
     - G+9+p
   * - landing register holds a word landed in phase cycle p+2, and
       ``lane_out`` of the cluster presents the local word of phase cycle p
     - G+10+p
   * - memory write of a pair whose second word lands in phase cycle q
       (``mem_wr<k>_en`` high for one cycle)
     - G+10+q

The transfer entries of a phase run back to back from phase cycle 0, each
for count+1 cycles. A tile sends one word and lands up to two in each phase
cycle, so the send register changes every cycle of a full-rate send stream,
a send stream reads a memory word in at most every other cycle (each of its
first cycles that starts a memory word), and each receive port writes a
memory word every other cycle.

A word sent in phase cycle p is held by the landing register of every tile
that lands that lane in phase cycle p+2, the sending tile included; a remote
word on ``lane_in`` in phase cycle p lands in phase cycle p+2. The compiler
therefore plans each receive two phase cycles after the send it picks. The
west egress register presents the local word of phase cycle p on the
cluster's ``lane_out`` in phase cycle p+2.

The send register is 0 in every phase cycle without a send, and outside
phases. A word whose check finds an uncorrectable error is sent as read. A
word with a single error is sent corrected.

Memory ports
~~~~~~~~~~~~

Each port is registered at the tile. ``mem_rd_data`` must hold the word read
at the address of the request launched at edge n from edge n+2 until edge
n+3 (two cycles of memory latency). The tile reads every cycle of
``mem_rd_data`` but uses only the cycles that follow its requests. Both write
ports may write in the same cycle. If they name the same address, the
outcome is set by the compute tile's memory, and the compiler must not plan
it.

SEC-DED code
~~~~~~~~~~~~

A memory word is 72 bits: data ``d[63:0]`` in bits 63:0, check bits
``c[6:0]`` in bits 70:64 and the overall parity bit in bit 71. Data bit i
takes Hamming position pos(i), the (i+1)th integer from 3 upwards that is not
a power of two (pos(0) = 3, pos(1) = 5, pos(2) = 6, pos(3) = 7, pos(4) = 9).
Check bit ``c[j]`` is the XOR of the data bits whose position has bit j set.
Bit 71 makes the XOR of all 72 bits 0.

On a read the syndrome s is the XOR of the stored and recomputed check bits,
and e is the XOR of all 72 bits.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Syndrome and parity
     - Outcome
   * - s = 0, e = 0
     - no error
   * - e = 1, s = 0 or a power of two
     - a check bit is wrong; data used as read, corrected count + 1
   * - e = 1, s = pos(i)
     - data bit i inverted, corrected count + 1
   * - e = 1, s any other value
     - uncorrectable, data used as read, uncorrectable count + 1
   * - e = 0, s not 0
     - uncorrectable (double error), data used as read, uncorrectable
       count + 1

Each memory word that a send stream reads is checked once. Only words that
the send stream presents are counted. A word whose read is requested at edge
n is counted at edge n+5. The receive ports generate check bits
and parity by the same code.

Sync and arming
---------------

A tile is armed by a write of 1 to ``CTRL.ARM``. Arming an idle tile that was
not armed moves its entry pointer to entry 0. A tile raises ``sync_rdy`` when
it is armed, not running, and its entry pointer is on a transfer entry.
A write that takes effect at edge X and arms an idle tile raises
``sync_rdy`` at X+3 if its pointer is then on a transfer entry. A write of 0
at X lowers ``sync_rdy`` at X+1.
The spine raises ``sync_req`` when every tile whose bit is set in
``SYNC_MASK`` has ``sync_rdy`` high, ``SYNC_MASK`` is not 0, and the
hold-off that follows each release has ended. ``sync_req`` follows this
condition two edges after a tile's ``sync_rdy``, and one edge after a
``SYNC_MASK`` write takes effect: when the last masked tile raises ``sync_rdy`` at
edge E, ``sync_req`` is high from edge E+2, and a masked tile's ``sync_rdy``
falling at edge E outside a release takes ``sync_req`` low at edge E+2. When the spine samples
``sync_ack`` high while ``sync_req`` is high, each tile whose mask bit is set
and whose ``sync_rdy`` the spine sees high receives ``sync_go``. A tile outside the mask never receives ``sync_go``.
A ``sync_ack`` sampled while ``sync_req`` is low releases no tile and sets
``SYNC_STATUS.STRAY`` at edge A+1.

The chip sync tree must ignore ``sync_req`` in the two cycles after it
drives ``sync_ack``, because ``sync_req`` falls only at edge A+1.

A released tile runs its phase from the entry pointer. An end entry ends the
phase. The pointer then moves past it, and the tile raises ``sync_rdy`` for
the next phase unless the next entry is a halt. After a halt the pointer
rests on the halt entry. The entry after the last
one (``SCHED_DEPTH`` - 1) is entry 0.

A tile counts as running from edge G until its last memory write has left:
for a phase of N phase cycles, ``STATUS.running`` rises at edge G and falls
at edge G+N+10, so an access that takes effect at edges G+1 to G+N+10 reads
it as 1, and a write to the schedule or descriptors that takes effect there
is refused. ``sync_rdy`` of a tile that is ready for another phase is high
again from edge G+N+11. A ``sync_go`` that reaches a tile that is
not armed, is running, or rests on an end or halt entry is ignored.

A halt entry met inside a phase ends the phase and clears ``ARM`` at edge
G+N. While the pointer rests on a halt entry, ``ARM`` is cleared at every
edge from the third after the pointer reached it, whether or not the phase's
last writes have left: from G+N+3 after a phase that ends at the halt or at
an end entry before it, and from X+3 after a write that takes effect at edge
X and arms the tile onto it. An armed idle tile whose pointer rests on an
end entry stays armed but never raises ``sync_rdy``, so the host disarms and
arms it again.

A write of 0 to ``CTRL.ARM`` disarms the tile. A running tile finishes its
phase and then stays idle. A write to ``CTRL.ARM`` at the same edge as a halt
takes effect, and the halt does not clear it; a 1 written at the halt's edge
is cleared at G+N+3.

Reset
-----

Both reset pins are synchronized in the spine. Assertion and release are
both registered in every clock domain that uses the reset, so a reset takes
effect on whole registers at one edge, never part way through a cycle.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Item
     - ``rst_core_n``
     - ``rst_axi_n``
   * - minimum low time
     - 16 clk_core cycles
     - 8 clk_axi cycles
   * - latency from the pin to the logic
     - at most 6 clk_core cycles, equal for every tile
     - at most 3 clk_axi cycles, and 4 clk_core cycles to the bridge's
       core side
   * - clears
     - sequencers, arm bits, counters, status flags, ``SYNC_MASK`` (to
       0xFF), the pipelines' valid bits, the stream positions (to base 0,
       stride 0 and half 0, with no unpaired word), the bridge on both sides
     - the AXI slave, the bridge on both sides
   * - keeps
     - the schedule tables, descriptors and staging registers
     - every core-domain register; the exchange runs on
   * - outputs during reset
     - lanes, memory enables and ``sync_req`` 0 within 8 clk_core cycles of
       assertion; AXI ready signals 0
     - AXI ready and valid signals 0

The clocks must run while a reset is low, because the scan flops have no
reset. An AXI access that was accepted and is cut off by a core reset is
answered with SLVERR, and a write so answered may already have taken effect
at its tile. An access whose tile acknowledge the spine took at an
edge before the core reset reached the spine's logic is answered with its own
result. Every accepted access
gets exactly one response unless an AXI reset intervenes, in which case the
response is dropped with the rest of the AXI state; a write that had reached
its tile still takes effect there. Neither reset alone can start a
configuration transfer that the host did not issue, nor repeat one.

The scan flops and the schedule table start in an unknown state. After a
core reset at its minimum length every output and every register that the
host can read is defined, except the schedule entries, descriptors and
staging register, which hold unknown values until written.

In test mode the synchronizer and reset pipeline outputs follow the reset
pins directly, and the clk_core side of the bridge is reset while either
pin is low.

AXI4-Lite slave
---------------

The slave takes one access at a time. It raises ``awready`` and ``wready``
together for one cycle when it is idle, neither domain is in reset, and
``awvalid`` and ``wvalid`` are both high; it raises ``arready`` for one
cycle in the same way for ``arvalid``. When a read and a write both wait,
the write is taken at the first such meeting after an AXI reset, and the
other kind at each next meeting, whatever is taken alone in between. The
response holds
until ``bready`` or ``rready``. Address bits 1:0 are ignored. A write whose
``wstrb`` is not 4'hF is answered SLVERR and changes nothing. Responses are
OKAY (0) or SLVERR (2).

Address map
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Byte address
     - Register
     - Access
   * - 0x0000
     - ``ID``
     - read only, 0x5843_4801; a write is answered SLVERR and changes
       nothing
   * - 0x0004
     - ``SYNC_MASK``
     - bits 7:0 read and write, reset 0xFF
   * - 0x0008
     - ``SYNC_STATUS``
     - read; bits 7:0 tile ``sync_rdy`` as the spine samples it, bit 8
       ``sync_req``, bit 9 ``STRAY``; a write of 1 to bit 9 clears it
   * - 0x8000 + 0x1000t + 4w
     - tile t, word w
     - the tile registers below, w = 0 to 1,023
   * - any other
     -
     - SLVERR, no effect

All cluster registers sit in the clk_core domain behind the bridge.

Tile registers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Word
     - Register
     - Access
   * - 2e
     - ``SCHED[e]`` low
     - write: bits 31:0 of entry e to the staging register; read: bits 31:0
       of entry e as committed
   * - 2e+1
     - ``SCHED[e]`` high
     - write: entry e becomes {wdata[7:0], staging} in one cycle; read:
       bits 39:32 of entry e in bits 7:0
   * - 0x80+2d
     - ``DESC[d]`` low
     - write: to the staging register; read: {stride, base}
   * - 0x81+2d
     - ``DESC[d]`` high
     - write: descriptor d becomes {wdata[0], staging} in one cycle; read:
       ``half`` in bit 0
   * - 0xC0
     - ``CTRL``
     - bit 0 ``ARM``, read and write
   * - 0xC1
     - ``STATUS``
     - read: bit 0 armed, bit 1 running, bit 2 ``sync_rdy``, bit 3 receive
       port 0 odd stream, bit 4 receive port 1 odd stream, bits 13:8 entry
       pointer; a write of 1 to bit 3 or 4 clears that flag
   * - 0xC2
     - ``ECC_CORR``
     - read: corrected words, 8 bits, saturating at 255; a write clears it
   * - 0xC3
     - ``ECC_UNCORR``
     - read: uncorrectable words, as ``ECC_CORR``
   * - 0xC4
     - ``DEPTH``
     - read only: ``SCHED_DEPTH``; a write is an error
   * - any other
     -
     - error, no effect

Register bits that these tables do not name read 0 and ignore writes
without error. Any write to ``ECC_CORR`` or ``ECC_UNCORR`` clears it,
whatever the data. The words of entries at or above ``SCHED_DEPTH`` are
unmapped.

e runs from 0 to ``SCHED_DEPTH`` - 1 and d from 0 to 7. Writes to
``SCHED`` or ``DESC`` words, low or high, while the tile is armed or running
are refused with an error and change nothing, the staging register included.
The staging register is shared by all entries and descriptors, and a high
word commits whatever it holds.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - AXI read and write waiting together, same register
     - taken in turn (AXI4-Lite slave); each sees the register as the one
       before it left it
   * - write to ``SCHED`` or ``DESC`` of an armed or running tile
     - SLVERR, nothing changes
   * - ``sync_ack`` at the same edge as a write that arms a tile
     - the tile is not released, because ``sync_req`` did not include it
   * - ``sync_ack`` while a masked tile is running or not armed
     - cannot meet a high ``sync_req``; a stray ``sync_ack`` releases no tile
       and sets ``STRAY``
   * - counter read in the cycle it increments
     - the read returns the value before the increment; the increment is
       kept
   * - counter clear in the cycle it increments
     - the counter becomes 1
   * - flag clear in the cycle the flag is set
     - the flag stays set
   * - ``CTRL.ARM`` written 0 while running
     - the phase runs to its end; the tile then stays idle
   * - ``CTRL.ARM`` written 0 at the edge at which the tile samples
       ``sync_go``
     - the phase runs; the tile then stays idle
   * - both write ports on one address in one cycle
     - both are issued; the outcome is the memory's, and the order is free
   * - ``SYNC_MASK`` written while ``sync_req`` is high
     - the release answers the ``sync_req`` that was high in the cycle
       before edge A, and takes the mask and the sampled ``sync_rdy`` held in
       the cycle after it, so a mask written at edge A applies to that
       release

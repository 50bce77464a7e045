Ledger-XCH specification
========================

Ledger-XCH is the exchange cluster of a 1,472-tile machine-learning
processor. During the exchange phase of a bulk-synchronous program it moves
data between the memories of eight compute tiles and the 24 lanes that reach
the cluster from the rest of the chip. Every tile sends one 32-bit word a
cycle on its own lane, and each of its two receive ports lands one lane in
each cycle that the compiler planned. Nothing is acknowledged, so every path
of the exchange has a fixed latency that programs are compiled against. The
chip carries 184 clusters. The cluster is built in ASAP7 and has no macros.
It comes in two speed grades from one layout: 1.125 GHz, the word rate of
the 36 Gb/s chip-to-chip lanes, and 1.25 GHz, that of 40 Gb/s lanes.

The ports, registers and the cycle of every exchange event are given in the
Interface chapter. This chapter gives the structure, clocking, reset, test,
floorplan, power grid and the budgets from which sizes and margins follow.

Levels and units
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Level
     - Module
     - Contents
   * - xch_tile
     - ``xch_tile``
     - one exchange tile, a hardened partition placed eight times
       (``u_tile0`` to ``u_tile3`` in the north row, R0; ``u_tile4`` to
       ``u_tile7`` in the south row, MX; west to east)
   * - xch_cluster
     - ``xch_cluster``
     - the spine ``xch_spine`` (flat in the top), the eight tiles and the
       monitor lines

Tile t owns lane t. Lanes 8 to 31 are the remote lanes, which enter on the
west edge.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Tile unit
     - Function
   * - ``xt_send``
     - memory read port, input register, SEC-DED check and correction in two
       stages, corrected and uncorrectable counters, alignment buffer and the
       send register
   * - ``xt_recv`` (two)
     - registered one-hot select of 32 lanes, 32-to-1 select of 32 bits,
       landing register and the landing buffer that pairs lane words
   * - ``xt_ecc_enc`` (two)
     - SEC-DED generation and the write port registers, one per receive port
   * - ``xt_agen``
     - the eight stream descriptors and the send and receive address
       generators
   * - ``xt_sched``
     - the schedule table, ``SCHED_DEPTH`` entries of 40 bits, a clock gate
       per entry
   * - ``xt_seq``
     - the phase sequencer, arm bit and ``sync_rdy``
   * - ``xt_cfg``
     - configuration slave, staging register and read-back

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Spine unit
     - Function
   * - ``xs_lanes``
     - 1,024 broadcast registers and 256 west egress registers
   * - ``xs_sync``
     - participation mask, sync merge, ``sync_req`` and ``sync_ack``, release
       pipeline of equal depth
   * - ``xs_axi``
     - AXI4-Lite slave on clk_axi, one access outstanding
   * - ``xs_bridge``
     - transfer between clk_axi and clk_core by request and acknowledge
       toggles, timed as synchronous
   * - ``xs_cfg``
     - cluster registers and the configuration bus master on clk_core
   * - ``xs_reset``
     - reset synchronizers, the tile reset pipeline and the test-mode reset
       bypasses
   * - ``xs_clock``
     - clock multiplexers at the clk_core and clk_axi roots

Registers that hold their value during the peak exchange are clocked
through clock gates, each of at most 40 registers, so that no gated branch
of the tile's tree is deeper than a schedule entry's. A gate only stops
edges at which its registers would load their own value, so every register
has the function and reset it would have ungated.

.. list-table:: Tile clock gates besides the schedule entries
   :header-rows: 1
   :widths: 30 30 40

   * - Registers
     - Gates
     - Clock runs when
   * - ``xt_seq`` current and following entry
     - 2
     - an entry is fetched (advance or refill)
   * - ``xt_seq`` stream control pipeline, ``send_desc``
     - 5
     - the first stage's inputs differ from it, and for the seven edges
       after (``settle``), or in reset
   * - ``xt_recv`` lane select
     - 1 per port
     - the stream control pipeline's gates are open
   * - ``xt_cfg`` request, decode and read-back word, staging
     - 3
     - ``cfg_sel``; the cycle after it (``request``); a staging write
   * - ``xt_cfg`` ``read_back`` and ``cfg_rdata``
     - 2
     - from an access until both are cleared, or in reset
   * - ``xt_agen`` strides
     - 3
     - a stream starts or a receive stream is loaded, or in reset
   * - ``xt_send`` error counters
     - 2
     - a correctable or uncorrectable word is counted or the counter is
       cleared, or in reset

The lane select moves only with the control pipeline, whose later stages
copy the stages before them, so once the first stage has stood still for
the pipeline's depth every stage holds. The decode and the read-back word
of ``xt_cfg`` are read only in the access cycle, which follows the request
cycle in which they are loaded.

Clock gates, clock multiplexers, reset synchronizers and the test-mode
reset bypasses are instantiated through the wrappers ``xch_clock_gate``,
``xch_clock_mux``, ``xch_sync_reset`` and ``xch_test_mux``. The clock gate,
clock multiplexer and bypass wrappers hold kit cells by name, so synthesis
keeps them as drawn.

Exchange operation
------------------

A program loads each tile's schedule table and descriptors over AXI4-Lite and
arms the tile. An armed tile whose entry pointer rests on a transfer entry
raises ``sync_rdy``. When every tile of the participation mask is ready, the
spine raises ``sync_req`` to the chip sync tree, which collects the compute
tiles' requests elsewhere on the chip and answers with a one-cycle
``sync_ack``. The spine releases the ready tiles of the mask through a
pipeline of equal depth, so they all start on the same cycle. A tile outside
the mask never receives ``sync_go`` and stays idle.

Phase cycle 0 follows the release by a fixed lead of eight cycles, which
covers the memory read pipeline: the read for the word that is sent in phase
cycle p leaves the tile six cycles before the send register presents it. The
sequencer then runs the transfer entries one after the other, each for its
cycle count, until an end entry ends the phase. The tile raises
``sync_rdy`` again for the next phase unless the next entry is a halt, which
disarms it.

.. list-table:: Exchange pipeline
   :header-rows: 1
   :widths: 10 40 50

   * - Edge
     - Register
     - Place
   * - E0
     - send register ``lane_out`` of the source tile
     - tile, at its spine edge
   * - E1
     - broadcast register of the lane
     - spine: a local lane beside its source tile, the remote lanes at the
       west end
   * - E2
     - landing register after the 32-to-1 select
     - every receiving tile
   * - E2
     - west egress register of a local lane
     - spine, west end

Tile send register to landing register is two cycles for every pair of
tiles, the sending tile included, and a remote word at the west pins lands
two cycles later too. Both figures lie within the specification's limits of
six and five cycles and are fixed from the first release, because they are
compiled into every program. The compiler schedules a receive two phase
cycles after the send it picks.

A tile sends one word and lands up to two in every phase cycle. Schedule
depth changes how often schedules are reloaded, not throughput.

Streams and memory
~~~~~~~~~~~~~~~~~~

Memory words are 64 bits with eight check bits of the SEC-DED code given in
the Interface chapter, and a 16-bit word address covers 512 KiB of the
compute tile's memory. Send streams take 32-bit words from 64-bit words at
base plus k times stride, starting on either half. The read request leaves
the tile on edge n and the tile's input register captures the data on edge
n+3. There is no stall. The word is checked in the next cycle and corrected
in the one after, and the alignment buffer holds it while both halves are
sent. A word with one error is sent corrected and counted. An uncorrectable
word is sent as read and counted.

Receive streams land whole 64-bit words. Each port pairs two lane words,
generates the check bits and writes the word through its own write port two
cycles after the second word lands. A stream that ends on half a word drops
that half and sets the port's odd-stream flag.

Configuration
~~~~~~~~~~~~~

The AXI4-Lite slave takes one access at a time and hands it to the clk_core
side through the bridge. The configuration master in ``xs_cfg`` either
serves a cluster register or runs one access on the tile configuration bus,
and the response travels back through the bridge. The write response
therefore returns after the tile has answered, and a refused write gets
SLVERR. A 40-bit entry and a 33-bit descriptor each take two 32-bit writes.
The low word goes to the tile's staging register, and the high-word write
commits the whole entry in one cycle, so no entry is ever half old. Writes to
the schedule or descriptors of an armed or running tile are refused and
change nothing. The participation mask and every other register that the
exchange uses sit in clk_core and are cleared only by the core reset, so an
AXI reset cannot stop the exchange at the next barrier.

Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Clock
     - Period at 1.125 / 1.25 GHz
     - Relation
   * - clk_core
     - 888.88 / 800 ps
     - main clock of every tile and of the spine
   * - clk_axi
     - 1,777.76 / 1,600 ps
     - divided by two from clk_core at the chip clock generator, rising
       edges on alternate clk_core rising edges; timed as synchronous
   * - scan_clk
     - 10 ns at both
     - shift only, asynchronous to both

The two clock multiplexers at the roots of the clk_core and clk_axi trees are
selected by ``test_mode`` alone. ``test_mode`` is static during test, so every
test clock pulse is a scan_clk pulse.

clk_core and clk_axi are built as separate trees, so the bridge between them
is only as good as their balance. The clock script builds the clk_axi tree to
the insertion delay of the clk_core sinks at the bridge and reports the skew
between the two at every corner. The clk_axi tree alone arrived 311 ps
before clk_core at the bridge at SS, so 17 delay buffers stand behind its
root multiplexer. clk_axi then arrives 2.3 ps after clk_core at SS and
16.2 ps after it at FF, and 77 hold buffers sit ahead of bridge registers.
The buffers stand behind the multiplexer so that scan_clk, which takes the
same root in test mode, is delayed alike. The chip delivers both pins with rising
edges aligned. The window that the constraints assume is given in the
Integration chapter.

Modes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Use
   * - func
     - 0
     - 0
     - exchange, signed off
   * - shift
     - 1
     - 1
     - scan shift on scan_clk, signed off
   * - capture
     - 1
     - 0
     - stuck-at capture on scan_clk; not a signed-off mode

Capture is clocked by scan_clk at the shift frequency, so it needs no timing
of its own beyond shift's. It is simulated on the netlist with the chains.

Reset
-----

Both reset pins are synchronized in the spine by two-stage synchronizers that
register assertion as well as release. A reset therefore takes effect on
whole registers at one clock edge, and an asynchronous assertion can neither
clear part of a state machine nor change a port inside the setup window of
the logic that samples it. ``rst_axi_n`` is synchronized into clk_axi and, by
a second synchronizer, into clk_core for the bridge. The synchronized core
reset reaches the eight tiles through a reset pipeline of three registers,
the last beside each tile, so every tile leaves reset on the same cycle.
The clk_axi side of the bridge registers two views of the core reset. The
offer of the AXI readies takes the early view, whose assertion comes from
the synchronizer's output, ahead of the pipeline's three stages, and whose
release comes from the pipeline's last stage, so that no AXI ready is high
once the logic behind the slave is in reset. The answers, the issue of an
access and the bridge's request toggle take the late view, from the
pipeline's last stage alone, so that an access whose tile acknowledge the
spine took before its logic took the reset is answered with its own
result.
Every other flop has a synchronous reset or none, because ASAP7 scan flops
have no reset, so the clocks must run for the reset's minimum length.

In test mode the reset pins replace the synchronized resets, so the tester
sets reset with scan_clk alone. The bypass sits at the output of each of the
three synchronizers, of the spine's core reset, of each tile's reset and of
the reset of the bridge's clk_core side, which in test mode is low while
either pin is. Each bypass is an ``xch_test_mux``, a kit inverter and AO22
cell that synthesis keeps, so ``test_mode`` held at 0 ends the pin's path at
the bypass cell in timing and in the crossing search. The bypasses must not
be written as plain logic. Synthesis then merges them with the reset
pipeline into OA222 cells whose consensus term leaves ``rst_core_n``
sensitized with ``test_mode`` at 0, so the functional mode times a false path
from the pin into every tile.

The core reset clears the sequencers, the arm bits, counters, flags, the
participation mask and the valid bits of every pipeline, and drives lanes,
memory enables and ``sync_req`` to 0 within eight cycles of its assertion.
It keeps the schedule tables, descriptors and staging registers. The AXI
reset alone clears the AXI slave and leaves the exchange running and every
core-domain register as it is. Either reset clears the bridge on both sides,
so neither can leave the toggle pair out of step or replay a transfer. The
AXI ready signals are low while either domain is in reset. An access that
was accepted and is cut off by a core reset is answered with SLVERR.

The minimum low times are 16 clk_core cycles for ``rst_core_n`` and eight
clk_axi cycles for ``rst_axi_n``. The core figure covers the two-stage
synchronizer, the three-stage tile pipeline and the eight-cycle send and
receive pipelines, whose valid bits must all be cleared. The AXI figure
covers its own synchronizer and the core-side synchronizer of the bridge
with margin.

Test
----

Every flop except those of the reset synchronizers and the reset pipeline is
a mux-D scan flop (SDFH, which has only an inverted output, so chains
invert). Flops are swapped after the floorplan and stitched by location
after the first global placement. The clock gates' test enable is
``scan_en``. A chain that passes from the clk_axi tree to the clk_core tree
does so through a lockup latch, and no chain ends on a synchronizer's first
stage.

The tile chains are fixed in all eight copies, so the chain counts of tile
and spine are chosen together from the flop counts of the first synthesis.
Each chain holds at most 600 flops, and the longest chain of the cluster is
at most 1.1 times the shortest. The first synthesis gave 3,500 flops in the
tile and about 1,530 scan flops in the spine, so the cluster has 59 chains:
seven of 500 in each tile and three of about 510 in the spine. Four spine
chains of about 383 would have broken the balance limit (500 is 1.31 times
383). The chain order is a hand-off view.

Floorplan
---------

The die is a rectangle with two rows of four tiles and the spine between
them. The south row is mirrored about the x axis, so every tile has its spine
edge toward the spine and its memory edge on the die edge. The channels
between tiles are at most 10 um and hold only the power grid. Width and
height of the die are multiples of the 50 um bump pitch, and any rounding
goes to the spine and the edge margins. The chip places every cluster origin
on a 100 um grid, so every copy sees the same bump pattern.

The tile's spine edge holds the lane, configuration, sync, scan, clock and
reset pins on M3 and M5. The lane inputs are ordered bit-major (bit b of
lanes 0 to 31 side by side), so each bit slice of both lane selects sits
over its own 32 pins, and the receive ports fill the band along that edge.
The send path and the encoders sit along the memory edge, and the schedule
table between them. The tile routes on M1 to M6, and the top on M1 to M7.
M8 and M9 carry power only.

.. list-table:: Tile pins
   :header-rows: 1
   :widths: 30 14 56

   * - Edge
     - Pins
     - Contents
   * - spine edge
     - 1,153
     - ``lane_in`` (1,024), ``lane_out`` (32), configuration bus (78), sync
       (2), scan (15), clock and reset (2)
   * - memory edge
     - 267
     - read port (89), two write ports (178)

The spine runs the full width. About 1,500 wires cross its busiest section:
the 1,024 broadcast nets and the configuration, scan and sync nets of the
tiles. The broadcast nets are kept off M2 by per-net layer ranges, because
the resistance of M2 would cost the broadcast cycle about 200 ps. The
configuration, scan and sync nets take M2 and what is left of M4.

Each broadcast net is built as a tree before repair sees it: a strong
inverter beside its register, a repeater that drives the far half of the
spine, and one buffer for each tile column at that column's pins. Above and
below the keep-out the repeater stands at the spine's middle, so that the
inverter and the repeater each drive about half the trunk; at the
keep-out's height it stands at the far half's first column buffer, so that
its M6 and M7 run over the keep-out stays short. The trees
are held from repair, because repair otherwise chains a net's loads one
after the other. The trunks run on M4 and M6, and on M6 and M7 at the
keep-out's height. The short drops from a column buffer to the tile's pins,
about 50 um, may also use M3 and M7, because M5 alone cannot carry 1,024
drops in one tile column. What is left on M2 is pin access at the cells,
380 um over 6,645 nets. The remote
lane broadcast registers and the egress registers sit at the west end under
the lane pins, which are on M4 and M6 within the spine's height. Clock,
reset, AXI, sync and scan logic sits at the east end. The first spine height
was 85 um. The congestion map then showed the bands beside the keep-out at
120% of what detailed routing can fill, so the spine is 100 um high, from 75
to 175 um, centred on bump row j = 2. The die is 300 by 250 um, the tiles
stand 5.4 um apart, and the keep-out is at the VDD site (225, 125) um: 5/8 of
the width is 187.5 um, the site at 175 um is a VSS site, and 225 um is the
nearest VDD site in the spine row.

Monitor site
~~~~~~~~~~~~

A 40 by 40 um keep-out in the spine holds the process and thermal monitor
that the chip's voltage control reads. The chip places the monitor, so its
pin list is not part of the cluster, and the cluster reserves a supply path,
a ground connection and sixteen signal lines for it. The keep-out spans 205
to 245 um in x and 105 to 145 um in y, centred on the monitor's VDD bump site
(225, 125) um. It takes no cells and no M1 to M5 wiring, so only M6 and M7
cross it.

The monitor's VDD comes from its own bump. No cluster metal of any net lies
on M6 to M9 in a 4 by 4 um window centred on the bump site (223 to 227 um in
x and in y), and no cluster M8 or M9 lies under the 16 um pad (217 to 233 um
in x and in y), so the chip can drop the monitor's stack from the pad to M5
inside the keep-out. The window carries obstructions on M6 to M9, so neither
the grid nor the router puts metal there. The grid's straps stop at its
edges, and trunks that would cross it jog around it on M7. It is kept this
small because the broadcast trunks that cross the keep-out have only M6 and
M7 there. An 8 by 8 um window would take 113 M6 and 65 M7 signal tracks from
about 400 trunks and raise their use over the keep-out from about 75% to
between 92% and 98%.

The monitor's ground is the cluster's VSS. The spine grid's M6 VSS straps
that cross the keep-out outside the window are VSS pin shapes of the
cluster's abstract, and the monitor reaches them from below.

The lines are plain feedthroughs between the east edge and the keep-out,
given with their timing in the Interface chapter. ``mon_ctl[7:0]`` and
``mon_sts[7:0]`` are M6 pins on the east edge between y = 108 and 141 um.
``mon_site_ctl[i]`` and ``mon_site_sts[i]`` are M6 pin shapes at x = 244 um,
1 um inside the keep-out's east side, on the track of ``mon_ctl[i]`` and
``mon_sts[i]``, so each line is one straight M6 run of about 56 um. The tracks
are chosen clear of the M6 straps and of the other east-edge pins, and the
chip joins each site pin to the monitor's pin below M6.

The cluster's abstract blocks M1 to M9 over the die except the keep-out on
M1 to M5 and the window on M6 to M9, where the chip places the monitor and its
supply stack.

Power grid and IR drop
----------------------

Bumps sit at (25 + 50i, 25 + 50j) um from the die's lower left corner, VDD
where i + j is even and VSS where it is odd. The analysis is fed only at the
bumps, on the M9 metal under each bump pad. The monitor's VDD bump feeds the
monitor alone and is not a source. The monitor's own current, drawn from that
bump and returned through the cluster's VSS straps in the keep-out, is not in
the cluster's analysis.

The tile has M1 and M2 rails and M5 and M6 straps, and its M6 straps are its
supply pins. The top adds M7 straps down to the tile and spine grids, spaced
to leave M7 tracks for the spine's signals, and an M8 and M9 mesh under the
bumps.

.. list-table:: Grid as built
   :header-rows: 1
   :widths: 20 40 40

   * - Layer
     - Tile
     - Top
   * - M1, M2
     - rails under every row
     - rails under every spine row; the spine keeps a row off the tiles
   * - M5
     - 0.12 um straps every 2.7 um
     - 0.12 um straps every 5.4 um in the spine
   * - M6
     - 0.288 um straps every 5.4 um, the supply pins
     - 0.288 um straps every 5.4 um in the spine, stopped at the monitor's
       window; the VSS straps over the keep-out are VSS pins
   * - M7
     -
     - 0.544 um VDD and VSS pairs every 5.4 um, and further pairs beside the
       keep-out, stopped at the monitor's window
   * - M8, M9
     -
     - 2 um VDD and VSS pairs every 12.5 um, a quarter of the bump pitch,
       one pair beside each bump row and column; none under the monitor's
       pad or in its window

The tile's M5 pitch was halved from 5.4 um after the rows above its last M6
strap dropped 0.31% on VDD and 0.35% on VSS, over its 0.3% share. The missing VDD bump is the worst point of the top grid: a
checkerboard gives each VDD bump about 5,000 um2, and with one bump lost its
neighbours are 100 um apart. M7 is denser beside it, and the M8 and M9
mesh carries its share from the four diagonal VDD bumps. The mesh was at
half the bump pitch with a second VDD strap beside the rows and columns
next to the monitor; in sign-off M8 and M9 are as thin as M7, and with the
bench's peak exchange corrected (run m1, 62.8 mW) the VDD drop read 2.42%,
so every row and column now has a pair every 12.5 um. Most of the drop that
remained was in the M1 and M2 rails of the spine's edge rows: the M5 straps
end short of a rail that touches a tile, so those rows' VDD rails had no via
over the width of each tile. The spine now keeps a row off the tiles.

Static drop is linear in current, so the specification's 3% at 1.25 times
peak-exchange power is 2.4% at the peak itself. It is shared as 0.3% inside
the tile and 2.1% from the bumps to the tile pins, because the drops of the
two levels add. The peak exchange has every tile sending and both receive
ports landing in every cycle on random data. Its power was estimated at
75 mW, about 0.9 W/mm2.

Timing budgets
--------------

.. list-table:: Corners and margins
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Condition
   * - setup
     - SS, 0.63 V, 100 C, 27 ps uncertainty, 5% derate early and late
   * - hold
     - SS and FF, 8 ps uncertainty, 5% derate

.. list-table:: Cluster port budgets (external delay, from the mean clock arrival at the port registers)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Interface
     - Clock
     - Input
     - Output
   * - lanes
     - clk_core
     - 485 ps
     - 445 ps
   * - memory ports
     - clk_core
     - 355 ps
     - 355 ps
   * - sync
     - clk_core
     - 400 ps
     - 400 ps
   * - AXI4-Lite
     - clk_axi
     - 890 ps
     - 890 ps

The broadcast cycle is the longest wire of the design. Each broadcast
register drives all eight tiles and, for a local lane, the west egress
register, over a net of up to about 350 um. At the slow corner the release
layout took 94.5 ps from clock to output, 300 ps of buffers, repeaters and
wire on M4 and M6 to the tile's pin, and the tile's lane select to its
landing register, and kept +22.5 ps at 800 ps (run g1). The estimate of
about 610 ps that the review of the 1.25 GHz grade gave was low by the
register's clock to output, the buffers behind it and the tile's hold
buffer on the lane select.

The tile's own port budgets are the part of each cycle that the spine's
side of a tile pin takes, counted like any port budget from the mean clock
arrival at the tile's registers. None of the spine's delays beside a tile
depends on the period, so the budgets are the same in ps at both grades.

Each budget is the spine's share of its pin group, measured on the release
1.1 layout, plus 15 ps, rounded up to 5 ps. The share is the larger of two
flat readings at SS, one on the flow's extraction and one on the sign-off's
(``flow/xch_cluster/tile_budgets.tcl``, run p2). The larger reading
covers the difference between the extractions, up to 11 ps on these
groups, and the margin covers a later change on the spine's side, such as
a repair or a hold ECO, without a new reading. Where the share lies more than 15 ps below the budget of
release 1.1, that budget stands. A tile that meets these budgets alone
therefore meets every tile pin across the boundary, and the cluster's
sign-off and flat timing confirm it.

.. list-table:: Tile port budgets and the spine's share at SS (ps)
   :header-rows: 1
   :widths: 34 14 14 12 26

   * - Tile ports
     - Share, flow
     - Share, sign-off
     - Budget
     - Spine's side
   * - ``lane_in``
     - 442.9
     - 435.3
     - 460
     - broadcast register, trunk and column buffer
   * - ``lane_out``
     - 150.8
     - 148.2
     - 300
     - egress or broadcast register beside the tile
   * - ``mem_rd_data``
     - 463.5
     - 464.2
     - 480
     - the cluster's 355 ps and the spine's hold cells
   * - memory outputs
     - 463.4
     - 461.7
     - 480
     - the cluster's 355 ps and the route to the die edge
   * - ``cfg_*`` inputs
     - 499.6
     - 490.5
     - 515
     - from the configuration master at the east end
   * - ``cfg_ack``, ``cfg_err``, ``cfg_rdata``
     - 514.1
     - 504.1
     - 530
     - to the bridge at the east end
   * - ``sync_go``
     - 222.9
     - 219.9
     - 400
     - sync register beside the tile
   * - ``rst_n``
     - 403.3
     - 399.2
     - 420
     - release stage beside the tile
   * - ``sync_rdy``
     - 357.9
     - 346.0
     - 400
     - to the sync merge at the east end
   * - ``scan_in``, func
     - 509.2
     - 500.2
     - 525
     - chain stitches between tiles and spine
   * - ``scan_out``, func
     - 428.6
     - 417.3
     - 445
     - chain stitches between tiles and spine

Release 1.1 gave the tile budgets of 300 to 400 ps, below the share on most
groups, so a tile change that passed the tile's own sign-off could fail
across the boundary. In shift the same budgets count against scan_clk.

Speed grades
------------

The cluster has one layout at each level and two speed grades. The layout
is implemented at 1.25 GHz and signed off under both grades' configurations,
so the 1.125 GHz grade holds at every release.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Item
     - 1.125 GHz
     - 1.25 GHz
   * - sign-off configurations
     - ``xch_tile``, ``xch_cluster``
     - ``xch_tile_1250``, ``xch_cluster_1250``
   * - ``XCH_GRADE`` in the constraints
     - 1125
     - 1250
   * - clk_core, clk_axi
     - 888.88 ps, 1,777.76 ps
     - 800 ps, 1,600 ps
   * - scan_clk
     - 10 ns
     - 10 ns
   * - cluster port budgets
     - as above
     - the same, in ps
   * - tile port budgets
     - as above
     - the same, in ps
   * - reset pins' bound
     - 888.88 ps
     - 800 ps
   * - monitor lines
     - 250 ps
     - 250 ps
   * - power workload
     - peak exchange at 888.88 ps
     - peak exchange at 800 ps

The chip's side of every port is register, wire and memory timing that does
not get faster with the clock, so the whole 88.9 ps of the shorter cycle
comes out of the cluster's side. Uncertainty, derates, corners and hold
constraints are those of the 1.125 GHz grade, and the shift mode is the
same in both. Programs compiled for release 1.0 run unchanged, because both
latencies stay at two cycles and the throughput at one word sent and two
landed per tile and cycle; the testbench and the reference model are
clock-free, so their results hold for both grades.

The monitor lines have no clock and no port budget. Each is bounded at 250 ps
from its input port to its output port at the slow corner, in both modes,
and has no hold check. A 56 um run on M6 needs far less. The bound is there
to limit the skew between the bits of one group for the receiving end.

Sizes
-----

``SCHED_DEPTH`` is the sizing parameter, with range 32 to 48 and 48 planned.
The tile was estimated at 26,000 cells and about 3,500 flops, 1,920 of them
in the schedule table, and the spine at 11,000 cells and about 1,800 flops.
The first synthesis gave the counts below. The tile is far below its
estimate even at the top of the depth range, so ``SCHED_DEPTH`` stays at 48
and the planned size is corrected instead. No logic is added to reach a
size.

.. list-table:: Sizes at the first synthesis (slow corner, 888.88 ps)
   :header-rows: 1
   :widths: 30 20 20 30

   * - Item
     - Planned
     - Synthesized
     - Routed
   * - tile cells at depth 48
     - 26,000
     - 9,610
     - 12,487 placed, with 1,418 port buffers and the tree
   * - tile flops
     - 3,500
     - 3,500
     - 3,500 scan flops and 56 clock gates
   * - tile cell area
     - -
     - 1,749 um2
     - 2,271 um2
   * - spine cells
     - 11,000
     - 3,854
     - -
   * - spine flops
     - 1,800
     - 1,559
     - 1,544 scan flops and 18 reset flops
   * - placed instances of the cluster
     - 219,000
     - about 81,000
     - -

The planned cluster size is therefore about 81,000 synthesized cells, eight
tiles of 9,610 and the spine. With the clock gates of the power recovery
the tile synthesizes to 9,635 cells, 3,503 of them registers, with 75
clock gates, and routes to 13,194 cells (run p4).

Tile outline
~~~~~~~~~~~~

The tile outline is sized for 54% utilization of the final tile: the
synthesized area, plus what the scan flop swap adds to each flop (255 um2),
plus 13.5% for port buffers, the clock tree and repair, which is what the
first routed tile added to its scan netlist. That gives a core of
4,262 um2. Its width lies between two bounds. The spine edge takes every
other M3 and M5 track, 24.3 pins per um, so its 1,153 pins need 47.4 um.
Four tiles and three channels must stay within the 350 um reach of a
broadcast net, so a tile is at most 80 um wide. The square root of the core
area lies between them, and the tile is 66.096 by 67.5 um.

Verification
------------

The reference model (``model/``) is a cycle-level model of the cluster
written from this specification. The self-checking cluster testbench
(``tb/``) uses it as its scoreboard and sees only the ports. Its runs cover
the peak exchange (which also gives the activity for power), latency over all
64 tile pairs and the remote lanes, SEC-DED, the register map, sync and
masking, each reset alone and together in mid-traffic and in each cycle of a
transfer between the clocks, and stream addressing. Latency is measured in
phase cycles by content: a source sends distinct words, the receiver lands
its lane over a window, and the words found in memory give the phase cycle in
which each was sent. Streams start on both halves, so the read and write
pipelines do not enter the figure.

The exchange has no coherence, ordering or replay protocol as its main job.

Beyond the sign-off command, the project's own scripts cover the rest. A
four-state simulation from X holds both resets low from time 0, before the
first clock edge, and requires every memory enable, lane, ``sync_req``,
AXI ready and valid to be defined and low after eight clk_core edges. A scan
simulation shifts through every chain of the routed netlist and checks a
capture edge on scan_clk. Flat timing links the cluster with the tiles'
routed netlists and parasitics. A targets script measures the SLVT share,
the tile utilization, the channels, the chain lengths and the IR drop summed
over both levels.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 3a03a2a. At that commit the bench covers 99.1%
of the RTL's lines and 99.5% of its branches, and it catches every mutant of
the sign-off command's default draw at both levels. Later RTL changes need a
reason from a report, a review finding or a failing test, and the coverage
check runs in CI from the freeze on.

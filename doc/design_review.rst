Design review
=============

The plan was reviewed twice before design work, each time by readers who had
no part in it and worked concrete cases through it. Each finding below has a
failing case, its severity, the fix that the plan took or the reason for
none, and the test or run that covers it. Rows R1 to R13 come from the first
review and S1 to S4 from the second.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Bridge toggles reset by their own domains: an AXI reset alone after one
       write leaves request 0 and acknowledge 1, so the core side runs a
       transfer that nobody issued; a core reset while a write waits for its
       tile leaves ``bvalid`` low for ever.
     - high
     - Either reset clears the bridge on both sides; an accepted access cut
       off by a core reset is answered with SLVERR.
     - bench run resets: each reset alone in every cycle of a transfer after
       an even and an odd number of transfers, one response per access, full
       register read-back afterwards
   * - R2
     - Lanes and memory enables dropped under either reset, so a short AXI
       reset in mid-phase zeroed every lane while the sequencers ran on.
     - high
     - Lanes, memory enables and ``sync_req`` follow the core reset only; an
       AXI reset alone touches only the AXI port.
     - bench run resets: ``rst_axi_n`` alone at its minimum length in
       mid-phase, every landed word checked
   * - R3
     - The top's IR share fails at the monitor's missing VDD bump (2.1 to
       4.4% estimated at 1 W/mm2).
     - high
     - Share set to 0.3% tile and 2.1% top at peak; M8 and M9 widened around
       the keep-out, M7 denser beside it; grid-only IR run before the tiles
       are routed.
     - IR run on xch_cluster fed at the bump pads only, drop read at the
       missing site
   * - R4
     - Synchronous resets need clock edges: with the clock stopped at power-up
       nothing resets, and enables or ``sync_req`` could be 1 during reset.
     - medium
     - The clocks must run for the minimum reset length. Enables and
       ``sync_req`` are 0 within eight cycles of assertion. Reset assertion is
       registered (see S1) rather than asynchronous.
     - four-state simulation from X with reset low before the first edge: no
       enable, ready or ``sync_req`` is 1 or X after eight edges
   * - R5
     - Capture on the functional clocks with multiplexers switched by
       ``scan_en`` gave runt pulses and an unrepeatable edge count.
     - medium
     - The root multiplexers follow ``test_mode`` alone; capture is clocked
       by scan_clk and is not a signed-off mode.
     - scan shift and capture simulation through every chain on the netlist;
       shift mode signed off with ``test_mode`` at 1
   * - R6
     - A barrier reached in the middle of a table load starts a phase with
       old and new entries, or an entry torn between its two writes.
     - medium
     - Staging register and one-cycle commit; an arm bit gates ``sync_rdy``;
       writes to an armed or running tile are refused.
     - bench run sync: ``sync_ack`` in each cycle between the halves of an
       entry write and in the middle of a table load
   * - R7
     - ``sync_go`` reached every tile, so a masked-out tile ran an old
       schedule into its compute tile's memory.
     - medium
     - A tile's release needs ``sync_go``, its mask bit and its ready.
     - bench run sync: mask 0x7F, no mem7 enable during the phase
   * - R8
     - Separate clk_core and clk_axi trees with about 200 ps of skew at the
       bridge would need about 1,000 hold buffers.
     - medium
     - The clk_axi tree is built to the clk_core insertion delay at the
       bridge; skew is reported at every corner; the integration notes give
       the pin alignment window.
     - clock tree run: skew between the bridge flops of both clocks at SS and
       FF and the hold buffers on those paths
   * - R9
     - The broadcast budget holds on M4 and M6 but not on M2.
     - medium
     - Broadcast nets held to M4 and M6 by a per-net layer range.
     - placed run: remote lane 31 to ``u_tile7`` at SS after global route;
       M2 length of broadcast nets is zero
   * - R10
     - A die of an odd number of bump pitches moves the next copy's monitor
       site onto a VSS bump.
     - medium
     - Cluster origins on a 100 um grid, stated in the integration notes.
     - floorplan check in CI: die sides multiples of 50 um, keep-out centred
       on a VDD site
   * - R11
     - Latency measured at the ports includes the read and write pipelines,
       so the spread reads 1 on a design with equal register latency.
     - low
     - Latency measured in phase cycles by content, with streams starting on
       both halves.
     - bench run latency: local 2, spread 0, remote 2
   * - R12
     - Compute-tile sync ports were placed on the north and south edges.
     - low
     - No compute sync ports; the chip sync tree collects the compute tiles'
       requests elsewhere.
     - floorplan check in CI: every sync port on the east edge
   * - R13
     - Six tile chains of 583 flops left no spine chain count within the
       balance limit.
     - low
     - Tile and spine chain counts chosen together near 500 flops a chain.
     - scan check: every chain at most 600 flops, longest at most 1.1 times
       the shortest, over all cluster chains
   * - S1
     - Only release was synchronized. A core reset asserted 400 ps before a
       clk_axi edge drops ``awready`` inside the manager's input budget, so
       the manager counts a write as accepted that the slave never recorded,
       and no response comes. An AXI reset near a clk_core edge can clear
       part of the configuration master. A core reset can change memory
       enables inside the memory's setup window.
     - high
     - Both synchronizers register assertion as well as release, so every
       reset acts on whole registers at a clock edge. Ready signals are
       register outputs. The AXI slave is not cleared by the core reset and
       answers an access cut off by it with SLVERR.
     - bench run resets: core reset alone in each cycle of a transfer, one
       response per accepted access; four-state run as for R4
   * - S2
     - ``sync_req`` stayed high until the lowered ``sync_rdy`` returned, so
       a sync tree that samples the level again after its acknowledge
       records a second request.
     - medium
     - ``sync_req`` falls at the edge after ``sync_ack`` is sampled and
       stays low for an eight-cycle hold-off; the tree ignores it for two
       cycles after its acknowledge.
     - bench run sync: ``sync_req`` low from A+1 for eight cycles; the sync
       tree model flags a second request
   * - S3
     - The monitor in the keep-out has no supply stack, ground or signal path
       to the chip's voltage control, and the chip cannot route over the
       cluster later.
     - high
     - Open. The keep-out leaves no cluster VDD under the monitor's pad and
       only M6 and M7 cross it. The supply stack and the routes to cluster
       ports need the monitor's pin list, which the cluster does not have.
     - listed open in the sign-off pending list until the pin list is known
   * - S4
     - An AXI reset alone clears a participation mask held in clk_axi, so the
       next barrier releases no tile, or an empty mask raises ``sync_req``.
     - medium
     - The mask lives in clk_core behind the bridge and is cleared only by
       the core reset; an empty mask never raises ``sync_req``.
     - bench run resets: AXI reset alone in mid-phase, then the next barrier
       releases every tile; bench run sync: empty mask

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Row
     - Outcome of the covering test or run
   * - R1, R2, S1
     - the resets run passes: one response per accepted access, SLVERR where
       a core reset cuts a transfer, every landed word correct across an AXI
       reset
   * - R3
     - the grid-only estimate read 3.08% at first and 1.59% on the final
       grid; sign-off reads 1.81% on VDD and 1.96% on VSS at the top (run
       c9), and read 1.14% and 1.15% within 25 um of the missing bump on the
       same grid (run c4, c6)
   * - R4
     - the four-state reset simulation passes, and fails on a copy whose read
       enable is not reset
   * - R5
     - the scan simulation passes on the routed cluster's 59 chains (29,543
       flops, 23,346,190 bits checked, no mismatch) and on the tile's seven
   * - R6, R7, S2, S4
     - the sync run passes; it found one fault, a release by a sync_ack at
       the edge where sync_req rose, fixed in the spine's release term
   * - R8
     - clk_axi arrives 2.3 ps after clk_core at the bridge at SS and 16.2 ps
       at FF, with 77 hold buffers ahead of bridge registers (run c6)
   * - R9
     - remote lane 31 to ``u_tile7`` takes 343.5 ps from the register clock
       at SS with 211.8 ps of slack; broadcast nets keep 380 um of M2 in
       pin-access stubs, longest 3.1 um, not zero
   * - R10, R12
     - the floorplan check in CI passes: die 300 by 250 um, keep-out centred
       on the VDD site (225, 125), every sync port on the east edge
   * - R11
     - the latency run reads 2 local, spread 0, 2 remote
   * - R13
     - 59 chains of 500 to 515 flops, ratio 1.03
   * - S3
     - open, listed in the sign-off pending list

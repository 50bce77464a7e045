Design review
=============

The plan was reviewed twice before design work, each time by readers who had
no part in it and worked concrete cases through it, and the monitor site was
reviewed in the same way when it was added. Each finding below has a failing
case, its severity, the fix that the plan took or the reason for none, and
the test or run that covers it. Rows R1 to R13 come from the first review, S1
to S4 from the second and M1 to M4 from the review of the monitor site. Row B1
is a fault that the crossing check and flat timing found in the netlist, and
its fix changed the reset structure; row B2 is a miss that flat timing found
on the layout closed at 800 ps. Rows G1 and G2 come from the review of
the 1.25 GHz grade, and rows F1 to F4 from a reading of release 1.0.
Rows P1 to P7 come from the review of the power recovery, and rows H1 to H3
from a reading of release 1.1.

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
     - The cluster reserves a window for the monitor's supply stack, VSS pin
       shapes for its ground and sixteen asynchronous lines to the east edge
       (rows M1 to M4); a monitor that needs more changes the cluster's ports
       and abstract.
     - routed run and sign-off with the monitor site; listed in the sign-off
       pending list until then
   * - S4
     - An AXI reset alone clears a participation mask held in clk_axi, so the
       next barrier releases no tile, or an empty mask raises ``sync_req``.
     - medium
     - The mask lives in clk_core behind the bridge and is cleared only by
       the core reset; an empty mask never raises ``sync_req``.
     - bench run resets: AXI reset alone in mid-phase, then the next barrier
       releases every tile; bench run sync: empty mask
   * - M1
     - The monitor lines were budgeted as clk_core paths, but no cluster
       clock reaches the monitor, and only each line's delay was bounded. A
       read of ``mon_sts`` while it changes from 0x7F to 0x80 can return
       0xFF or 0x00.
     - high
     - The lines are asynchronous: a port-to-port maximum delay of 250 ps at
       SS without clock latency and no hold check, in both modes. The
       integration notes require a qualifier or a Gray-coded value that the
       receiving end synchronizes.
     - sign-off timing of both modes: the sixteen port-to-port paths within
       250 ps; the read rule in the integration notes
   * - M2
     - The bound in the shift mode named clk_core, which the shift
       constraints do not define, so they fail to read or leave the lines
       unconstrained in a signed-off mode.
     - medium
     - The port-to-port bound of M1 holds in both modes without a clock.
     - sign-off constraint checks in the shift mode: every name matches and
       every endpoint is constrained
   * - M3
     - An 8 by 8 um window on M6 and M7 takes 113 M6 and 65 M7 signal tracks
       where about 400 broadcast trunks cross the keep-out on those layers
       alone, raising their use there from about 75% to between 92% and 98%.
     - medium
     - The window is 4 by 4 um, the grid's straps stop at it, trunks that
       would cross it jog around it on M7, and a global route with the window
       in place is read before detailed routing.
     - global route of the cluster with the window: M6 and M7 use over the
       keep-out, then detailed routing with no violation
   * - M4
     - The Interface chapter says every output is driven by a register and
       is 0 in reset, while the lines pass ``mon_ctl`` to ``mon_site_ctl`` in
       the same cycle, in reset too.
     - low
     - The Interface chapter names the lines as the exception; the timing
       views carry their sixteen arcs.
     - bench: each line at 0 and 1, in reset too, checked at its far pin;
       the timing views list the sixteen arcs
   * - B1
     - Synthesis merged the test-mode reset bypasses with the reset pipeline
       into OA222 cells ahead of each tile's ``rst_n``. Their consensus term
       kept ``rst_core_n`` sensitized with ``test_mode`` at 0, so case
       analysis did not block the pin's path to the tiles. The crossing
       check needed an entry for it, and the worst flat setup path (+9.7 to
       +17.0 ps, runs c9 and c10) was this false path into ``u_tile4``.
     - medium
     - Every test-mode reset bypass (the three synchronizers, the spine's
       core reset, each tile's reset and the bridge reset) is an
       ``xch_test_mux``, a kept wrapper of one kit inverter and one AO22
       cell, so ``test_mode`` at 0 ends the pin's path at the bypass cell.
     - sign-off crossings in func without an entry for the bypass; flat
       timing of both modes with no path from ``rst_core_n`` into a tile;
       equivalence with the RTL

   * - B2
     - Flat timing of the layouts closed at 800 ps (run g4) misses hold at
       FF on the lane inputs into the spine's lane registers, by 1.6 ps in
       func and 4.2 ps in shift, where the cluster's own timing reads
       +14.8 ps. Flattened, the budgets' reference takes in the tiles'
       registers, which the clock reaches 15 ps earlier at FF and 6 ps
       earlier at SS.
     - medium
     - A scripted hold ECO stage on the routed database (``8_eco``) gives
       each lane register the least delay that reaches 5 ps of hold with
       the lane inputs timed 25 ps early, choosing from a ladder of delay
       cells in two flavours and four sizes (SLVT added as a third flavour
       in run r5), whose steps are finer than one buffer, and takes no lane register's setup at SS at 1.25 GHz below
       16 ps or below where it was (run g6). The repair on global routes
       and a buffer-only ECO had gained at most 2.8 ps (run g5).
     - flat timing at both grades (``make flat-timing``), in ``make
       signoff``

   * - G1
     - The plan scaled every port budget by 0.9 with the period, so the chip
       gave up 48.5 ps on ``lane_in``, 35.5 ps on the memory ports and 89 ps
       on AXI4-Lite. A compute tile's read path that used 340 of its 355 ps
       fails a scaled 319.5 ps, while the cluster has about 60 ps to spare on
       the same port at 800 ps.
     - high
     - The port budgets stay as specified, in ps, at both grades, and the
       whole 88.9 ps comes out of the cluster's side. The paths from the
       input pins to their first registers are the levers.
     - run g1 (the release layout timed at 800 ps, by class); sign-off of
       ``xch_cluster_1250`` with its locked budgets
   * - G2
     - The broadcast cycle estimate used 250 ps of wire, where R9 measured
       343 ps on M4.
     - low
     - The estimate is restated at about 610 ps with derate against 773 ps.
     - run g1: broadcast slack at 800 ps
   * - F1
     - The IR section of the integration notes gave VDD 16.36 mV (2.34%) and
       3.16% from the targets check as the release layout's. They were the
       figures of layout m2 in run c11, so a chip team would take VDD for
       over its limit.
     - high
     - The notes quote hand-off figures only from excerpts that
       ``make cluster-excerpts RUN=...`` writes from the hand-off's reports,
       each naming its run; the generator stops on an unparsed line or a
       missing figure.
     - run g1; CI cases with an unparsed line and a missing figure
   * - F2
     - The README said release 1.0 is tagged ``v1.0``, but the landed
       repository carries no tag.
     - low
     - The release is named by its commit, e54aa68; a tag stands only where
       a repository carries one.
     - README and the record of run c15
   * - F3
     - Flat timing of run c14 read func hold at SS +27.9 ps and shift setup
       +78.3 ps, clean builds of the same layouts +26.4 and +81.9 ps. The
       rule chose the sign-off's or the flow's netlist and parasitics by
       file dates, and c14's build had the flow's extraction of the cluster.
     - medium
     - Flat timing always reads the sign-off's export and extraction of both
       levels and stops when one is missing or its DEF is not the layout's;
       it runs at both grades.
     - run c16: every combination of files on the rebuilt release layouts;
       the rule stops on another layout's sign-off folder and on a missing
       one
   * - F4
     - The Liberty views left out the reset pins' bound and their hold
       checks, so the chip timed ``rst_core_n`` and ``rst_axi_n`` against a
       view that differed from the netlist.
     - medium
     - The views are written without the reset exceptions and carry the
       setup and hold checks at the synchronizers' first stages. The
       hand-off constraints carry the bound, one clk_core cycle of the grade,
       with its reason, and the boundary table has reset rows.
     - run g1: ``views/boundary.txt`` at both grades
   * - P1
     - Sizing judged by the tile's own timing spends boundary slack that the
       tile cannot see: with the tile's budgets 43 to 114 ps below the
       spine's measured shares, a read-back path to ``cfg_rdata`` at
       +120 ps alone has +6 ps across the boundary, and downsized to the
       tile's +31.9 ps margin it reads -82 ps at the cluster and flat while
       the tile's sign-off passes.
     - high
     - The tile's budgets are the measured shares plus 15 ps (row H1), so
       the tile is timed with the shares as its external delays after every
       change.
     - tile sign-off at both grades on the new budgets; cluster sign-off and
       flat timing at both grades, flat setup at 1.25 GHz no lower than
       +17.5 ps
   * - P2
     - Flat lane-input hold moves about 1 ps for each ps of the tile's clock
       arrival, because flat timing counts the port budgets from a mean
       arrival over the tiles' registers; a tile tree 10 ps earlier at FF
       takes flat hold from +9.0 / +6.3 ps to about -1.0 / -3.7 ps while
       both levels' sign-offs pass.
     - high
     - The tile's mean register arrival at SS and FF is reported for each
       tile layout and held at release 1.1's, or the lane hold ECO's offset
       is derived again. Clock gates clock at most 40 registers each, so
       that no gated branch deepens the tree.
     - tile insertion delay at SS and FF in the run record; flat timing in
       both modes at both grades
   * - P3
     - Threshold voltage swaps can reach almost nothing: with one layout and
       one activity per cycle at both grades, the power that does not scale
       with the clock is about 0.12 mW for the cluster against 7.2 mW
       needed.
     - medium
     - No threshold voltage lever; the recovery starts from the dynamic
       power split by group.
     - power analysis of release 1.1 at both grades (run p1)
   * - P4
     - Clock gating was counted on flops that are already gated: the 48
       schedule entry gates hold 1,920 of the tile's 3,500 flops and are
       closed at peak.
     - medium
     - Only the ungated flops that hold their value at peak, listed by unit
       from the netlist and the activity, count for the gating lever.
     - power analysis of release 1.1 (run p1): 639 such flops a tile,
       0.947 mW at 1.25 GHz
   * - P5
     - The delay cell lever started with the lane inputs, which carry the
       thinnest margins: removing a step of 2 to 10 ps breaks the flat hold
       floor of +6.3 ps in shift.
     - medium
     - The lane inputs' delay cells stay out of the recovery.
     - flat timing in both modes at both grades; cluster sign-off
   * - P6
     - The plan kept the slew limit of 0.32 ns rather than release 1.1's
       0.287 ns, while the repeater lever acts on the worst node.
     - low
     - Worst slew no higher than 0.287 ns.
     - cluster sign-off's slew figure
   * - P7
     - The 65.1 mW target was called release 1.0's figure; it is release
       1.1's at 1.125 GHz, and a target counted from a remeasured figure
       would conflict with the chip's absolute plan.
     - low
     - The target is release 1.1's 1.125 GHz power, 65.1 mW, absolute, with
       the sign-off's method unchanged.
     - the targets script's power check of the sign-off figure at 1.25 GHz
   * - H1
     - The tile's port budgets lay below the spine's measured shares on
       most groups (``lane_in`` 443 against 400 ps, ``cfg_rdata`` 514
       against 400 ps), so the tile's own sign-off was no contract for the
       cluster.
     - medium
     - Each budget is the larger of two flat readings of the share at SS
       (flow's and sign-off's extraction) plus 15 ps, rounded up to 5 ps,
       and the specification gives the derivation; both grades and shift
       keep one set of budgets in ps.
     - ``make tile-budgets`` (run p2); tile sign-off at both grades on the
       new budgets
   * - H2
     - The cluster scan simulation took 4,221 s in run g7 against 1,473 s
       in run c15, most of it in the simulator's build, and set the release
       run's length by about 35 minutes.
     - low
     - make signoff starts the cluster's scan simulation after the cluster
       layout, beside both sign-off groups, which no longer wait for it,
       and the simulator reads copies of the netlists without their fill,
       tap and decap cells.
     - run h2
   * - H3
     - The worst slew at the cluster rose from 0.246 ns (release 1.0) to
       0.287 ns at the input of ``u_spine.u_lanes.broadcast_repeater_237``.
     - low
     - The cause is a detour of 104 um under the monitor keep-out on the
       stage that crosses it, which the detail stage's global route takes
       once the repairs fill M6 over the keep-out (run h3). A repeater split
       at the keep-out's west edge shortened the stage at global route but
       moved the worst estimate to another tree, so it stays out of the flow
       until a routed run shows it.
     - run h3; cluster sign-off's slew figure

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
       grid; sign-off read 1.81% on VDD and 1.96% on VSS at the top (run
       c9) with a bench that under-reported power, and reads 1.25% on VDD
       and 1.48% on VSS on the 12.5 um mesh with the corrected power (run
       c14); it read 1.14% and 1.15% within 25 um of the missing bump on
       the earlier grid (runs c4, c6)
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
     - closed: the window, the VSS pin shapes and the sixteen lines are
       built and signed off (runs c11 and c14); the pending list is empty
   * - M1, M2
     - the sixteen lines time within 250 ps at SS in both modes (74 to
       166 ps in run c11, up to 168 ps in run c14); the sdc and constrained checks
       pass in shift (runs c11, c14); the read rule
       is in the integration notes
   * - M3
     - at global route M6 peaks at 48% of its free tracks across the
       keep-out (47% at the window's columns) and M7 at 41%; detailed
       routing ends with no violation, and the floorplan check finds no
       metal in the window (runs c11, c12)
   * - M4
     - the Interface chapter names the exception; the monitor bench run
       checks each line at 0 and 1 in and out of reset and in test mode, on
       the RTL and the final netlists; every corner's Liberty view carries
       the sixteen arcs
   * - B1
     - the crossing check passes with no entry for the bypass; flat setup
       at SS went from +17.0 ps (c10) to +44.3 ps (m1, run c11), +43.3 ps
       in runs c12 and c14, and its worst path is inside a tile;
       equivalence and RTL checks pass
   * - B2
     - fixed: flat hold at FF went from -1.6 ps (func) and -4.2 ps (shift)
       on g4 to +9.0 ps (func) and +6.3 ps (shift) on g6, for lane setup at
       SS at 1.25 GHz of +15.5 ps in the cluster's sign-off (was +17.1 ps)
       and +17.5 ps flat (was +19.5 ps); both cluster grades give SIGNOFF
       PASS on g6
   * - G1
     - confirmed: at 800 ps the release layout missed setup on ``lane_in``
       (-42.0 ps), ``sync_ack`` (-17.2 ps) and the AXI4-Lite inputs
       (-21.7 ps), and also on the bridge's core side (-27.7 ps) and the
       tiles' configuration read data into the bridge (-24.8 ps) (run g1).
       The lane registers now sit at their pins' height and the west fence
       is 20 um wide (runs g3, g4); with the lane hold ECO of run g6 the
       layouts give SIGNOFF PASS under ``xch_cluster_1250`` with its locked
       budgets (setup +15.5 ps at SS, ``lane_in`` the worst group) and
       under the other three configurations, and flat timing passes at
       both grades (row B2)
   * - G2
     - confirmed in sign, corrected in size: the broadcast paths pass at
       800 ps but keep +22.5 ps, not about 160 ps, because the register's
       clock to output is 94.5 ps, buffers stand behind it and the tile's
       lane select with its hold buffer takes more than 150 ps (run g1)
   * - F1
     - the g1 excerpts gave VDD 8.770 mV (1.25%) at (19.90, 86.40) and VSS
       10.395 mV (1.49%) at (20.33, 123.39), 1.57% and 1.86% at 1.25 times;
       both CI cases fail as they must
   * - F2
     - README and runs name the commit
   * - F3
     - the flow's cluster files with the tile's sign-off files reproduce
       c14 to the last digit, the sign-off's files of both levels give c15's
       figures, and the thread count changes nothing (run c16)
   * - F4
     - the views carry the reset pins' setup and hold checks; the bound
       reads +612.7 ps at 1.125 GHz and +523.8 ps at 1.25 GHz on the
       netlist (run g1). On the view it reads about 446 ps better at SS,
       because the model folds the clock insertion delay into the check, so
       the chip must time the bound on the hand-off netlist and SPEF; this
       stays listed as a weakness
   * - P1, H1
     - the tile closes against budgets at or above the measured shares:
       SIGNOFF PASS under ``xch_tile`` and ``xch_tile_1250`` with setup
       +108.7 / +19.8 ps and hold +10.08 ps (run p4); the cluster's
       sign-off passes at both grades (setup +81.5 / +17.6 ps) and flat
       setup at 1.25 GHz reads +23.8 ps, above the floor of +17.5 ps (run
       p4; +14.8 ps on run p3, where the cluster's tree had come out on
       RVT buffers and 30 ps later)
   * - P2
     - the tile's mean register arrival is 199.1 ps at SS and 108.7 ps at
       FF (release 1.1: 204.6 and 108.9 ps); the lane hold ECO's offset was
       derived again on each layout, 13 ps on run p3 and 21 ps on run p4,
       where the cluster's tree is back on LVT buffers and the tiles'
       registers lie 12.7 ps before the spine's in flat timing at FF; flat
       hold at FF reads +9.8 ps (func) and +10.4 ps (shift), at or above release
       1.1's +9.0 and +6.3 ps (run p4). Runs r2 and r5 derived it again, at
       29 and 21 ps
   * - P3
     - confirmed: the part that does not scale with the clock is 0.12 mW of
       the cluster's 72.3 mW (run p1)
   * - P4
     - 639 ungated flops a tile hold at peak (0.947 mW of clock pins at
       1.25 GHz); after gating 776 flops left the ungated clock and the
       tile fell from 4.763 to 3.685 mW (runs p1, p3)
   * - P5
     - no lane input delay cell was taken out for power; the ECO changed
       and added lane delay cells for the margins only, with a setup pass
       that gives back hold above its target to registers under the setup
       target (run p4: 1,318 cells changed or added in the first round, 42
       in the second)
   * - P6
     - the worst slew fell from 0.287 ns to 0.252 ns on run p3 and reads
       0.270 ns on run p4, at ``broadcast_column3_936_north``
   * - P7
     - the targets script holds the cluster's sign-off power to 65.1 mW at
       each grade and rejects release 1.1's 72.305 mW at 1.25 GHz (CI step
       targets_reject_power); run p4 reads 61.930 mW at 1.25 GHz and
       55.755 mW at 1.125 GHz (run p3: 63.944 and 57.566 mW)
   * - H2
     - the build is mostly one thread of the simulator's scheduling, about
       the square of the flop count; make signoff now runs the cluster's
       scan simulation beside both sign-off groups, and the simulator reads
       no fill cells (run h2: 3,182 s build against 3,621 s); make signoff
       also runs the tile's sign-offs beside the cluster's layout (run p4).
       The release run p6 took 155 minutes against run g7's 228: its
       cluster scan simulation (3,895 s), which starts with the cluster's
       two sign-offs (3,321 and 3,381 s), ended 514 s after the later one,
       so it still sets the run's length, by about 9 minutes against about
       35 in run g7
   * - H3
     - the 0.287 ns slew came with the 1.25 GHz layouts, not the ECO: a
       104 um detour under the keep-out (run h3); on the layouts of runs
       p3 and p4 the worst is 0.252 and 0.270 ns on other trees, with the
       keep-out crossing unchanged in the flow

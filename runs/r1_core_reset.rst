Core reset and the AXI readies (r1)
===================================

The bridge's clk_axi side took the core reset from the reset pipeline's
last stage, at an edge no earlier than the one at which the spine's and the
tiles' logic took it. A ready that the AXI4-Lite slave had registered one
clk_axi cycle before therefore stayed high with the logic behind it in
reset, and the access was accepted and answered SLVERR. The locked cluster
testbench adds a block to its resets run that raises a read or a write in
each of 12 cycles after a core reset and fails on any AXI ready from the
edge at which the unanswered ``sync_req`` falls until ``rst_core_n``
rises.

Change
------

- ``xs_reset``: a third register stands in the core reset pipeline, ahead
  of the spine's and the tiles' last stages, and the synchronizer's output
  is a port of the module.
- ``xs_bridge``: the clk_axi side's core reset flag takes the assertion
  from the synchronizer's output, ORed with the last stage's reset, so that
  its release still comes from the last stage, after the bridge's clk_core
  side has left reset.

With P the first clk_core edge that samples ``rst_core_n`` low, the
synchronizer's output is low from P+1, the clk_axi side sees the reset at
the clk_axi edge P+2 or P+3, and no ready is registered high from the next
clk_axi edge, P+4 or P+5. The logic takes the reset at P+5, one edge later
than before, so ``sync_req`` falls at P+5, within the Reset table's six
clk_core cycles from the pin to the logic and eight to the outputs. A ready
registered at P+3, where clk_axi's edges fall on P+1 and P+3, is high until
P+5 and can meet a valid at P+5; the slave then issues nothing, because
the clk_axi side is in reset, and answers SLVERR, as for a cut-off access.

The AXI reset was looked at in the same way: its clk_core copy clears the
configuration master and the bridge's clk_core side before the slave's
synchronizer clears the slave, so an access accepted in those cycles is
dropped with the rest of the AXI state, as the Reset section of the
Interface chapter states; the manager must not start an access while
``rst_axi_n`` is low (integration notes, Resets). Nothing was changed
there.

Tests
-----

- The locked testbench's resets run failed on the previous RTL (cycle
  39069: AXI ready high after the core reset reached the spine) and passes
  on the new one; all 15 items of the bench pass.
- The sign-off command's function checks (lock, design, bench, coverage,
  mutants) pass on the new RTL with the same two survivors as before, both
  in the tile (``tb/pending``).
- The four-state reset simulation passes: every control output is defined
  and low from the eighth clk_core edge.
- Synthesis of the cluster gives 1,561 registers, one more than before;
  the scan stage keeps 18 of them as plain reset flops and swaps 1,543.

Run
---

A worktree of commit 7edbe98 with an empty build folder, eight threads a
layout session, ran the steps of ``make signoff`` with ``--record`` in
place of the release bars: both levels from synthesis to GDS, the four
sign-offs, the simulations, the hand-off, flat timing at both grades and
the project's scripts::

    PASS tile_layout (48 s)
    PASS reset_x (1 s)
    PASS tile_scan_sim (228 s)
    PASS tile_signoff_1250 (1828 s)
    PASS tile_signoff (1829 s)
    PASS cluster_layout (2070 s)
    PASS cluster_scan_sim (1853 s)
    PASS cluster_signoff (2110 s)
    PASS cluster_signoff_1250 (2110 s)
    FAIL flat_timing_1125 (747 s)
    PASS handoff (861 s)
    FAIL flat_timing_1250 (382 s)
    PASS cluster_monitor_site (8 s)
    PASS cluster_chains (0 s)
    PASS targets (9 s)
    signoff: 13 passed, 2 failed

The tile's layout is that of release 1.2 (its RTL did not change): setup
+108.7 / +19.8 ps and hold +10.08 ps as on run p4; its power at peak
exchange reads 3.148 / 3.496 mW, 0.1 uW above run p4 on the new bench. All
four sign-offs gave SIGNOFF PASS. The cluster read:

.. list-table:: Cluster, run r1 against release 1.2 (run p6)
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - p6
     - r1
   * - setup at SS, 1.125 GHz (a monitor line, ``mon_sts[7]``)
     - +81.5 ps
     - +52.9 ps
   * - setup at SS, 1.25 GHz (``cfg_rdata[0]`` into the bridge)
     - +17.6 ps
     - +17.4 ps
   * - hold at FF (a scan stitch)
     - +16.4 ps
     - +15.4 ps
   * - power at peak exchange, 1.125 / 1.25 GHz
     - 55.756 / 61.931 mW
     - 55.946 / 62.142 mW
   * - worst slew
     - 0.270 ns
     - 0.260 ns
   * - IR drop at peak exchange, 1.25 GHz, VDD / VSS
     - 1.40 / 1.48%
     - 1.56 / 1.62%
   * - cell area of the top level
     - 3,020 um2
     - 3,099 um2

Flat timing failed: hold at FF in func read -0.63 ps, from ``lane_in[502]``
into ``broadcast_q[758]``, and -0.06 ps into ``broadcast_q[671]``; shift
read +0.04 ps at FF, on ``rst_core_n`` into the core synchronizer's first
stage (run r3 takes that path up), and +0.13 ps on ``broadcast_q[758]``. Flat setup at SS read +52.9 ps at 1.125 GHz and +23.3 ps at
1.25 GHz, where no lane register came within 33 ps.

Cause of the flat hold miss
---------------------------

The lane hold ECO left eight lane registers under its hold target, each
held by its setup floor. A probe on this layout compared, for all 769 lane
register inputs, the ECO's session (three corners, lane inputs timed 21 ps
early) with flat timing on the sign-off command's extraction:

.. list-table:: Flat minus ECO session, lane register inputs (ps)
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - least
     - median
     - most
   * - hold at FF, func
     - -5.17
     - -2.73
     - -1.23
   * - hold at FF, shift
     - -4.41
     - -1.97
     - -0.47
   * - setup at SS, 1.25 GHz
     - +8.05
     - +10.74
     - +15.19

The ECO's constants were measured on run p4, where flat hold read about
8 ps above the session and flat setup about 5 ps under it. On this layout
both moved by 10 to 15 ps the other way, so the setup floor of 25 ps in
the session stood for 33 ps or more flat, and stopped the hold pass on
registers with room to spare (``broadcast_q[758]``: session hold +0.86 ps
and setup +31.9 ps; flat -0.63 and +40.7 ps). The smallest sum of
flat hold and flat setup over the lane registers is 37.0 ps, room for both
a flat hold of 8.8 ps and a flat setup of 18 ps. Run r2 derives the ECO's
constants again from these readings.

The cluster's figures of this run were recorded in ``runs/signoff.csv``
and are replaced there by run r2's; the tile's stand.

Lane hold ECO derived again (r2)
================================

Run r1 missed flat hold at FF on two lane registers, because the lane hold
ECO's constants, measured on run p4, no longer matched how flat timing
reads the lanes against the ECO's session on the new layout (run r1's
record). This run sets them from run r1's readings over all 769 lane
register inputs and lays the cluster out again from run r1's routed
database: the ECO stage and after, eight threads, at commit f8c64fe. The
tile's layout, its sign-offs, the tile's scan simulation and the four-state
simulation of run r1 stand, since nothing of theirs changed.

Change
------

.. list-table:: Lane hold ECO constants (ps, in the ECO's session)
   :header-rows: 1
   :widths: 40 30 30

   * - Constant
     - runs p4 to r1
     - this run
   * - lane inputs timed early by
     - 21
     - 29
   * - hold target
     - 6
     - 6
   * - setup floor
     - 25
     - 10
   * - setup target (gives back hold above the hold target)
     - 28
     - 13

By run r1's readings, flat hold then lies at least 8.8 ps above zero and
flat setup at 1.25 GHz at least 18 ps, wherever the ECO reaches its hold
target and keeps its setup floor.

ECO
---

.. list-table:: Lane hold ECO of this run
   :header-rows: 1
   :widths: 20 40 40

   * - Round
     - hold pass
     - setup pass
   * - 1
     - 768 registers under 6 ps; 141 cells changed, 764 added, 419 left
       short
     - 137 registers under 13 ps; 58 cells changed, 108 left under the
       floor
   * - 2
     - 185 registers under 6 ps; 1 cell changed, 152 added, 73 left short
     - 316 registers under 13 ps; 211 cells changed, 240 left under the
       floor

The stitch pass put a delay cell before two scan inputs
(``egress_q[135]``, ``broadcast_q[984]``), as on run r1. A register stays
at its setup before the ECO where that was under the floor, and the
rerouting of each round moves setup too, so the lowest lane setup in the
session came out at 5.5 ps, under the floor.

Steps
-----

::

    PASS cluster_layout (1094 s)
    PASS cluster_scan_sim (1850 s)
    PASS cluster_signoff (2135 s)
    PASS cluster_signoff_1250 (2154 s)
    FAIL flat_timing_1125 (746 s)
    PASS handoff (854 s)
    FAIL flat_timing_1250 (394 s)
    PASS cluster_monitor_site (7 s)
    PASS cluster_chains (0 s)
    PASS targets (8 s)

Both cluster sign-offs gave SIGNOFF PASS (recorded, then replaced by run
r3's). The figures that moved against run r1: setup at SS at 1.25 GHz
+2.2 ps, on ``lane_in[342]`` into ``broadcast_q[598]`` (run r1: +17.4 ps on
the bridge); hold at FF +15.3 ps; power at peak exchange 56.011 and
62.215 mW; cell area of the top level 3,119 um2. Setup at 1.125 GHz
(+52.9 ps, a monitor line), the worst slew and the IR drop are as on run
r1.

Flat timing: every lane register met hold, func at FF +8.2 ps and shift at
FF +9.2 ps, and flat setup at 1.25 GHz read +16.7 ps, on ``broadcast_q[598]``.
Shift at FF missed by 0.21 ps on ``rst_core_n`` into the core
synchronizer's first stage, the path that read +0.04 ps on run r1; run r3
mends it.

The lanes' margins moved from the flat view to the cluster's own: the
cluster's sign-off reads the lane registers' setup at 1.25 GHz 14.5 ps
under flat timing, where their hold reads higher, since its budgets count
from the spine's mean clock arrival and not the tiles'. The hand-off's
constraints and views carry the cluster's own figure.

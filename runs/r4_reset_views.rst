Core reset's two views laid out (r4)
====================================

The bridge's clk_axi side took one early view of the core reset, from the
core synchronizer's output, for the offer of ready and for the answer, the
issue and the request toggle alike. The answer then went out as SLVERR up
to three clk_axi edges before the spine's logic took the reset, so a write
whose tile acknowledge the spine took at P+2 to P+4 (P the first clk_core
edge that samples ``rst_core_n`` low; the logic takes the reset at P+5) was
refused although it had taken effect. The locked cluster testbench's
resets run now moves a core reset across a schedule write to an idle tile,
and it failed on that RTL (cycle 41886: a write acknowledged at edge 41850,
before the core reset reached the spine at 41851, answered SLVERR).

Change
------

``xs_bridge`` registers two views of the core reset on clk_axi. The late
view, from the reset pipeline's last stage alone, drives the slave's
answer, its issue and the bridge's request toggle, as on release 1.2. The
early view, the synchronizer's output ORed with the last stage, goes to
``xs_axi``'s offer of ready alone. The resets run passes, and the sign-off
command's lock, design, bench, coverage and mutants checks pass. The added
register changes the default mutant draw, which now leaves one survivor
(mutant 4, the tile's staging load). Synthesis of the cluster gives 1,562
registers, one more than run r1, and the scan stage swaps 1,544 of them.

Run
---

A worktree of commit 38e263e, with an empty cluster build and the tile's
build, sign-offs and simulations of run r1, whose inputs did not change,
eight threads a layout session. The cluster was laid out from synthesis;
the four-state reset simulation passed. The cluster's sign-offs were
stopped once the layout's lanes were seen to fail::

    PASS reset_x (0 s)
    PASS cluster_layout (1970 s)

The ECO left all 768 lane registers short of its hold target, in both
rounds (run r1: 419 and 73), and its session read the lanes' setup at SS
at 1.25 GHz down to -0.46 ps. Flat timing on the flow's extraction, which
reads about 1 ps above the sign-off command's extraction on run r3's
layout, gave:

.. list-table:: Flat timing on the flow's extraction
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - r3
     - r4
   * - hold at FF, func (a lane register)
     - +8.5 ps
     - -3.9 ps (``lane_in[609]`` into ``broadcast_q[865]``)
   * - hold at FF, shift
     - +10.2 ps
     - -2.3 ps
   * - setup at SS, 1.25 GHz
     - -
     - +15.5 ps

Cause
-----

The new placement gave a clock tree 35 ps later than run r1's: clk_core's
latency runs from 280.7 to 502.9 ps at the tree stage (run r1: 243.6 to
470.4 ps), with 62 leaf buffers of up to 33 sinks (70 of up to 30). The
mean arrival over the spine's registers, from which the port budgets
count, moved 34 ps at SS and 13 ps at FF, the lane registers only 20 and
9 ps. The clock stage's hold repair therefore put about two more delay
cells on each lane path, and the lanes' window between setup at SS at
1.25 GHz and hold at FF narrowed. On the routed database, before the ECO,
in the ECO's session with the lane inputs on their budget:

.. list-table:: Lane register inputs before the ECO (769)
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - r1
     - r4
   * - setup at SS, 1.25 GHz, least / median
     - +15.0 / +50.1 ps
     - +2.6 / +23.8 ps
   * - hold at FF, least / median
     - +10.6 / +15.0 ps
     - +12.7 / +23.0 ps
   * - least sum of setup and hold
     - 44.6 ps
     - 33.0 ps
   * - cells on the path, mean
     - 2.17
     - 4.16
   * - register clock arrival at SS, median
     - 488.0 ps
     - 511.2 ps

Flat, the least sum over the lane registers after the ECO was 27.3 ps,
against 37.0 ps on run r1. The ECO's constants no longer fitted either.
Against its session, flat hold read 7.2 ps higher with the lane inputs
29 ps early (run r1: 2.8 to 6.8 ps), flat setup 15.9 ps higher (run r1:
8.0 to 15.2 ps) and the cluster's own setup at 1.25 GHz 4.9 ps higher, each
within 0.2 ps over the registers. The setup floor of 10 ps thus stood for
about 15 ps of the cluster's own setup, which this layout's lanes did not
have, and blocked the hold pass.

Run r5 lays the ECO again on this routed database, with a ladder that
holds SLVT delay cells and constants derived from these readings.

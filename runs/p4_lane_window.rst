Margins of the power recovery (p4)
==================================

Run p3 kept the power target but lost margins of release 1.1 at the lane
inputs and went over the tile's utilization. This run finds the causes,
builds both levels again from synthesis at 800 ps with eight threads a
layout session, and signs both off under the four configurations.

Causes
------

- The tile's hold repair had only BUFx2 (the fractional sizes are barred
  for the layout), and the input hold repair of run p3 took it to 1,259
  hold buffers, 97.6 um2, against 872 in release 1.1. The tile stood at
  54.57% utilization, over the 54.5% that the targets script allows.
- With the new tile's views the tree builder chose the RVT family and a
  37.5 ps slew aim for the cluster's tree (33.1 ps and LVT on release 1.1),
  and the tree came out 30 ps later, 282 to 500 ps. A lane input's budget
  counts from a reference register whose clock shares most of that tree
  with the lane registers, and the timer removes no pessimism between the
  two, so every ps of shared tree costs the derates' 10% of it on setup and
  on hold.
- The ECO and the flow's repairs time the lanes in the layout sessions,
  with three corners loaded, and these take another reference register for
  the lane budgets than a one-corner session of OpenSTA on the same netlist
  and extraction, as the sign-off command's timing is:
  ``broadcast_q[1011]`` with its clock at 469.6 ps at SS against
  ``broadcast_q[325]`` at 479.2 ps. The layout session read the lane setup
  at SS 9.7 ps higher, and the hold at FF 0.45 ps higher. The ECO's setup
  floor of 16 ps on run p3 therefore stood for about 6 ps at sign-off.

.. list-table:: The same lane registers, routed database before the ECO,
   flow's extraction (ps)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - three corners
     - one corner
     - flat, one corner
   * - setup at SS at 1.25 GHz, ``broadcast_q[613]``
     - +20.42
     - +10.70
     - +15.94
   * - hold at FF, ``broadcast_q[1007]``, func
     - +15.80
     - +15.35
     - +2.63

Changes
-------

- Tile route stage: the hold repair takes HB1xp67 to HB4xp67 as well. The
  tile has 1,216 hold cells of 79.9 um2, and the repair also resized 741 of
  the 1,149 input port buffers to delay cells. Utilization is 53.89%.
- Cluster clock stage: the tree is built from the LVT buffers BUFx3 to
  BUFx24, with BUFx8 at the root and a 33 ps slew aim, as release 1.1's
  tree came out. Its latency is 251 to 469 ps before routing.
- Lane hold ECO: the offset is derived again on this layout (below), the
  setup floor is corrected for the three-corner session, a register under
  the setup target gives back the hold that it has above the hold target on
  the last two delay cells of its path (the shift mode's kept hold cells
  among them), and a second round mends what the first round's rerouting
  moved.
- make signoff lays out the cluster beside the tile's sign-offs and
  simulations.

Offset of the lane hold ECO
---------------------------

On the routed database before the ECO, each lane register's hold at FF read
12.71 ps lower flat than in the cluster's own timing (func) and 9.13 ps
lower in shift, where shift read 3.26 ps under func, so both modes lie
12.4 to 12.7 ps under the cluster's func figure. Flat setup at SS read
5.24 ps above the cluster's one-corner figure. The mean arrivals were
272.1 ps (cluster) and 261.5 ps (flat) at FF, 448.9 and 439.6 ps at SS.
With the offset at 21 ps and the hold target at 6 ps in the three-corner
session, a lane register's flat hold is about 13.8 ps on the flow's
extraction; with the setup floor at 25 ps and the setup target at 28 ps,
flat setup is about 20.5 ps or more.

.. list-table:: Lane hold ECO
   :header-rows: 1
   :widths: 40 30 30

   * - Round
     - hold pass
     - setup pass
   * - 1
     - 612 registers under 6 ps; 204 cells changed, 487 added, 10 left
       short
     - 89 registers under 28 ps; 158 cells changed, 1 left short
   * - 2
     - 9 cells changed, 8 left short
     - 22 registers under 28 ps; 33 cells changed, none left short

Power
-----

The sign-off command's power at peak exchange, on the locked testbench's
workload with release 1.1's settings:

.. list-table:: Power at peak exchange (mW)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Level
     - 1.125 GHz, p3
     - 1.125 GHz, p4
     - 1.25 GHz, p3
     - 1.25 GHz, p4
   * - tile
     - 3.318
     - 3.148
     - 3.685
     - 3.496
   * - cluster (eight tiles and the top level)
     - 57.566
     - 55.755
     - 63.944
     - 61.930

In the tile this run changes only the hold repair's cells: 1,216 hold
cells, most of them delay cells, in place of 1,259 BUFx2 and BUFx4, and
741 of the input port buffers resized to delay cells. The tile fell by
0.19 mW at 1.25 GHz, and the cluster is 3.2 mW under the 65.1 mW target.

Margins
-------

.. list-table:: Sign-off and flat figures, release 1.1 (g7), run p3 and
   this run
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - g7
     - p3
     - p4
   * - tile setup at SS, 1.125 / 1.25 GHz
     - +120.8 / +31.9 ps
     - +113.9 / +25.0 ps
     - +108.7 / +19.8 ps
   * - tile hold at FF
     - +9.35 ps
     - +10.55 ps
     - +10.08 ps
   * - tile mean register arrival, SS / FF
     - 204.6 / 108.9 ps
     - 200.0 / 109.4 ps
     - 199.1 / 108.7 ps
   * - cluster clock latency (sign-off)
     - 480 ps
     - 511 ps
     - 468 ps
   * - cluster setup at SS, 1.125 / 1.25 GHz
     - +104.4 / +15.5 ps
     - +97.1 / +8.3 ps
     - +81.5 / +17.6 ps
   * - cluster hold at FF
     - +13.9 ps
     - +11.0 ps
     - +11.7 ps
   * - flat setup at SS, 1.125 / 1.25 GHz
     - +106.4 / +17.5 ps
     - +103.7 / +14.8 ps
     - +81.5 / +23.8 ps
   * - flat hold at FF, func / shift
     - +9.0 / +6.3 ps
     - +5.7 / +4.8 ps
     - +9.8 / +10.4 ps
   * - flat hold at SS, func / shift
     - -
     - - / +3.0 ps
     - +12.3 / +5.9 ps
   * - worst slew at the cluster
     - 0.287 ns
     - 0.252 ns
     - 0.270 ns
   * - tile utilization
     - 54.24%
     - 54.57%
     - 53.89%
   * - SLVT share, tile / top level / cluster
     - 1.09 / 8.89 / 2.55%
     - 3.65 / 8.14 / 4.50%
     - 7.89 / 8.66 / 8.03%

The worst setup at 1.125 GHz, at the cluster and flat, is the monitor
lines' port-to-port bound of 250 ps, not a clocked path. The cluster's
worst hold is a scan stitch between two lane registers, the same kind of
path as release 1.1's. All four configurations give SIGNOFF PASS, recorded
in ``runs/signoff.csv``. The scan simulation checked 23,359,102 bits of
the 59 chains (29,567 flops) with no mismatch; its build took 68 minutes
beside the two cluster sign-offs and its run 10 minutes. The four-state
reset simulation, the tile's scan simulation, the monitor site check, the
chains and the targets script (19 of 19) passed, and the hand-off was
rebuilt at both grades.

Open
----

- Cluster hold at FF is +11.7 ps against release 1.1's +13.9 ps, on the
  scan stitch from ``broadcast_q[656]`` to ``broadcast_q[816]``. The clock
  stage repairs these stitches with 10 ps in hand, and no later stage
  revisits them.
- The ECO's setup floor is corrected by a figure measured on this layout
  (9.7 ps). The flow's earlier repairs time the lanes in three-corner
  sessions too, with the same bias, and are not corrected.
- The delay cell ladder's steps cost about 2.4 ps of setup at SS for each
  ps of hold at FF, so a few lane registers (``broadcast_q[722]``,
  ``broadcast_q[562]``) stay under the ECO's hold target although their
  setup is well above the floor.
- The tile's SLVT share rose from 3.65% to 7.89%, within the 28% limit,
  mostly by the 431 SLVT delay cells that the hold repair chose.
- This run's steps were run one by one in the build of the layouts, not by
  ``RELEASE=1 make signoff`` from a clean checkout.

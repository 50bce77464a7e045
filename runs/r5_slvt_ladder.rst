Lane ladder with SLVT delay cells (r5)
======================================

Run r4's layout narrowed the lane registers' window between hold at FF and
setup at SS at 1.25 GHz by about 10 ps, and the ECO, with constants
derived on run r1, left every lane register short of hold (run r4's
record). This run lays the ECO again on run r4's routed database, at
commit d477cd8, eight threads.

Change
------

The delay cells that the clock stage's hold repair puts on the lane paths
are RVT, whose delay at SS is 1.95 times their delay at FF. The ECO's
ladder now holds the SLVT flavour beside LVT and RVT:

.. list-table:: Delay at SS over delay at FF, at 10 ps input slew and 0.72 fF
   :header-rows: 1
   :widths: 28 24 24 24

   * - Cell
     - RVT
     - LVT
     - SLVT
   * - ``HB1xp67``
     - 1.91
     - 1.77
     - 1.69
   * - ``HB4xp67``
     - 1.98
     - 1.78
     - 1.65
   * - ``BUFx2``
     - 1.90
     - 1.76
     - 1.67

The ECO's constants follow run r4's readings against its session: the
lane inputs are timed 21 ps early (was 29), the setup floor is 2 ps (was
10) and the setup target 5 ps (was 13); the hold target stays 6 ps.

ECO
---

.. list-table:: Lane hold ECO of this run
   :header-rows: 1
   :widths: 20 40 40

   * - Round
     - hold pass
     - setup pass
   * - 1
     - 748 registers under 6 ps; 604 cells changed, 162 added, 1 left
       short
     - 87 registers under 5 ps; 155 cells changed, none under the floor
   * - 2
     - 6 registers under 6 ps; 5 cells changed, 1 left short
     - 73 registers under 5 ps; 125 cells changed, none under the floor

The stitch pass put a delay cell before one scan input
(``broadcast_q[920]``, 12.60 to 22.59 ps), and the reset pin pass found
no first stage under its target. The register left short,
``broadcast_q[930]``, reads 2.15 ps of hold in the session. Its path holds
two ``BUFx4`` cells, which are not in the ladder, and one ``HB1xp67``, a
hold cell of the shift stage that is kept from change, so the ECO could
only add a cell with nothing to trade against it, and the smallest one
costs more setup than the register has above its floor. The top
level's SLVT share rose from 8.60% (run r3) to 11.18%.

Against the session, on this database, flat hold at FF read 0.3 ps lower
(lane inputs 21 ps early), flat setup at 1.25 GHz 15.9 ps higher and the
cluster's own setup 4.0 ps higher, each within 0.1 ps over the registers.

Run
---

The steps of ``make signoff`` from the ECO stage on, with ``--record``.
The cluster's first sign-offs failed on the check ``levels`` alone: the
tile's sign-off reports of run r1 read the RTL before the change, whose
spine files had changed since. The tile's sign-offs were run again on the
same tile layout, with the same figures as run r1, and then the cluster's
sign-offs, the hand-off, flat timing and the project's scripts::

    PASS xch_tile, xch_tile_1250 (about 1500 s each)
    PASS cluster_signoff (1905 s)
    PASS cluster_signoff_1250 (1908 s)
    PASS handoff (540 s)
    FAIL flat_timing_1125 (666 s)
    FAIL flat_timing_1250 (363 s)
    PASS cluster_monitor_site (6 s)
    PASS cluster_chains (0 s)
    PASS targets (8 s)

All four sign-offs gave SIGNOFF PASS. Flat hold at FF in func missed by
0.26 ps on ``broadcast_q[930]``, the register that the ECO left short::

    u_spine.u_lanes.broadcast_q[930]$_DFF_P_/D  329.82  329.56  -0.26 (VIOLATED)
    u_spine.u_lanes.broadcast_q[759]$_DFF_P_/D  327.74  328.97   1.23 (MET)
    u_spine.u_lanes.broadcast_q[564]$_DFF_P_/D  326.09  327.42   1.33 (MET)

On the flow's extraction the same registers read +1.9, +5.5 and +5.7 ps,
so the sign-off command's extraction reads these lanes up to 4.3 ps lower,
not the 1 ps of run r3 on which the constants counted.

.. list-table:: Cluster and flat figures, run r3 and this run
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - r3
     - r5
   * - cluster setup at SS, 1.125 GHz (a monitor line)
     - +52.9 ps
     - +84.4 ps (``mon_sts[2]``)
   * - cluster setup at SS, 1.25 GHz (a lane register)
     - +0.5 ps
     - +8.5 ps (``lane_in[38]`` into ``broadcast_q[294]``)
   * - cluster hold at FF (a scan stitch)
     - +15.3 ps
     - +15.8 ps
   * - flat setup at SS, 1.125 / 1.25 GHz
     - +52.9 / +16.5 ps
     - +84.4 / +21.9 ps
   * - flat hold at FF, func / shift
     - +7.4 / +9.6 ps
     - -0.26 / +2.4 ps
   * - flat hold in shift at SS
     - +13.2 ps
     - +20.6 ps
   * - power at peak exchange, 1.125 / 1.25 GHz
     - 56.011 / 62.214 mW
     - 56.267 / 62.499 mW
   * - worst slew
     - 0.260 ns
     - 0.242 ns
   * - SLVT share of the top level's cells
     - 8.60%
     - 11.18%
   * - cell area of the top level
     - 3,119 um2
     - 3,092 um2

The scan simulation checked 23,359,627 bits of the 59 chains (29,568
flops) with no mismatch. The figures of this run were recorded in
``runs/signoff.csv`` and are replaced there by run r6's. Run r6 lets the
hold pass change the kept cells and times the lane inputs 24 ps early.

Kept hold cells in the lane ECO (r6)
====================================

Run r5 signed off both levels at both grades, and flat hold at FF missed
by 0.26 ps on ``broadcast_q[930]``, the one lane register that the ECO
left under its hold target (run r5's record). Its path holds a hold cell
of the shift stage that is kept from repair, which the hold pass did not
change. On that layout the sign-off command's extraction also read flat
hold on the lane registers up to 4.3 ps under the flow's.

Change
------

- The hold pass changes the kept hold cells on a lane path, and the cell
  ahead of an added one, as the setup pass already did, and keeps them
  again.
- The lane inputs are timed 24 ps early in the ECO's session (was 21), for
  about 3 ps more flat hold where the setup floor allows it.

Run
---

Run r4's routed database, with the ECO stage and the steps after it of
``make signoff``, at commit 4344282, eight threads. The tile's layout and
its sign-offs of run r5 stand::

    PASS cluster_layout (799 s)
    PASS cluster_scan_sim (1620 s)
    PASS cluster_signoff (1921 s)
    PASS cluster_signoff_1250 (1940 s)
    PASS flat_timing_1125 (588 s)
    PASS handoff (701 s)
    PASS flat_timing_1250 (353 s)
    PASS cluster_monitor_site (6 s)
    PASS cluster_chains (0 s)
    PASS targets (8 s)
    signoff: 10 passed, 0 failed

Every step passed.

.. list-table:: Lane hold ECO of this run
   :header-rows: 1
   :widths: 20 40 40

   * - Round
     - hold pass
     - setup pass
   * - 1
     - 766 registers under 6 ps; 1,044 cells changed, 29 added, 1 left
       short
     - 298 registers under 5 ps; 530 cells changed, 15 left under 5 ps
   * - 2
     - 34 cells changed, 4 added, 9 left short
     - 127 registers under 5 ps; 185 cells changed, 24 left under 5 ps

The stitch pass put a delay cell before ``broadcast_q[920]``'s scan input
(12.43 to 22.54 ps), and the reset pin pass found no first stage under
its target.

Lines from the four sign-off reports (the tile's of run r5)::

    SIGNOFF PASS xch_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS xch_tile_1250: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS xch_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS xch_cluster_1250: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The record check is not applicable because ``--record`` wrote the
figures.

.. list-table:: Cluster and flat figures, runs r3, r5 and this run
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - r3
     - r5
     - r6
   * - cluster setup at SS, 1.125 GHz (a monitor line)
     - +52.9 ps
     - +84.4 ps
     - +84.4 ps (``mon_sts[2]``)
   * - cluster setup at SS, 1.25 GHz (a lane register)
     - +0.5 ps
     - +8.5 ps
     - +4.6 ps (``lane_in[706]`` into ``broadcast_q[962]``)
   * - cluster hold at FF (a scan stitch)
     - +15.3 ps
     - +15.8 ps
     - +15.8 ps
   * - flat setup at SS, 1.125 / 1.25 GHz
     - +52.9 / +16.5 ps
     - +84.4 / +21.9 ps
     - +84.4 / +17.1 ps
   * - flat hold at FF, func / shift
     - +7.4 / +9.6 ps
     - -0.26 / +2.4 ps
     - +5.1 / +7.0 ps (``broadcast_q[518]``)
   * - flat hold in shift at SS
     - +13.2 ps
     - +20.6 ps
     - +20.5 ps
   * - power at peak exchange, 1.125 / 1.25 GHz
     - 56.011 / 62.214 mW
     - 56.267 / 62.499 mW
     - 56.278 / 62.512 mW
   * - worst slew
     - 0.260 ns
     - 0.242 ns
     - 0.242 ns
   * - IR drop at 1.25 times peak exchange, 1.25 GHz, VDD / VSS
     - 2.180 / 2.307%
     - 1.910 / 2.210%
     - 1.910 / 2.215%
   * - SLVT share of the top level's cells
     - 8.60%
     - 11.18%
     - 12.10%
   * - cell area of the top level
     - 3,119 um2
     - 3,092 um2
     - 3,092 um2

The scan simulation checked 23,359,627 bits of the 59 chains (29,568
flops) with no mismatch. The lane registers now keep at least +5.1 ps of
flat hold at FF, against +1.2 ps on run r5 apart from its miss, and their
setup at 1.25 GHz in the cluster's own timing fell from +8.5 to +4.6 ps,
on registers that the hold pass gave more hold than its target asked
(``broadcast_q[484]``: 12.8 ps of hold in the session, against 6).

The README, the integration notes and the hand-off excerpts in
``doc/handoff`` (``make cluster-excerpts RUN=r6``) quote this run, and the
README's picture is drawn from this run's layout.

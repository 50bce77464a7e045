Reset pins' hold in shift (r3)
==============================

Run r2 met flat hold on every lane register but missed flat hold in shift
at FF by 0.21 ps on ``rst_core_n`` into the core synchronizer's first stage
(+0.04 ps on run r1). In shift both clock trees carry scan_clk, and the
reset pins' budget counts from its mean arrival; the shift stage repairs
the reset pins at placement against a minimum input delay 20 ps below the
budget's, and no later stage revisits them, since the functional mode times
no hold on these pins. The path has one delay cell from that repair. On run
r2's layout a probe timed it in the ECO's kind of session, with the reset
pins clocked from clk_core's reference and the functional hold exception
taken off: +23.66 ps at FF on the flow's extraction, against -0.21 ps flat
on the sign-off command's, 23.9 ps lower.

Change
------

The ECO's second round, after the stitch pass, times the reset pins for
hold 24 ps early in that way and puts one delay cell
(``HB1xp67_ASAP7_75t_L``) before each synchronizer first stage under 6 ps,
then restores the functional constraints. One stage qualified::

    reset hold ECO: 1 first stages under 6 ps
    reset hold ECO: u_spine.u_reset.u_core_sync.first_stage$_DFF_P_/D -0.37 to 11.02 ps

The pins' functional bound, which ignores clock latency, read about 600 ps
of slack at SS on that path before the change. Everything else in the ECO
is as on run r2, and its lane and stitch passes made the same choices.

Run
---

Run r2's build from the ECO stage on, at commit 82cf931, eight threads:
the ECO, the final database and GDS, the cluster's two sign-offs with
``--record`` beside the cluster's scan simulation, the hand-off beside flat
timing, and the project's scripts (later commits change only comments in
the ECO's script). The tile's layout, sign-offs and simulations of run r1
stand::

    PASS cluster_layout (1156 s)
    PASS cluster_scan_sim (2453 s)
    PASS cluster_signoff (2515 s)
    PASS cluster_signoff_1250 (2527 s)
    PASS flat_timing_1125 (878 s)
    PASS handoff (941 s)
    PASS flat_timing_1250 (484 s)
    PASS cluster_monitor_site (7 s)
    PASS cluster_chains (0 s)
    PASS targets (8 s)
    signoff: 10 passed, 0 failed

Every step passed. Lines from the two sign-off reports::

    SIGNOFF PASS xch_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS xch_cluster_1250: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The record check is not applicable because ``--record`` wrote the
figures; the tile's two runs of run r1 passed in the same way.

.. list-table:: Cluster and flat figures, release 1.2 (run p6) and this run
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - p6
     - r3
   * - cluster setup at SS, 1.125 GHz (a monitor line, ``mon_sts[7]``)
     - +81.5 ps
     - +52.9 ps
   * - cluster setup at SS, 1.25 GHz
     - +17.6 ps
     - +0.5 ps (``lane_in[342]`` into ``broadcast_q[598]``)
   * - cluster hold at FF (a scan stitch)
     - +16.4 ps
     - +15.3 ps
   * - flat setup at SS, 1.125 / 1.25 GHz
     - +81.5 / +23.8 ps
     - +52.9 / +16.5 ps
   * - flat hold at FF, func / shift
     - +9.8 / +10.4 ps
     - +7.4 / +9.6 ps (lane registers)
   * - flat hold in shift at SS
     - +5.9 ps
     - +13.2 ps
   * - power at peak exchange, 1.125 / 1.25 GHz
     - 55.756 / 61.931 mW
     - 56.011 / 62.214 mW
   * - worst slew
     - 0.270 ns
     - 0.260 ns
   * - IR drop at 1.25 times peak exchange, 1.25 GHz, VDD / VSS
     - 1.986 / 2.111%
     - 2.180 / 2.307%
   * - SLVT share of the top level's cells
     - 8.66%
     - 8.60%
   * - monitor lines, port to port at SS
     - up to 171.1 ps
     - up to 195.8 ps
   * - cell area of the top level
     - 3,020 um2
     - 3,119 um2

The scan simulation checked 23,359,102 bits of the 59 chains (29,567
flops) with no mismatch. The reset pin's path now reads +11.0 ps in the
ECO's session and is no longer among the worst flat paths in shift at FF.

The lane registers' setup at 1.25 GHz reads 16.0 ps lower in the cluster's
own timing than flat (``broadcast_q[598]``: +0.5 against +16.5 ps), and
their hold at FF 23.7 ps higher (every lane register alike, in a probe of
the cluster's own timing with the tile's Liberty view against flat timing,
func). The ECO, which gives them the hold that flat timing needs, leaves
the cluster's own setup at 1.25 GHz at +0.5 ps; it is positive, but it is
the thinnest margin of the layout and the README lists it.

The README, the integration notes and the hand-off excerpts in
``doc/handoff`` (``make cluster-excerpts RUN=r3``) quote this run and run
r1's tile, and the README's picture is drawn from this run's layout.

Release 1.1 from a clean checkout (g7)
======================================

``RELEASE=1 make signoff`` ran in a fresh clone of commit 8374f6d, inside
the project's folder so that the sign-off command compared the locked
limits, with an empty build folder and 8 threads a layout session. It
builds both levels to GDS, runs the whole sign-off command on each level
under both grades' configurations with the release bars (nothing may be
open, and every figure is compared with ``runs/signoff.csv``), writes both
levels' hand-off, times both levels flat at both grades and runs the
project's own scripts::

    PASS tile_layout (92 s)
    PASS cluster_layout (2945 s)
    PASS reset_x (1 s)
    PASS tile_scan_sim (373 s)
    PASS tile_signoff (2160 s)
    PASS tile_signoff_1250 (2210 s)
    PASS cluster_scan_sim (4221 s)
    PASS cluster_signoff (4020 s)
    PASS cluster_signoff_1250 (4038 s)
    PASS flat_timing_1125 (1465 s)
    PASS handoff (1596 s)
    PASS flat_timing_1250 (777 s)
    PASS cluster_monitor_site (14 s)
    PASS cluster_chains (1 s)
    PASS targets (17 s)
    signoff: 15 passed, 0 failed

Lines from the four sign-off reports::

    PASS  lock         3 of 3 items passed
    PASS  slack        30 of 30 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        1 of 1 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS xch_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  lock         3 of 3 items passed
    PASS  slack        30 of 30 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        1 of 1 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS xch_tile_1250: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  lock         3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        6 of 6 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS xch_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  lock         3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        6 of 6 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS xch_cluster_1250: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every step passed, in 228 minutes. All four sign-off runs passed their
record check against ``runs/signoff.csv`` and the lock comparison. The
clean build's final DEF files equal those of runs g4 (tile) and g6
(cluster) byte for byte, every sign-off figure equals theirs but the
simulators' run times, flat timing gave the same summaries (hold at FF
+9.0 ps func and +6.3 ps shift, setup at SS +106.4 ps at 1.125 GHz and
+17.5 ps at 1.25 GHz), and the hand-off excerpts of both runs agree line
for line. The scan simulation checked 23,346,190 bits of the 59 chains
(29,543 flops) with no mismatch; the targets script passed its 17 checks.
The README, the integration notes and the hand-off excerpts in
``doc/handoff`` (``make cluster-excerpts RUN=g7``) quote this run.

The cluster's scan simulation took 4,221 s, most of it in the simulator's
build of the flattened netlist, against 1,473 s in release 1.0's run c15;
the cluster's sign-offs wait for it, since ``make signoff`` runs it beside
the tile's sign-offs, so it set the run's length by about 35 minutes. Its
cause was not looked into.

Release 1.1 is commit 8374f6d. The landed repository carries no tag, so
the release is named by its commit, as release 1.0 is.

Release 1.2 from a clean checkout (p6)
======================================

``RELEASE=1 make signoff`` ran in a fresh clone of commit 12a347e, inside
the project's folder so that the sign-off command compared the locked
limits, with an empty build folder and 8 threads a layout session. It
builds both levels to GDS, runs the whole sign-off command on each level
under both grades' configurations with the release bars (nothing may be
open, and every figure is compared with ``runs/signoff.csv``), writes both
levels' hand-off, times both levels flat at both grades and runs the
project's own scripts::

    PASS tile_layout (79 s)
    PASS reset_x (0 s)
    PASS tile_scan_sim (234 s)
    PASS tile_signoff (2536 s)
    PASS tile_signoff_1250 (2613 s)
    PASS cluster_layout (3446 s)
    PASS cluster_signoff (3321 s)
    PASS cluster_signoff_1250 (3381 s)
    PASS cluster_scan_sim (3895 s)
    PASS flat_timing_1125 (1027 s)
    PASS handoff (1229 s)
    PASS flat_timing_1250 (638 s)
    PASS cluster_monitor_site (9 s)
    PASS cluster_chains (0 s)
    PASS targets (12 s)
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

Every step passed, in 155 minutes (run g7: 228). All four sign-off runs
passed their record check against ``runs/signoff.csv`` and the lock
comparison. The clean build's final DEF files equal those of runs p4
(tile) and p5 (cluster) byte for byte, and every sign-off figure equals
theirs: setup at SS +108.7 / +19.8 ps at the tile and +81.5 / +17.6 ps at
the cluster (1.125 / 1.25 GHz), hold at FF +10.08 ps and +16.4 ps, power
at peak exchange 55.756 mW at 1.125 GHz and 61.931 mW at 1.25 GHz, worst
slew 0.270 ns. Flat timing read setup at SS +81.5 ps at 1.125 GHz and
+23.8 ps at 1.25 GHz, hold at FF +9.8 ps (func) and +10.4 ps (shift), and
hold in shift at SS +5.9 ps, as on run p4. The scan simulation checked
23,359,102 bits of the 59 chains (29,567 flops) with no mismatch; the
targets script passed its 19 checks, the power target among them. The
README, the integration notes and the hand-off excerpts in ``doc/handoff``
(``make cluster-excerpts RUN=p6``) quote this run, and the README's
picture is drawn from its layout.

The cluster's scan simulation starts with the cluster's two sign-offs and
ended 514 s after the later of them, so it set the run's length by about
9 minutes (run g7: about 35).

Release 1.2 is commit 12a347e. The landed repository carries no tag, so
the release is named by its commit, as releases 1.0 and 1.1 are.

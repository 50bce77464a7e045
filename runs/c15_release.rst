Release 1.0 from a clean checkout (c15)
=======================================

``RELEASE=1 make signoff`` ran in a fresh clone of the release commit
e54aa68, inside the project's folder so that the sign-off command compared
the locked limits, with an empty build folder. It builds both levels to
GDS, runs the whole sign-off command on each with the release bars (nothing
may be open, and every figure is compared with ``runs/signoff.csv``),
writes both levels' hand-off and runs the project's own scripts::

    PASS tile_layout (54 s)
    PASS tile_signoff (1290 s)
    PASS cluster_layout (993 s)
    PASS cluster_signoff (3556 s)
    PASS handoff (609 s)
    PASS cluster_monitor_site (7 s)
    PASS tile_scan_sim (149 s)
    PASS cluster_scan_sim (1473 s)
    PASS reset_x (0 s)
    PASS flat_timing (592 s)
    PASS cluster_chains (0 s)
    PASS targets (7 s)
    signoff: 12 passed, 0 failed

Lines from the two sign-off reports::

    PASS  lock         2 of 2 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        30 of 30 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        1 of 1 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS xch_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  lock         2 of 2 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        6 of 6 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS xch_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

CI's command, ``.ci/run``, ran on another fresh clone of e54aa68 with an
empty ``HOME`` and a bare environment, and passed its 14 steps in 387 s.

Every step passed, in 146 minutes. Both sign-off runs passed their record
check against ``runs/signoff.csv`` and the lock comparison, so the layout
figures are those of runs t6 and c14: the release commit changes no input
of either layout. The scan simulation checked 23,346,190 bits of the 59
chains (29,543 flops) with no mismatch. Flat timing met setup +43.3 ps at SS
and hold +9.4 ps (func) and +11.1 ps (shift) at FF, as in c14; its hold at
SS (+26.4 ps func) and shift setup at SS (+81.9 ps) read 1.6 ps and 3.5 ps
away from c14's figures (+27.9 and +78.3 ps), which the record check does not
cover, and whose cause was not looked into. The release is commit e54aa68. The landed repository carries no tag, so
the release is named by its commit, and a tag ``v1.0`` stands only where a
repository carries one.

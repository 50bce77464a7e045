Sign-off from a clean checkout (c10)
====================================

``make signoff`` ran twice in a fresh clone with an empty build folder. It
builds both levels to GDS, runs the whole sign-off command on each, writes
both levels' hand-off and then runs the project's own scripts.

The first run was of commit 7955b09, the state of c8, before the scan
bench's build change and the input hold repair. It reproduced that state
exactly: both sign-off runs passed, the cluster's against the figures
recorded in ``runs/signoff.csv``, and flat timing failed again at -2.498 ps
(func) and -3.124 ps (shift) at FF, the figures of c8. The cluster's scan
model, still compiled at -Os, took 31 minutes to build, and the whole run
95 minutes::

    PASS tile_layout (32 s)
    PASS tile_signoff (759 s)
    PASS cluster_layout (417 s)
    PASS cluster_signoff (1899 s)
    PASS tile_scan_sim (273 s)
    PASS cluster_scan_sim (1877 s)
    PASS reset_x (0 s)
    FAIL flat_timing (423 s)
    PASS cluster_chains (0 s)
    PASS targets (6 s)
    signoff: 9 passed, 1 failed

The second run was of commit be82026, with both fixes and the new tests.
Every step passed in 79 minutes, and both sign-off runs passed their record
check against ``runs/signoff.csv`` (lock reads not applicable in a clone
outside the project's folder)::

    PASS tile_layout (34 s)
    PASS tile_signoff (800 s)
    PASS cluster_layout (411 s)
    PASS cluster_signoff (2048 s)
    PASS handoff (20 s)
    PASS tile_scan_sim (85 s)
    PASS cluster_scan_sim (937 s)
    PASS reset_x (0 s)
    PASS flat_timing (421 s)
    PASS cluster_chains (0 s)
    PASS targets (5 s)
    signoff: 11 passed, 0 failed

Mutants
-------

A second draw of mutants (``--seed 2``) had left three survivors at the
cluster and one at the tile. Two are answered by better tests. A drain
count of 2 in place of 10 in the tile 6 sequencer raised ``sync_rdy`` eight
cycles early, and the sync run now releases each tile alone in the mask so
that its own ``sync_rdy`` times the next ``sync_req``. A receive stride
without its reset showed only for a ``keep`` after a core reset, which the
interface now specifies and the resets run checks.

Two survive at the cluster, and no test within the specification can kill
them:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why no test kills it
   * - ``xs_cfg`` ``pending_q`` reset value with bit 7 set
     - Tile 7 acknowledges only a select that the reset clears, five edges
       after it. The mutant shows only when the configuration master leaves
       reset within those five edges, which takes a reset of four edges or
       fewer. Either reset at its minimum length lets the acknowledge land
       while the master is still in reset.
   * - ``u_tile0.u_seq.reload`` reset value 2
     - It changes two refill steps between a reset and the first arming.
       Every use of the refilled registers needs ``armed`` or ``running``,
       and the first write of ARM sets pointer, look-ahead and reload in
       both designs with priority over the refill.

The default draw leaves no survivor at either level. Line and branch
coverage are 100% at both levels.

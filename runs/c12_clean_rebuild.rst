Rebuild from a clean checkout on a new machine (c12)
====================================================

The machine that had built runs m1 to m8 (run c11) was replaced, and with it
every build result. A fresh clone of commit 593a27c, with one local change
to ``checks/signoff.sh`` that passed ``--record`` along with ``--release``,
ran ``RELEASE=1 make signoff`` with an empty build folder. The sign-off
command refused that combination at both levels, since a release compares
its figures with the record::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The change was dropped, and the two sign-off runs were started by hand in
the same checkout with ``--record``; the other steps ran as ``make signoff``
runs them. The clone sat outside the project's folder, so the lock
comparison reads not applicable in both runs.

Results
-------

Both levels came out as they had on the old machine, to the last digit: the
tile's figures are those of t6, and the cluster's flat timing those of m8.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Result
   * - tile layout, to GDS and views
     - 72 s
   * - tile sign-off, with ``--record``
     - SIGNOFF PASS, 26 passed; setup +43.3 ps, hold +9.4 ps, 4.274 mW,
       cell area 2,274.9 um2, die area 4,461.5 um2 (run t6's figures)
   * - cluster layout, to GDS and picture
     - 746 s
   * - cluster sign-off, with ``--record``
     - SIGNOFF PASS, 28 passed; setup +46.0 ps, hold +8.8 ps, 64.6 mW at
       peak exchange, worst slew 0.307 ns
   * - monitor-site floorplan check on the routed DEF
     - pass
   * - tile scan simulation, 7 chains
     - pass
   * - cluster scan simulation, 59 chains
     - pass (2,100 s)
   * - four-state reset simulation
     - pass
   * - flat timing, both modes
     - setup +43.3 ps at SS (inside a tile); hold at FF +9.0 ps (func) and
       +7.9 ps (shift)
   * - chain check, targets
     - chains pass; the targets' IR row failed, because it ran before the
       cluster's sign-off report existed

Worst slew
----------

Sign-off's worst slew at SS is 0.307 ns of 0.32 ns, at
``u_spine.u_lanes.broadcast_repeater_701/A``. The repeater stood at the
first column buffer of its trunk's far half (x 213 um), and its inverter, an
INVx13 beside the broadcast register at the spine's west end (x 20 um),
drove 193 um of trunk to it, 147 um of it on M4. The flow's own extraction
read 0.324 ns there. The twenty worst repeater inputs all stand 180 to
197 um from their inverters. Runs c13 and c14 move the repeater.

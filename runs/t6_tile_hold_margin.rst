Tile hold margin (t6)
=====================

Cause
-----

The tile's worst hold at FF was +7.7 ps (run t5), on scan stitches between
two differently gated branches of the tile's clock tree, which the repair on
global routes had left at its 2 ps margin. Timed flat inside the cluster,
hold in a block reads 4 to 6 ps worse than the block alone, so that margin
was too thin for the cluster's flat timing.

Fix
---

The repair on global routes keeps 10 ps of hold in hand
(``flow/xch_tile/route.tcl``).

Result
------

The whole sign-off command gave SIGNOFF PASS on the tile, recorded in
``runs/signoff.csv``. The same figures came again, to the last digit, when
the tile was rebuilt from a clean checkout of commit 593a27c on a new
machine (run c12). Lines from that report::

    PASS  electrical   13 of 13 items passed
    PASS  slack        30 of 30 items passed
    PASS  power        3 of 3 items passed
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  rtl          6 of 6 items passed
            note: not a full proof: 14 of 10762 compare points rest on 20000 random cycles
    PASS  gatesim      20 of 20 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 36 of the die's 49 windows; --seed draws others
    PASS  mutants      2 of 2 items passed
    PASS  goals        1 of 1 items passed
    figures: synth_cells=9610 die_area_um2=4461.5 cell_area_um2=2274.9 power_mw=4.274 setup_slack_ns=0.043303 hold_slack_ns=0.009442
    SIGNOFF PASS xch_tile: 26 passed

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Figure
     - t5
     - t6
     - Note
   * - setup at SS
     - +44.3 ps
     - +43.3 ps
     -
   * - hold, worst of SS and FF
     - +7.7 ps
     - +9.4 ps
     -
   * - cell area
     - 2,270.8 um2
     - 2,274.9 um2
     - hold buffers
   * - power at peak exchange
     - 3.97 mW
     - 4.27 mW
     - the bench's memory model now returns fill data for words never
       written, where it returned zeros
   * - die area
     - not recorded
     - 4,461.5 um2
     - goal at most 4,462 um2

The equivalence and RTL comparisons hold only with ``scan_en`` at 0; the
chains are covered by the scan simulation. The lock comparison did not run
in the clean checkout, which sat outside the project's folder; it runs in
the release run.

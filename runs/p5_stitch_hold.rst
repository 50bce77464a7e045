Hold on the cluster's scan stitches (p5)
========================================

Run p4 kept every margin of release 1.1 but the cluster's hold at FF: it
read +11.7 ps against +13.9 ps, on the scan stitch from
``broadcast_q[656]`` to ``broadcast_q[816]``. This run finds the cause,
adds a stitch pass to the lane hold ECO, lays the cluster out again from
run p4's routed database (the ECO stage and after, eight threads) and
signs it off under both grades' configurations with ``--record``.

Cause
-----

A scan stitch in the spine is a register's QN wired straight to the next
register's SI. The clock stage's repair leaves such a path once it reads
10 ps in hand in its own session, and no later stage revisits it, so its
figure at sign-off moves with each layout's clock tree and routing. On run
p4 the two registers of the worst stitch hang on different leaves of the
tree, 38 ps apart at FF, and the path has no cell between them. At
sign-off six stitches lay under 16 ps at FF, the same in both modes:

.. list-table:: Stitches under 16 ps at FF on run p4 (ps)
   :header-rows: 1
   :widths: 50 25 25

   * - Scan input
     - ECO session
     - sign-off
   * - ``broadcast_q[816]``
     - +12.45
     - +11.67
   * - ``broadcast_q[640]``
     - +12.99
     - +12.83
   * - ``broadcast_q[545]``
     - +13.19
     - +13.10
   * - ``broadcast_q[774]``
     - +14.65
     - +13.64
   * - ``broadcast_q[53]``
     - +15.86
     - +15.40
   * - ``broadcast_q[199]``
     - +15.91
     - +15.59

The ECO's session, with three corners loaded, read these stitches 0.1 to
1.0 ps above the sign-off command's one-corner timing.

Change
------

The ECO's second round puts one delay cell (``HB1xp67_ASAP7_75t_L``)
before each scan input whose hold at FF reads under 16 ps in its session,
after the lane passes and before the round's legalization and routing. The
cell adds about 10 ps at FF. The stitches' setup at SS is over 600 ps, so
no setup bound applies; a cell that gains no hold stops the stage with an
error. The first round and the lane passes are unchanged.

Result
------

The second round changed or added 48 cells, the 42 of run p4's lane passes
and the six stitch cells, which took the six stitches from +12.45 to
+15.91 ps to +22.5 to +26.0 ps in the ECO's session. The routed result has
no violation. Both cluster configurations give SIGNOFF PASS:

.. list-table:: Cluster sign-off, run p4 and this run
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - p4
     - p5
   * - hold at FF, both modes
     - +11.7 ps (stitch into ``broadcast_q[816]``)
     - +16.4 ps (stitch into ``broadcast_q[39]``)
   * - hold at SS, func / shift
     - +27.1 / +25.3 ps
     - +27.2 / +25.3 ps
   * - setup at SS, 1.125 / 1.25 GHz
     - +81.5 / +17.6 ps
     - +81.5 / +17.6 ps
   * - power at peak exchange, 1.125 / 1.25 GHz
     - 55.755 / 61.930 mW
     - 55.756 / 61.931 mW
   * - top level's cell area
     - 3,020.1 um2
     - 3,020.5 um2
   * - worst slew
     - 0.270 ns
     - 0.270 ns
   * - clock latency
     - 468 ps
     - 468 ps

The worst stitch left is the one into ``broadcast_q[39]``, which read
+16.23 ps in the ECO's session and was over the pass's target. The next
worst hold at FF is another stitch (+17.3 ps) and the bridge's
``request_toggle_q`` from ``s_axi_wstrb[3]`` (+17.5 ps, func). The
figures replace run p4's cluster rows in ``runs/signoff.csv``; the tile is
unchanged.

A release run of commit 0bf53a5 (run p4's layouts) was started from a
clean checkout before this change and stopped once its cluster layout had
finished, so that the release run could be made on these layouts instead.
By then its tile layout, its cluster layout (3,267 s) and their final DEF
files equalled run p4's byte for byte, and the tile's two sign-offs had
given SIGNOFF PASS with the release bars; nothing of it is quoted
elsewhere.

Open
----

- Flat timing, the hand-off and the scan simulation were not run in this
  build: the release run (p6) runs them on the same layouts from a clean
  checkout.
- The pass's target is set from the offset of run p4's stitches between
  the two sessions (up to 1.0 ps); a layout whose stitches read further
  apart would need it measured again.

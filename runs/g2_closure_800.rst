Closure at 800 ps (g2 to g4)
============================

From commit 1abefc0 on, synthesis, placement, the tree, repair and routing
of both levels are constrained at 800 ps (``XCH_GRADE=1250``). Each run
below rebuilt both levels from synthesis and was judged at global route and
in the flow's final timing before any sign-off was started.

g2: the flow as released, at 800 ps
-----------------------------------

Constrained at 800 ps, synthesis and repair met every path of the tile:
its sign-off timing read +31.8 ps at SS and +8.3 ps of hold at FF. The
receive address adder, the write-side check bits and the send address, the
worst paths of release 1.0 at 800 ps (run g1), are no longer among the five
worst. Its worst
setup path is now ``rst_n`` to ``u_agen.rx_addr[18]``, the synchronous clear
of the receive address. Hold at FF was 1.1 ps below release 1.0's, on scan
stitches between schedule entries.

The cluster's flow ended at +0.6 ps setup and +7.1 ps hold, both on
``lane_in`` to the remote lanes' broadcast registers. The placer had drawn
each of those registers toward its trunk, up to 76 um above or below its
pin on the west edge (``lane_in[451]`` at y 86.5 um, ``broadcast_q[707]`` at
y 162.3 um), so the path took a 64 ps load buffer and two hold cells ahead
of a register whose clock arrives 69 ps before the reference register's.

g3: lane registers at their pins, hold repaired with margin
-----------------------------------------------------------

After global placement each remote lane's broadcast register and each
egress register moves to the height of its pin (commit 3e4b2d5), and the
cluster's repair after the tree keeps 10 ps of hold in hand. The tile's
repair on global routes keeps 12 ps: sign-off timing then read +31.9 ps and
+9.35 ps, the worst hold being ``scan_in[4]`` into the first flop of chain
4, and 14 ps in hand gave no more (+9.28 ps).

With the tile of g2, the cluster's flow ended at +10.2 ps setup and
+13.3 ps hold. With the tile of 12 ps in hand, it ended at +6.4 ps setup
(the bridge's ``ack_toggle_q``) and +8.9 ps hold (``lane_in[49]`` to
``broadcast_q[305]`` at FF). The hold repair on global routes stopped short
of its margin (RSZ-0064) and reported that the rows were packed where 781
of its fixes wanted their cells: the 1,024 lane registers and their hold
cells shared a fence 14 um wide.

g4: west fence 20 um wide
-------------------------

The fence of the lane registers is 20 um wide (commit 7d5221c). The flow
ended at +16.9 ps setup and +14.1 ps hold at FF.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure (ps)
     - g2
     - g3
     - g4
     - Source
   * - tile setup at SS
     - +31.8
     - +31.9
     - +31.9
     - sign-off
   * - tile hold at FF
     - +8.3
     - +9.35
     - +9.35
     - sign-off
   * - cluster setup at SS
     - +0.6
     - +6.4
     - +16.9
     - flow, final
   * - cluster hold, worst of SS and FF
     - +7.1
     - +8.9
     - +14.1
     - flow, final

Sign-off of g4
--------------

The whole sign-off command ran on the g4 layouts under all four
configurations, the two levels side by side. Both tile runs gave SIGNOFF
PASS (``xch_tile`` and ``xch_tile_1250``, 27 passed each; setup +120.8 ps at
1.125 GHz and +31.9 ps at 1.25 GHz, hold +9.35 ps). Both cluster runs passed
28 checks and failed ``levels`` alone, because they started before the
tile's runs had ended and found no passing run of the tile on its GDS; their
power (30.6 and 34.0 mW) therefore leaves out the tiles, and their IR figures
are not the peak exchange's. Setup read +106.0 ps at 1.125 GHz and +17.1 ps
at 1.25 GHz, hold +10.5 ps at FF. The cluster runs must be made again after
the tile's runs, and the hand-off, flat timing and targets on g4 follow from
them; none of these was run on g4. The scan simulation of g4 and the
four-state reset simulation passed.

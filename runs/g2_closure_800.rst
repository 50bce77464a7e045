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
configurations, the tile's two runs first and the cluster's two after them,
so that each cluster run read the tile's passing run of its own grade (a
first pair of cluster runs, started while the tile's ran, failed ``levels``
alone). All four gave SIGNOFF PASS and wrote ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - ``xch_tile``
     - ``xch_tile_1250``
     - ``xch_cluster``
     - ``xch_cluster_1250``
   * - setup at SS (ps)
     - +120.8
     - +31.9
     - +106.0
     - +17.1
   * - hold, worst of SS and FF (ps)
     - +9.35
     - +9.35
     - +10.5 (shift), +13.9 (func)
     - +10.5 (shift), +13.9 (func)
   * - power at peak exchange (mW)
     - 4.29
     - 4.76
     - 64.9
     - 72.1
   * - static IR drop at peak exchange
     - 0.19%
     - 0.21%
     - VDD 1.30%, VSS 1.38%
     - VDD 1.44%, VSS 1.53%
   * - worst slew (ns, limit 0.32)
     - -
     - -
     - 0.287
     - 0.287

The worst slew is at the input of a broadcast repeater
(``u_spine.u_lanes.broadcast_repeater_237``), against 0.246 ns on the
release layout. The cluster's worst IR drop lies at a column buffer beside
the monitor's keep-out on VDD (245.38, 124.20) and at a clock buffer at the
west edge on VSS (25.87, 131.49). At 1.25 GHz each tile counts with the
4.763 mW of its own 1.25 GHz run, since each cluster configuration names
the tile's report of its grade.

The hand-off of g4 was written with the IR map of the 1.25 GHz runs
(``make cluster-handoff``), and its excerpts are those of the integration
notes (``make cluster-excerpts RUN=g4``): every boundary group has positive
slack at both grades on the netlist and on the Liberty views, the views
written at the two grades agree within 0.0003 ps, and the monitor lines
take up to 134.3 ps of their 250 ps. The targets script passed its 17
items: SLVT 1.09% of the tile, 9.11% of the top level and 2.57% of the
cluster; static IR drop at 1.25 times peak exchange VDD 1.85% and VSS 1.96%
at 1.125 GHz, VDD 2.05% and VSS 2.18% at 1.25 GHz, against 3%. The monitor
site check, the scan simulation and the four-state reset simulation passed.

Flat timing, which reads both levels' sign-off netlists and parasitics,
met setup at both grades and missed hold at FF:

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Session
     - Setup at SS
     - Hold at SS
     - Hold at FF
   * - func, 1.125 GHz
     - +108.4
     - +28.8
     - -1.6 (TNS -9.0)
   * - func, 1.25 GHz
     - +19.5
     - +28.8
     - -1.6 (TNS -9.0)
   * - shift
     - +115.3
     - +19.6
     - -4.2 (TNS -240.6)

Every miss is a lane input into the spine's lane register that captures it
(``lane_in[523]`` to ``u_spine.u_lanes.broadcast_q[779]`` is the worst); the
cluster's own timing of the hand-off reads the lane inputs' hold at FF at
+14.8 ps (boundary table). The port
budgets count from the mean clock arrival at the port registers. With the
tiles flattened, that mean takes in the tiles' registers, which the clock
reaches 15.2 ps before the spine's at FF (254.9 against 270.1 ps) and only
6.4 ps before at SS (438.5 against 444.9 ps), so the lane inputs' hold
reads about 15 ps worse flat while their setup barely moves. Flat hold on
the release layout was +9.4 ps, but the lane registers now stand at their
pins (run g3), so their input paths are a pin buffer and one or two hold
buffers. The cause
and the attempts to close it are in run g5, and its closure in run g6.

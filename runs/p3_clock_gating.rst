Tile clock gating at peak exchange (p3)
=======================================

The power analysis of release 1.1 (run p1) found 639 ungated flops a tile
that hold their value through the peak exchange, whose clock pins drew
0.947 mW a tile at 1.25 GHz, and the tree ahead of them. This run gates
them in the RTL, closes the tile against its new port budgets (run p2),
builds both levels from synthesis and signs both off under the four
configurations. The implementation is at 800 ps as before, with eight
threads a layout session.

Changes
-------

- Tile RTL: 19 clock gates with ``scan_en`` as test enable on the
  registers of the analysis's list (Specification, Tile units). Every
  register keeps its function and reset; a gate only stops edges at which
  its registers would load their own value. The sign-off command's
  function checks (design, bench, coverage, mutants) passed on the RTL
  before layout, and again in both cluster sign-offs, with two surviving
  mutants of the default draw listed in ``tb/pending``.
- Each gate clocks at most 40 registers. With one gate on the 151 registers
  of the stream control pipeline and one on the 78 of the prefetched
  entries, the tree needed a third level behind those gates and balanced
  the tile to it, 50 ps later than release 1.1 (260 to 270 ps after the
  tree). Split, the tree came out at 202 to 228 ps with 273 buffers
  (release 1.1: 214 to 223 ps, 370 buffers).
- Tile route stage: the registers behind ``mem_rd_data`` stood up to 17 ps
  after the mean arrival, and sign-off read 5.6 ps of hold. The stage now
  repairs the inputs' hold with their minimum delay 8 ps early and the lane
  inputs' 2 ps early. With the lane inputs left out the tile read 9.29 ps,
  under release 1.1's 9.35 ps.
- Lane hold ECO: the tiles' registers now lie nearer the spine's in flat
  timing, so the offset of 25 ps, derived on run g4's layout, made the ECO
  chase a target that flat timing does not need. On this layout's final
  database the flat mean arrival at FF lay 6.1 ps before the cluster's own
  (13.9 ps on g7), and the lane registers read 7.4 ps (func) and 5.4 ps
  (shift) lower flat than in the cluster's timing (15.1 and 13.8 ps on
  g7), both on the flow's extraction. At 25 ps the ECO found 768 lane
  registers short, changed 1,264 cells, left 740 short, and its rerouting
  took lane setup at SS at 1.25 GHz to -2.3 ps. At 13 ps it found 278,
  changed 203 cells and added 66, left 9 short, and the final stage read
  +7.4 ps of setup and +12.9 ps of hold.

Power
-----

The sign-off command's power at peak exchange, on the locked testbench's
workload with release 1.1's settings (``make power-split`` splits it):

.. list-table:: Power at peak exchange (mW)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Level
     - 1.125 GHz, g7
     - 1.125 GHz, p3
     - 1.25 GHz, g7
     - 1.25 GHz, p3
   * - tile
     - 4.287
     - 3.318
     - 4.763
     - 3.685
   * - top level
     - 30.790
     - 31.026
     - 34.204
     - 34.466
   * - cluster (eight tiles and the top level)
     - 65.087
     - 57.566
     - 72.305
     - 63.944

.. list-table:: Tile groups at 1.25 GHz (mW)
   :header-rows: 1
   :widths: 46 18 18 18

   * - Group
     - g7
     - p3
     - Change
   * - flop clock pins, ungated
     - 1.971
     - 1.178
     - -0.793
   * - clock tree ahead of gates
     - 1.144
     - 0.752
     - -0.392
   * - clock gates
     - 0.024
     - 0.032
     - +0.008
   * - port buffers
     - 0.616
     - 0.634
     - +0.018
   * - hold cells, lane inputs' included
     - 0.098
     - 0.153
     - +0.055
   * - flops by unit, data part
     - 0.386
     - 0.386
     - 0.000
   * - receive lane selects
     - 0.036
     - 0.045
     - +0.009
   * - rest of logic, repair buffers, gated clock pins and the tree
       behind the gates
     - 0.488
     - 0.505
     - +0.017
   * - tile
     - 4.763
     - 3.685
     - -1.078

The gates took 776 flops off the ungated clock (1,316 before), and the tree
ahead of the gates fell from 99 to 49 cells, because the gated branches
need no leaf of their own at the full rate. The top level rose by
0.26 mW, mostly the lane inputs' hold cells of the new top tree (0.70 mW,
with the ECO's 0.02 mW, against 0.33 and 0.17 mW). The cluster at 1.25 GHz
is 63.944 mW, 1.16 mW under the 65.1 mW target; the 1.125 GHz grade fell
to 57.566 mW.

Margins
-------

.. list-table:: Sign-off and flat figures, release 1.1 (g7) and this run
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - g7
     - p3
   * - tile setup at SS, 1.125 / 1.25 GHz
     - +120.8 / +31.9 ps
     - +113.9 / +25.0 ps
   * - tile hold at FF
     - +9.35 ps
     - +10.55 ps
   * - tile mean register arrival, SS / FF
     - 204.6 / 108.9 ps
     - 200.0 / 109.4 ps
   * - cluster setup at SS, 1.125 / 1.25 GHz
     - +104.4 / +15.5 ps
     - +97.1 / +8.3 ps
   * - cluster hold at FF
     - +13.9 ps
     - +11.0 ps (shift, ``lane_in[548]``)
   * - flat setup at SS, 1.125 / 1.25 GHz
     - +106.4 / +17.5 ps
     - +103.7 / +14.8 ps
   * - flat hold at FF, func / shift
     - +9.0 / +6.3 ps
     - +5.7 / +4.8 ps (``lane_in[548]`` to ``broadcast_q[804]``)
   * - flat hold in shift at SS
     - +20.3 ps
     - +3.0 ps (``s_axi_awaddr[11]`` into the bridge)
   * - worst slew at the cluster
     - 0.287 ns
     - 0.252 ns (``broadcast_column3_170_north``)
   * - IR at the cluster, 1.25 GHz, VDD / VSS
     - 1.44 / 1.51%
     - 1.44 / 1.52%
   * - IR at the tile, 1.25 GHz, VDD / VSS
     - 0.20 / 0.21%
     - 0.20 / 0.22%
   * - SLVT share, tile / top level / cluster
     - 1.09 / 8.89 / 2.55%
     - 3.65 / 8.14 / 4.50%
   * - tile utilization
     - 54.24%
     - 54.57%
   * - scan chains
     - 59 of 500 to 515 flops
     - 59 of 500 to 515 flops

Both levels give SIGNOFF PASS under all four configurations, recorded in
``runs/signoff.csv``. The scan simulation checked 23,359,102 bits of the 59
chains (29,567 flops, 24 more for the pipeline gates' counters) with no
mismatch, and the four-state reset simulation passed.

Open
----

- The tile's utilization is 54.57%, over the 54.5% that the targets script
  allows around the 54% target, by 14 um2 of cells (2,325.9 against
  2,311.7 um2). The gates, the pipeline comparison and the repairs for the
  budgets of run p2 add it; the input hold repair does not, since 5 ps in
  its place gave 54.63%.
- Cluster hold at FF is +11.0 ps against release 1.1's +13.9 ps, on a lane
  register in shift, and cluster setup at 1.25 GHz is +8.3 ps against
  +15.5 ps, on lane registers that the ECO left alone: the ECO's rerouting
  took the lane inputs' setup from +13.2 ps before it to +7.4 ps on the
  flow's extraction.
- Flat timing passes in both modes at both grades, but under release 1.1's
  margins: setup at SS at 1.25 GHz +14.8 ps against the floor of +17.5 ps,
  hold at FF +5.7 ps (func) and +4.8 ps (shift) against +9.0 and +6.3 ps,
  on ``broadcast_q[804]``, which the cluster's sign-off reads at +11.0 ps,
  and hold in shift at SS +3.0 ps (was +20.3 ps) from ``s_axi_awaddr[11]``
  into the bridge. The offset of 13 ps was derived on the flow's extraction
  of the layout that the offset of 25 ps made, and it left the lane
  registers about 3 ps short flat; the lane inputs' window between hold and
  setup is also narrower than on release 1.1.
- The cluster's clock latency rose from 480 to 511 ps (sign-off figure),
  and the spine's lane registers stand 66 ps before the port budgets'
  reference at SS (57 ps on g7), so the derates take more of the lane
  inputs' window between hold and setup. Whether the new tile's views
  cause the later top tree was not looked into.
- The shares of run p2 were not read again on these layouts.

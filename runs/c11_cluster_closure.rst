Monitor site, reset bypass and margins (c11)
============================================

The cluster was laid out again with the monitor site (its lines, pins and
window), the test-mode reset bypasses behind ``xch_test_mux``, and the
corrected bench. The runs m1 to m8 below are the layouts between, each
judged by a partial sign-off run (slack, electrical, clocks, IR) and flat
timing; m8 is the last of them, and run c12 rebuilt it from a clean checkout and
judged it by the whole sign-off command.

Monitor site
------------

Global route with the window in place (``route.log``), read from the
guides: the nets crossing the keep-out on each layer against the layer's
free tracks there.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Layer and span
     - Peak use
     - Mean use
   * - M6 across the keep-out, every gcell column
     - 48%
     - 43%
   * - M6 at the window's columns
     - 47%
     - 46%
   * - M7 across the keep-out, every gcell row
     - 41%
     - 36%
   * - M7 at the window's rows
     - 41%
     - 40%

The 100 um spine leaves more room than the 85 um spine that the review's
75% estimate assumed. Global route ended with no overflow, and detailed
routing with no violation. The floorplan check finds no metal of any net
on M6 to M9 in the window and no M8 or M9 under the pad; the nearest routed
metal is an M7 broadcast wire 72 nm from the window. The sixteen lines time
at 74 to 166 ps of their 250 ps port-to-port bound at SS.

Reset bypass
------------

With the bypasses behind ``xch_test_mux`` the crossing check passes with no
entry for ``rst_core_n`` reaching the tiles and the spine (m1), so the entry
was dropped. Flat setup at SS, whose worst path had been the false path from
``rst_core_n`` into ``u_tile4`` (+17.0 ps, c9 and c10), rose to +44.3 ps
(m1), and its worst path is now inside a tile.

Causes and fixes
----------------

``m1``: the monitor site alone. VDD drop 2.42% against the 2.1% share, at
``u_spine.u_lanes.broadcast_q[14]`` (40.1, 175.0) um, and five shift-mode
hold misses at FF (-14.1 ps), all from AXI inputs. Power rose from
58.4 to 62.8 mW: the bench's memory model had returned zeros for words never
written, so streams had sent mostly zeros, and the broadcast trees switched
17% less than at a real peak exchange.

``m2``: the M8 and M9 mesh at a pair every 12.5 um in place of 25 um, and the
shift-mode hold repair of the AXI inputs against a minimum input delay 40 ps
below the budget. VDD drop 2.34%, VSS 1.80% to 1.50%. The shift misses grew
to 30: the functional repair on global routes removed 500 buffers, among them
the shift stage's hold buffers, which it sees no need for.

An analysis of the m2 layout with the sign-off power, in which one layer at
a time was given almost no resistance, put most of the VDD drop in the M1
and M2 rails: with either at near zero the worst point fell from 18.6 to
3.6 mV, while M5 to M9 each took under 2 mV. The grid generator had reported
why (PDN-0257): the spine's M5 straps end short of a rail that touches a
tile, so the VDD rail of the spine's top and bottom rows had no via over the
width of each tile. The spine now keeps a row off the tiles.

``m3``: the edge rows cut, and the shift stage's hold buffers kept from the
later repairs. The functional setup of ``s_axi_bready`` to ``berror_q`` at
SS read -0.75 ps in the flow: 40 ps below the budget was more padding than
that path has.

``m4``: the AXI inputs repaired 20 ps below the budget. VDD drop 1.15%,
VSS 1.42%, slack met; one electrical miss: the repair at the tree had put a
reset bypass on the ``rst_core_n`` port net itself, ahead of its buffer.

``m5``: the nets between the ports and their buffers kept from the repairs.
Every partial check passed, with the tile's new 4.27 mW: setup +38.1 ps,
hold +2.4 ps (func FF), VDD 1.33%, VSS 1.54%. Flat timing missed hold at FF
by 1.1 ps (func) and 0.9 ps (shift), on ``response_rdata_q[5]`` to
``rdata_sample_q[5]`` in the bridge, which the repair on global routes had
left at its 4 ps margin.

``m6``: that repair keeps 10 ps of hold in hand. Setup +37.2 ps, hold
+1.8 ps at FF, on the bridge's ``clk_core`` to ``clk_axi`` transfers; flat
timing missed hold at FF by 2.6 ps (func) and 2.4 ps (shift). The
``clk_axi`` delay chain, which the clock stage builds to balance the two
clocks at the bridge at SS, was of SLVT buffers: at FF they lose less delay
than the RVT ``clk_core`` tree, and ``clk_axi`` arrived 63 ps late there.

``m7``: the ``clk_axi`` delay chain of RVT buffers, as the trees are, and
the detailed-routing repair at a 10 ps hold margin. Setup
+47.4 ps, hold +6.6 ps, worst slew 0.284 ns; flat timing met every path but
one shift-mode hold at FF (-0.3 ps), from the ``rst_axi_n`` port into its
synchronizer, whose input delay the shift repair had not yet counted.

``m8``: the reset pins repaired with the AXI inputs at 20 ps below their
minimum input delay, and the new hold buffers kept. Every partial check
passed: setup +46.0 ps, hold +8.8 ps; flat timing met setup (+43.3 ps) and
hold at FF (+9.0 ps func, +7.9 ps shift). The whole sign-off of this layout
is run c12, from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 12

   * - Run
     - Setup, SS
     - Hold, FF
     - VDD drop
     - VSS drop
     - Worst slew (of 0.32 ns)
     - Flat setup
     - Flat hold, FF
   * - c9
     - +24.6
     - +12.6
     - 1.81%
     - 1.96%
     - 0.299
     - +17.0
     - +7.7 / +9.0
   * - m1
     - +96.3
     - -14.1 (shift)
     - 2.42%
     - 1.80%
     - 0.288
     - +44.3
     - +7.7 / -25.0
   * - m2
     - +37.4
     - -13.3 (shift)
     - 2.34%
     - 1.50%
     - 0.291
     - not run
     - not run
   * - m4
     - +42.4
     - +6.4
     - 1.15%
     - 1.42%
     - 0.277
     - not run
     - not run
   * - m5
     - +38.1
     - +2.4
     - 1.33%
     - 1.54%
     - 0.309
     - +39.7
     - -1.1 / -0.9
   * - m6
     - +37.2
     - +1.8
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - -2.6 / -2.4
   * - m7
     - +47.4
     - +6.6
     - not recorded
     - not recorded
     - 0.284
     - not recorded
     - met / -0.3
   * - m8
     - +46.0
     - +8.8
     - not recorded
     - not recorded
     - not recorded
     - +43.3
     - +9.0 / +7.9

Times in ps; flat hold is func / shift. "Not recorded" marks a figure that
the run made but that was not kept when its machine was replaced. c9's drops were read with the bench
that under-reported power; m1 onward with the corrected one, and m5 onward
with the tile's own corrected power (4.27 mW, run t6).

The worst slew is always at the input of a broadcast repeater that stands
about 195 um from its trunk inverter (an INVx13, the largest, at the west
end): the repeater's input is the trunk's far end, and its edge follows the
layers that the router gives the trunk (0.277 to 0.309 ns over these runs).
Runs c13 and c14 move the repeater to shorten that stage.

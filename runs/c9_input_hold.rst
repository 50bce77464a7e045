Hold margin at the cluster's inputs (c9)
========================================

Flat timing of c8 missed hold at FF by 2.5 ps in func and 3.1 ps in shift,
on paths from the memory read-data ports to the tiles' input registers. The
constraints count every port budget from the mean clock arrival at the
registers. In the cluster's own timing the tiles are macros, so that mean
covers the spine's registers alone. Flattened, it covers the tiles'
registers too, which reach FF about 10 ps before the spine's, so every
input's hold reads about 10 ps worse flat (the reference pin at FF moved
from 270.3 ps to 260.7 ps in c8).

The fix is in the repair on global routes (``flow/xch_cluster/detail_route.tcl``).
For that repair alone, the minimum input delay of the core inputs is set
below the budget's, and the constraints are restored after it. The
signed-off constraints do not change.

The first attempt lowered the memory read ports by 10 ps and gained only
2 ps flat. Its global routes read the memory read paths' hold at 21.5 ps
or more after repair, while the routed extraction of the same layout read
10.6 ps at FF on ``mem0_rd_data[9]``, so the repair had seen hardly any
miss. The second attempt lowered them by 25 ps. It moved
the boundary paths to +10.5 ps flat but left one lane input, ``lane_in[703]``
to ``u_spine.u_lanes.broadcast_q[959]``, at -0.4 ps. The third lowers the
lanes and ``sync_ack`` by 15 ps as well.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Run
     - Cluster setup, SS
     - Cluster hold, FF
     - Flat setup, SS
     - Flat hold, func FF
     - Flat hold, shift FF
     - Top-level cells
   * - c8
     - +51.1
     - +5.0
     - +38.6
     - -2.5
     - -3.1
     - 23,904
   * - memory -10 ps
     - +26.9
     - +7.7
     - +19.4
     - -0.4
     - -0.9
     - 23,964
   * - memory -25 ps
     - +27.7
     - +10.4
     - +27.3
     - -0.4
     - -0.2
     - 24,273
   * - c9: memory -25 ps, lanes -15 ps
     - +24.6
     - +12.6
     - +9.7
     - +7.7
     - +8.8
     - 24,886

Slacks are in ps, from the sign-off command's timing group and from
``make flat-timing``. The third run added 922 hold buffers over the second,
and detailed routing ended with no violation in each.

The worst flat setup path is now the reset input, from ``rst_core_n``
through the spine's reset gating to a receive address register in
``u_tile4``, at +9.7 ps. Its bound is a maximum delay that ignores clock
latency. Flat, the capture register gets no credit for the tile's clock
insertion, while the tile's timing view counts that insertion into the
``rst_n`` setup time, so the cluster's own timing reads +202 ps on the same
path. The flat figure is the one to hold to, and its margin is thin.

Setup at the cluster's own sign-off fell from +51.1 to about +25 ps on the
configuration read-back from ``u_tile7`` to the bridge, whose route changed
with the new buffers. It remains met at every corner and mode.

The whole sign-off command then ran on this layout and gave SIGNOFF PASS,
recorded in ``runs/signoff.csv`` in place of c7's figures. Lines from its
report::

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    figures: cell_area_um2=3073.4 wire_length_um=9.038e+05 power_mw=58.442
             setup_slack_ns=0.024613 hold_slack_ns=0.012586 ir_drop_pct=1.963
    SIGNOFF PASS xch_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The targets script reads a summed drop at 1.25 times peak exchange of
2.50% on VDD and 2.72% on VSS (tile and top), against 2.48% and 2.65%
before, and the SLVT share of the top level is 4.9%.

After the whole run, ``make flat-timing`` reads that run's netlist and
parasitics in place of the flow's own, and gives setup +17.0 ps at SS and
hold +7.7 ps (func) and +9.0 ps (shift) at FF, with every register clocked.

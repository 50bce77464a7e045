Flat timing of c14 against clean builds, and both speed grades (c16)
====================================================================

Flat timing of c14 read func hold at SS +27.9 ps and shift setup at SS
+78.3 ps. The release run c15, and another ``RELEASE=1 make signoff`` of
commit 08bdac5, read +26.4 ps and +81.9 ps on the same layouts. Setup at
SS (+43.3 ps) and hold at FF (+9.4 ps func, +11.1 ps shift) agreed.

Cause
-----

The rule took, for each level, the sign-off command's exported netlist
(``build/signoff/NAME/layout/final.v``) and extraction
(``parasitics/CORNER.spef``) where that netlist was newer than the level's
final DEF, and the flow's own ``final.v`` and ``final.spef`` otherwise.
The release layouts of both levels were rebuilt from a clean checkout of
08bdac5, and their 1.125 GHz sign-off wrote the same figures as c14
(cluster setup +45.5 ps, hold +12.0 ps; tile +43.3 and +9.4 ps). Flat
timing was then run at the 1.125 GHz grade on every pair of files that the
rule could choose.

Only the flow's netlist and SPEF of the cluster with the sign-off's files
of the tile give c14's figures, all five to the last digit shown. The
sign-off's files of both levels give c15's. The flow's extraction of the
tile moves setup at SS to +38.0 ps, which neither run read, so c14 had the
tile's sign-off files. One and two threads give the same figures as four
to the last digit, so the thread count is not the cause.

The two extractions of the cluster differ where the spine's wires decide
the path. On the worst monitor status line the flow's extraction loads
``load_slew26020`` with 12.19 fF against 11.32 fF::

    flow:     171.65   data arrival time    78.35   slack (MET)
    sign-off: 168.11   data arrival time    81.89   slack (MET)

The worst func hold at SS, ``u_spine.u_bridge.response_rdata_q[5]`` to
``rdata_sample_q[5]``, reads +27.95 and +26.38 ps. Setup at SS lies inside
a tile and hold at FF on tile paths, so the figures that the records
compared did not move. The same agreement held between m8 (run c11) and its
rebuild c12.

``make signoff`` runs each level's whole sign-off right after its layout,
and flat timing last, so a clean build always reads both sign-off exports.
In c14's working build the cluster's sign-off export was older than the
c14 layout when the flat summaries were made. Partial sign-off runs write
to their own folders, so until a whole run the folder held the whole
sign-off of an earlier layout (c12's). The tile had not been laid out again
since its sign-off in c12, so its export was the newer file. A flat run
after c14's whole sign-off would have read that run's export and made the
summaries again. The records do not give the order of c14's steps, so
this part rests on the figures and on the rule.

Experiment
----------

Release layouts of commit 08bdac5, XCH_GRADE 1125, ``flow/common/flat_timing.tcl``
called as the rule calls it. Figures in ps.

.. list-table::
   :header-rows: 1
   :widths: 14 14 8 12 12 12 14 12

   * - Cluster files
     - Tile files
     - Threads
     - Setup, func SS
     - Hold, func SS
     - Hold, func FF
     - Setup, shift SS
     - Hold, shift FF
   * - c14 as recorded
     -
     - 4
     - +43.3
     - +27.9
     - +9.4
     - +78.3
     - +11.1
   * - c15 as recorded
     -
     - 4
     - +43.3
     - +26.4
     - +9.4
     - +81.9
     - +11.1
   * - flow
     - sign-off
     - 4
     - +43.303
     - +27.949
     - +9.441
     - +78.348
     - +11.141
   * - sign-off
     - sign-off
     - 4
     - +43.303
     - +26.383
     - +9.441
     - +81.890
     - +11.141
   * - sign-off
     - flow
     - 4
     - +38.014
     - +26.383
     - not run
     - +81.890
     - not run
   * - flow
     - flow
     - 4
     - +38.014
     - +27.949
     - not run
     - +78.348
     - not run
   * - sign-off
     - sign-off
     - 1 (func), 2 (shift)
     - +43.303
     - +26.383
     - not run
     - +81.890
     - not run

The sign-off rows at four threads are the summaries of the fixed rule
below. Every session had every register clocked and every loaded driver
annotated.

Fix
---

Flat timing now always reads the 1.125 GHz sign-off's export and extraction
of both levels (``flow/xch_cluster/flat.mk``). That is what a clean
``make signoff`` reads, and it is the extraction on which sign-off timed
each level. Before each session and before each verdict the sign-off's DEF
must equal the level's final DEF byte for byte (the export writes the DEF
that it read, and it did for both release layouts), and a missing file
stops the rule with its name. A copy of the tile's sign-off folder with
one placement moved in its DEF stopped the session, and stopped the
verdict when its files were older than the summaries. A missing folder
stopped the rule.

Both speed grades
-----------------

The functional mode is timed at SS and FF at each grade, with XCH_GRADE on
the session's command line, and the shift mode once, since its only clock
is scan_clk at 10 ns in both grades. ``make flat-timing-1125`` and
``make flat-timing-1250`` judge one grade each, ``make flat-timing`` both.
The release layout meets the 1.125 GHz grade and misses setup at 1.25 GHz,
as expected of a layout closed at 888.88 ps: ``make flat-timing-1125``
passes and ``make flat-timing-1250`` fails on ``func_1250_SS``. Figures in
ps.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 14 18 18

   * - Summary
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Setup across a tile boundary
     - Grade
   * - ``func_1125_SS``
     - +43.3
     - 0
     - +26.4
     - +69.4
     - 1.125 GHz
   * - ``func_1125_FF``
     -
     -
     - +9.4
     -
     - 1.125 GHz
   * - ``func_1250_SS``
     - -45.6
     - -5,101.7
     - +26.4
     - -19.4
     - 1.25 GHz
   * - ``func_1250_FF``
     -
     -
     - +9.4
     -
     - 1.25 GHz
   * - ``shift_SS``
     - +81.9
     - 0
     - +25.6
     - +7,126.8
     - both
   * - ``shift_FF``
     -
     -
     - +11.1
     -
     - both

The worst paths at 1.25 GHz, from ``func_1250_SS.log``::

    u_tile1/u_agen.rx_addr[15]$_SDFFE_PP0P_/D     -45.58 (VIOLATED)
    u_spine.u_axi.rdata_q[30]$_DFFE_PP_/D         -21.69 (VIOLATED)
    setup boundary -19.43 ps: u_tile7/u_cfg.cfg_rdata[6]$_SDFF_PP0_/QN to u_spine.u_bridge.response_rdata_q[6]$_DFFE_PP_/D

The first is the tile's own worst path (``rx_addr[0]`` to ``rx_addr[15]``
in the address generator), equal in all eight tiles and 88.9 ps short of
its +43.3 ps at 1.125 GHz. The second starts at ``s_axi_arvalid``. The
third is the configuration read-back from a tile into the bridge. Hold does
not depend on the period and reads the same at both grades. The miss stands
in the open items until the layout is closed at 1.25 GHz.

Not checked
-----------

c14's build no longer exists, so the order of its steps is inferred. The
FF sessions of the two pairs with the tile's flow files were not run, since
their setup at SS already rules them out. A stage kept from an earlier
layout (c13's, for example) was not tried, since it would need that layout
rebuilt, and the rule's date test could not have put an older export ahead
of a newer layout. Why the two extractions of the cluster differ was not
traced further. The hand-off SPEF is still the flow's extraction, so the
monitor status lines read 78.3 ps in the Integration chapter's boundary
table and 81.9 ps in sign-off and flat timing. At 1.25 GHz flat timing
reads the 1.125 GHz configuration's sign-off folder, which holds the
extraction of the same layout; a 1.25 GHz sign-off folder was not compared.

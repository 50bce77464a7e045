Worst slew at broadcast_repeater_237 (h3)
=========================================

The worst slew at the cluster in release 1.1 is at the input of a
broadcast repeater, 0.287 ns against 0.246 ns in release 1.0 (run c14, at
``broadcast_column3_745_north/A``). The power recovery may not raise it
(Design review of the cluster plan, Review of the power recovery, P6).
This run finds why it rose, on the release build of run g7, and tries a
repeater change at global-route level. The change is committed as a
trial (commit f6b4108) and has not been routed or signed off.

Sign-off of g7, ``xch_cluster_1250``, func at SS::

    u_spine.u_lanes.broadcast_repeater_237/A    0.320000    0.286481    0.033519 (MET)

The net
-------

``broadcast_q[237]`` is bit 13 of the local lane of ``u_tile7``. Its
INVx13 stands in the lane band beside the register at (249.8, 82.1) um and
drops 38.9 um to the trunk at y 121.0 um, inside the keep-out's height
(105 to 145 um). The drop is longer than 20 um, so a second repeater
stands on the trunk above the inverter, east of the keep-out, and drives
the rest of the trunk west to the repeater at column 1. That stage is the
net in question, ``broadcast_second_237_net``, held to M6 and M7 as every
repeater stage at the keep-out's height is.

.. list-table:: ``broadcast_second_237_net`` in ``7_route``, sign-off's extraction rules at SS
   :header-rows: 1
   :widths: 34 20 26 20

   * - Pin
     - Cell
     - Location (um)
     - Slew (ps)
   * - ``broadcast_second_237/Y`` (driver)
     - BUFx12f
     - (250.0, 121.0)
     -
   * - ``broadcast_column3_237/A``
     - BUFx4f
     - (250.9, 121.0)
     - 47.2
   * - ``broadcast_column2_237/A``
     - BUFx4f
     - (179.7, 121.0)
     - 262.5
   * - ``broadcast_repeater_237/A``
     - BUFx12f
     - (108.1, 121.0)
     - 286.5

The loads span 143 um, and the routed net is 247.1 um long: 179.3 um on
M6 and 67.1 um on M7, with 64 vias between them. The route leaves the
driver eastward to x 268.8 um, goes down on M7 to y 90.3 um, runs west on
M6 under the keep-out and comes back up on M7 at x 183.8 um. The slew of
an RC line grows about with the square of its length, and the 104 um
detour accounts for most of the edge.

Not the ECO
-----------

The ECO left the net as it was. Both databases carry the same route, and
both extractions give the same edge:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - ``7_route`` (before the ECO)
     - ``final`` (after the ECO)
   * - ``broadcast_second_237_net``, routed
     - 247.1 um (M6 179.3, M7 67.1)
     - the same
   * - slew at ``broadcast_repeater_237/A``, flow's extraction
     - 289.40 ps
     - 289.41 ps
   * - the same, sign-off's extraction rules and via resistances
     - 286.49 ps (extracted again from the DEF)
     - 286.48 ps (sign-off of g7)

The records agree: sign-off read 0.287 ns on g4, which had no ECO, and on
g6 (record of g2 to g4, record of g6). The rise came with the layouts of
the 1.25 GHz grade, between c14 and g4.

Cause
-----

The detour comes from the global route of the detail stage. The placed
stage's global route, run again on the g7 placement, gives the net a
149.4 um guide, while the guides stored in ``7_route`` already hold the
detour. Between the two, the repairs of the tree, shift and detail stages
put buffers on spine logic beside the keep-out (at the detail stage alone
``repair_design`` inserted 2,004 buffers and the hold repair 3,348). Pairs
of them stand on both edges of the keep-out at its height, for example
``load_slew22855`` at (248, 131) um driving ``load_slew22856`` at
(205, 131) um. Their nets have no layer range, so they cross the keep-out
on M6, the only horizontal layer there, beside the trunks.

.. list-table:: M6 over the keep-out, from the router's guides
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - placed stage
     - detail stage
   * - M6 use across the keep-out, peak / mean
     - 48% / 42%
     - 57% / 52%
   * - nets on M6 across x 225 um: broadcast
     - 220
     - 227
   * - nets on M6 across x 225 um: repair buffers
     - 7
     - 57
   * - nets per gcell row at x 225 um, y 120.8 to 122.0 um
     - 6 to 7
     - 9 to 10

The rows at y 120.8 to 122.0 um lie just below the window, whose M6 tracks
the trunks at 123 to 127 um must give up, and the trunk of bit 237 runs in
them. Release 1.0's placed-stage figure (run c11) was 48% / 43%, the same
as g7's. Its detail-stage figure was never recorded and its build is gone,
and the detail stage's script has not changed since release 1.0, so how
much the repairs at 800 ps added over the keep-out against release 1.0 is
unchecked.

Nets that share the cause
-------------------------

Of the 415 trunk stages that cross the keep-out at its height, 128 carry
more than 50 um of detour (the median is 20 um). The edge is worst where a
detour falls on a long stage:

.. list-table:: Worst tree inputs, flow's extraction of ``7_route`` at SS
   :header-rows: 1
   :widths: 32 30 10 10 18

   * - Pin
     - Stage
     - Span (um)
     - Routed (um)
     - Slew (ps)
   * - ``broadcast_repeater_237/A``
     - ``broadcast_second_237``
     - 143
     - 247
     - 289.4
   * - ``broadcast_column3_490_north/A``
     - ``broadcast_repeater_490``
     - 131
     - 218
     - 271.6
   * - ``broadcast_repeater_279/A``
     - trunk inverter at (26.7, 147.2)
     - 175
     - 186
     - 265.9
   * - ``broadcast_column3_169_north/A``
     - ``broadcast_repeater_169``
     - 131
     - 223
     - 260.0
   * - ``broadcast_repeater_239/A``
     - ``broadcast_second_239``
     - 143
     - 243
     - 255.7

Two kinds of tree carry these stages. In 21 trees (bits 109 to 118 of
``u_tile3``'s local lane and 236 to 246 of ``u_tile7``'s) the inverter
stands east of the keep-out, and the stage from the second repeater to the
repeater at column 1 spans 130 to 145 um across it, as for bit 237. In 67
trees the repeater at column 2 drives column 3's split buffers round the
keep-out, 11 of them above 200 ps; this was release 1.0's worst kind.
``broadcast_repeater_279`` and its like do not share the cause. Their
trunks lie within 2 um above the keep-out, so the repeater stands at the
first far column and the inverter drives 175 um of M4 with no detour.

Proposed fix and trial
----------------------

For the 21 trees driven from east of the keep-out, the split between the
driver's stage and the repeater's moves from the spine's middle to the
keep-out's west edge (commit f6b4108, a trial that is not signed off). The
repeater then stands at column 2, about 72 um east of where it was, and
drives columns 2, 1 and 0 on the west side, and the stage that crosses the
keep-out runs about 70 um. It adds no cell. The repeater stages of the 21
trees keep about the same wire (5,164 um of guide before, 5,128 um
after), so their switching power changes by well under 0.01 mW.

A repeater added to each affected net costs more. In g7's sign-off power
at 1.25 GHz the 1,707 BUFx12f cells of the trees draw 8.48 mW, 4.97 uW
each on average and a quarter of the top level's 34.2 mW. A second
repeater on every broadcast net would take about 5 mW of the 7.2 mW that
the recovery must find, on the 128 detoured stages about 0.6 mW, and on
the 21 trees about 0.1 mW.

The trial ran the cluster's placement, clock, shift and detail-stage
global route and repair from copies of g7's inputs, and stopped before
detailed routing. A second attempt kept g7's placement and held the 50
spine nets that cross the keep-out at its height without a layer range to
M2 to M5 after the repair, then routed the design again globally. Figures
are the router's estimate from the guides at SS, which reads 213.8 ps for
the pin that the extraction of the routed net reads at 286.5 ps, so they
compare the runs with each other only.

.. list-table:: Detail stage, global routes after repair
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - g7
     - split at the keep-out
     - layer rule, routed again
   * - ``broadcast_second_237_net`` guide (um)
     - 241.2
     - 128.2
     - 150.6
   * - slew at ``broadcast_repeater_237/A`` (ps)
     - 213.8
     - 73.6
     - 95.7
   * - worst of the 21 trees (ps)
     - 254.5
     - 131.3
     - 206.4
   * - worst tree input (ps)
     - 257.1 (``column3_32_north``)
     - 305.8 (``column3_128_north``)
     - 317.9 (``column3_128_north``)
   * - tree inputs above 200 ps
     - 28
     - 15
     - 15
   * - M6 use across the keep-out, peak / mean
     - 57% / 52%
     - 59% / 54%
     - 49% / 42%
   * - setup at SS / hold (ps)
     - +4.80 / +14.43
     - +10.04 / +13.76
     - -13.54 / +10.81

The split at the keep-out does what it was meant to on its 21 trees. It
does not yet lower the cluster's worst node: in both reruns the repeater
stage of bit 128, whose trunk runs below the keep-out and whose north
split buffer stands above it, took a detour on M7 across the keep-out
(158 um of guide in g7, 246 and 234 um in the reruns). The layer rule
returned M6 over the keep-out to the placed stage's use, but the repairs
had sized those nets for the short route, so setup fell to -13.54 ps
(``u_tile3/lane_in[290]``), and it was not kept. Routed again, the trial
would leave ``broadcast_column3_490_north/A`` (0.261 ns with the sign-off's
extraction of g7) as the worst pin, if the split-buffer trees route as in
g7. That is between release 1.1's 0.287 ns and release 1.0's 0.246 ns.

Not checked
-----------

- The trial was not detail-routed, extracted or timed by sign-off, so its
  slew at sign-off and its effect on the broadcast cycle are open. A routed
  run must also show where bit 128's split buffer lands.
- The split-buffer trees (67) and the trunks just above the keep-out were
  not changed; they bound the worst slew near 0.26 ns.
- Release 1.0's M6 use over the keep-out at the detail stage, and so how
  much of the rise the repairs at 800 ps explain, could not be measured.

Broadcast repeater placement (c13, c14)
=======================================

Cause
-----

The worst slew at the cluster, 0.307 ns of 0.32 ns at sign-off (run c12),
is the input of a broadcast repeater. Each broadcast net's inverter stands
beside its register and drives the trunk's half on its side of the spine's
middle; the repeater stood at the first column buffer of the other half.
Where the register sits at the spine's west end, the inverter drove up to
195 um of trunk to the repeater, mostly on M4, and the edge at its far end
follows the wire's resistance and capacitance. The INVx13 is already the
largest inverter, so a larger driver is no fix; a shorter first stage is.

Attempts
--------

``c13``: the repeater at the spine's middle (x 150 um) for every trunk.
The repeaters' inputs fell to 0.191 ns at worst, but at the keep-out's
height the repeater's M6 and M7 run now reached over the keep-out to the
east column's split buffers, up to 96 um further, and the worst slew moved
there (``broadcast_column3_778_north/A``, 0.307 ns in the flow's
extraction). The flow's setup slack fell from +45.2 to +32.4 ps, on a
configuration read path from ``u_tile7`` that the new placement had moved.
Not kept.

``c14``: the repeater at the middle only for trunks above or below the
keep-out; at the keep-out's height it stays at the first far column
(``flow/xch_cluster/place.tcl``, commit b21cb6c). The whole sign-off run
gave SIGNOFF PASS, 29 passed, with the lock compared; it is recorded in
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - c12
     - c13
     - c14
     - Source
   * - worst slew at SS, any pin (ns, of 0.32)
     - 0.307
     - not signed off
     - 0.246
     - sign-off
   * - worst slew, flow's extraction
     - 0.324
     - 0.307
     - 0.249
     - finish stage
   * - setup at SS (ps)
     - +46.0
     - +32.4 (flow)
     - +45.5
     - sign-off
   * - hold, worst of SS and FF (ps)
     - +8.8
     - +12.7 (flow)
     - +12.0
     - sign-off
   * - VDD drop at peak exchange, of 2.1%
     - 1.41%
     - not run
     - 1.25%
     - sign-off IR
   * - VSS drop at peak exchange, of 2.1%
     - 1.49%
     - not run
     - 1.48%
     - sign-off IR
   * - flat setup at SS (ps)
     - +43.3
     - not run
     - +43.3
     - flat timing
   * - flat hold at FF, func / shift (ps)
     - +9.0 / +7.9
     - not run
     - +9.4 / +11.1
     - flat timing

The flat setup path, at +43.3 ps in both runs, lies inside a tile, whose
layout did not change. The worst slew of c14 is at the input of an east
column's north split buffer behind the keep-out-height repeater, the case
that c14 leaves as it was.

Sign-off report lines (c14)::

    PASS  lock         2 of 2 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
            note: timed by the project's Liberty views as given, not flat: xch_tile
    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD at the 70 points of power.sources; VSS at the 75 points of power.sources
    PASS  constrained  19 of 19 items passed
            note: timed by set_max_delay alone, with no port budget: mon_ctl[0], mon_ctl[1], mon_ctl[2], mon_ctl[3], mon_ctl[4] and 27 more
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 150 of the die's 750 windows; --seed draws others
    PASS  goals        6 of 6 items passed
    figures: synth_cells=3893 die_area_um2=75000 cell_area_um2=3011.4 power_mw=64.444 setup_slack_ns=0.045465 hold_slack_ns=0.012002
    SIGNOFF PASS xch_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

    func SS max slew: u_spine.u_lanes.broadcast_column3_745_north/A  0.320000  0.245823  0.074177 (MET)

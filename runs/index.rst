Runs
====

Each row is one run of a level's flow that decided something. WNS and TNS
are setup at SS and hold the worst hold slack over SS and FF, in ps. Area is
the standard-cell area in um2; the cluster's includes the eight tiles as
placed blocks. A dash marks a figure that the run did not reach.

.. list-table::
   :header-rows: 1
   :widths: 10 14 22 8 8 8 10 8 12

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - t1
     - xch_tile
     - global placement
     - +74
     - 0
     - -6.7
     - 0
     - -
     - 2,212
   * - t2
     - xch_tile
     - GDS, sign-off timing and layout
     - +85.9
     - 0
     - +8.3
     - 0
     - 0
     - 2,291
   * - t3
     - xch_tile
     - GDS, sign-off timing and layout
     - +50.0
     - 0
     - +8.0
     - 0
     - 0
     - 2,267
   * - t4
     - xch_tile
     - GDS, sign-off power and IR
     - +50.0
     - 0
     - +8.0
     - 0
     - 0
     - 2,267
   * - t5
     - xch_tile
     - whole sign-off, SIGNOFF PASS
     - +44.3
     - 0
     - +7.7
     - 0
     - 0
     - 2,271
   * - t6
     - xch_tile
     - whole sign-off, SIGNOFF PASS, hold repaired with 10 ps in hand
     - +43.3
     - 0
     - +9.4
     - 0
     - 0
     - 2,275
   * - c1
     - xch_cluster
     - global route
     - -396
     - -4,914
     - -5
     - 0
     - -
     - -
   * - c2
     - xch_cluster
     - global route, broadcast trees
     - -39.9
     - -360
     - -
     - 10
     - -
     - 37,610
   * - c3
     - xch_cluster
     - detailed route
     - -113.0
     - -1,561
     - +3.0
     - 0
     - 0
     - -
   * - c4
     - xch_cluster
     - global route, grid
     - -49.1
     - -507
     - -
     - 1
     - -
     - 37,607
   * - c5
     - xch_cluster
     - GDS, sign-off timing and layout
     - +45.1
     - 0
     - -8.5
     - 0
     - 0
     - 38,280
   * - c6
     - xch_cluster
     - GDS, sign-off timing, layout and decks
     - +51.1
     - 0
     - +5.0
     - 0
     - 0
     - 38,776
   * - c7
     - xch_cluster
     - whole sign-off, SIGNOFF PASS
     - +51.1
     - 0
     - +5.0
     - 0
     - 0
     - 2,995 top level
   * - c8
     - xch_cluster
     - flat timing across the hierarchy
     - +38.6
     - 0
     - -3.1
     - -
     - -
     - -
   * - c9
     - xch_cluster
     - whole sign-off, SIGNOFF PASS, flat timing met
     - +24.6
     - 0
     - +12.6
     - 0
     - 0
     - 3,073 top level
   * - c10
     - both levels
     - make signoff from a clean checkout, every step passed
     - +24.6
     - 0
     - +12.6
     - 0
     - 0
     - 3,073 top level
   * - c11
     - xch_cluster
     - monitor site, kept reset bypass, grid; partial sign-off of m8
     - +46.0
     - 0
     - +8.8
     - 0
     - 0
     - -
   * - c12
     - both levels
     - clean rebuild on a new machine, whole sign-off, SIGNOFF PASS
     - +46.0
     - 0
     - +8.8
     - 0
     - 0
     - 3,075 top level
   * - c13
     - xch_cluster
     - broadcast repeaters at the spine's middle, flow's final stage
     - +32.4
     - 0
     - +12.7
     - 0
     - 0
     - -
   * - c14
     - xch_cluster
     - repeaters at the middle outside the keep-out's height, whole
       sign-off, SIGNOFF PASS
     - +45.5
     - 0
     - +12.0
     - 0
     - 0
     - 3,011 top level
   * - c15
     - both levels
     - release 1.0: make signoff with the release bars from a clean
       checkout of e54aa68, every step passed
     - +45.5
     - 0
     - +12.0
     - 0
     - 0
     - 3,011 top level
   * - c16
     - both levels
     - flat timing of the release layouts rebuilt from a clean checkout:
       cause of c14's figures, both speed grades (1.125 / 1.25 GHz)
     - +43.3 / -45.6
     - 0 / -5,102
     - +9.4
     - -
     - -
     - -
   * - g1
     - both levels
     - release layouts rebuilt from committed files, timed at 800 ps by
       the sign-off command: tile / cluster
     - -45.6 / -43.4
     - -265 / -5,951
     - +9.4 / +12.0
     - -
     - -
     - -

   * - g2
     - xch_cluster
     - first build at 800 ps, flow's final timing (record g2 to g4)
     - +0.6
     - 0
     - +7.1
     - -
     - -
     - -
   * - g3
     - xch_cluster
     - lane registers at their pins' height, flow's final timing
     - +6.4
     - 0
     - +8.9
     - -
     - -
     - -
   * - g4
     - both levels
     - west fence 20 um; SIGNOFF PASS under all four configurations, at
       800 ps: tile / cluster
     - +31.9 / +17.1
     - 0 / 0
     - +9.35 / +10.5
     - -
     - 0
     - 2,312 tile; 2,964 top level
   * - g4 flat
     - both levels
     - flat timing at both grades (1.125 / 1.25 GHz setup); hold missed on
       lane inputs
     - +108.4 / +19.5
     - 0 / 0
     - -4.2
     - -
     - -
     - -
   * - g5
     - xch_cluster
     - more lane hold margin in the repair on global routes, then a hold
       ECO on the routed database; flow's final timing of the ECO
     - +13.7
     - 0
     - +14.2
     - -
     - 0
     - -
   * - g6
     - xch_cluster
     - hold ECO stage on the lane inputs with a ladder of delay cells;
       SIGNOFF PASS under both grades at 800 ps
     - +15.5
     - 0
     - +13.9
     - -
     - 0
     - 3,008 top level
   * - g6 flat
     - both levels
     - flat timing at both grades (1.125 / 1.25 GHz setup), passed
     - +106.4 / +17.5
     - 0 / 0
     - +6.3
     - -
     - -
     - -
   * - g7
     - both levels
     - release 1.1 from a clean checkout of 8374f6d: ``RELEASE=1 make
       signoff``, 15 of 15 steps passed; tile / cluster at 1.25 GHz
     - +31.9 / +15.5
     - 0 / 0
     - +9.35 / +13.9
     - -
     - 0
     - 2,312 tile; 3,008 top level
   * - p1
     - both levels
     - power split by group of g7's sign-off outputs at both grades, with
       the recovery levers' reach; no layout or timing run
     - -
     - -
     - -
     - -
     - -
     - -
   * - h3
     - xch_cluster
     - trial to the detail stage's global route and repair, not routed:
       repeater split at the keep-out's west edge on 21 broadcast trees
     - +10.0
     - 0
     - +13.8
     - 1
     - -
     - -
   * - p2
     - both levels
     - spine's share of each tile pin group at SS on g7's layouts, flow's
       and sign-off's extraction; tile budgets of H1
     - -
     - -
     - -
     - -
     - -
     - -
   * - p3
     - both levels
     - tile clock gates on the registers that hold at peak, tile budgets of
       p2, input hold repair, lane hold ECO offset 13 ps; 63.944 mW at
       1.25 GHz; tile / cluster at 1.25 GHz
     - +25.0 / +8.3
     - 0 / 0
     - +10.55 / +11.0
     - -
     - 0
     - 2,326 tile; 3,037 top level
   * - p4
     - both levels
     - tile hold repair with the delay cells, cluster tree on LVT buffers,
       lane hold ECO offset 21 ps with a setup pass and two rounds;
       61.930 mW at 1.25 GHz; tile / cluster at 1.25 GHz
     - +19.8 / +17.6
     - 0 / 0
     - +10.08 / +11.7
     - -
     - 0
     - 2,297 tile; 3,020 top level
   * - p5
     - xch_cluster
     - run p4's routed database with a delay cell on each scan stitch under
       16 ps of hold at FF in the lane hold ECO's second round; cluster
       sign-offs at both grades recorded; 1.125 / 1.25 GHz
     - +81.5 / +17.6
     - 0 / 0
     - +16.4
     - -
     - 0
     - 3,020 top level
   * - p6
     - both levels
     - release 1.2 from a clean checkout of 12a347e: ``RELEASE=1 make
       signoff``, 15 of 15 steps passed; tile / cluster at 1.25 GHz
     - +19.8 / +17.6
     - 0 / 0
     - +10.08 / +16.4
     - -
     - 0
     - 2,297 tile; 3,020 top level
   * - r1
     - both levels
     - core reset change: the cluster from synthesis, the tile as in
       release 1.2; four sign-offs passed and recorded, flat hold at FF
       missed by 0.63 ps on a lane register; tile / cluster at 1.25 GHz
     - +19.8 / +17.4
     - 0 / 0
     - +10.08 / +15.4
     - -
     - 0
     - 2,297 tile; 3,099 top level
   * - r2
     - xch_cluster
     - run r1's routed database with the lane hold ECO's constants derived
       again on it (offset 29 ps, setup floor 10 ps); lanes met flat, flat
       hold in shift at FF missed by 0.21 ps on ``rst_core_n``;
       1.125 / 1.25 GHz
     - +52.9 / +2.2
     - 0 / 0
     - +15.3
     - -
     - 0
     - 3,119 top level
   * - r3
     - xch_cluster
     - run r2 with a delay cell before the core reset synchronizer's first
       stage for hold in shift; cluster sign-offs at both grades recorded,
       flat timing and every other step passed; 1.125 / 1.25 GHz
     - +52.9 / +0.5
     - 0 / 0
     - +15.3
     - -
     - 0
     - 3,119 top level
   * - r4
     - xch_cluster
     - the core reset's two views in the bridge: the cluster from
       synthesis; its clock tree came 35 ps later and the lanes' window
       about 10 ps narrower, the ECO left every lane register short, and
       flat hold at FF read -3.9 ps on the flow's extraction; sign-offs
       stopped; at 1.25 GHz in the ECO's session
     - -0.5
     - -
     - -
     - -
     - 0
     - -
   * - r5
     - xch_cluster
     - run r4's routed database, the ECO with SLVT delay cells and
       constants derived on run r4 (offset 21 ps, setup floor 2 ps); four
       sign-offs passed, flat hold at FF missed by 0.26 ps on one lane
       register; 1.125 / 1.25 GHz
     - +84.4 / +8.5
     - 0 / 0
     - +15.8
     - -
     - 0
     - 3,092 top level
   * - r6
     - xch_cluster
     - run r5 with the hold pass free to change kept hold cells and the
       lane inputs 24 ps early; cluster sign-offs at both grades recorded,
       flat timing and every other step passed; 1.125 / 1.25 GHz
     - +84.4 / +4.6
     - 0 / 0
     - +15.8
     - -
     - 0
     - 3,092 top level
   * - h2
     - xch_cluster
     - time of the scan simulation in g7: its build is mostly one thread;
       make signoff no longer waits for it, and it reads no fill cells
     - -
     - -
     - -
     - -
     - -
     - -

Records
-------

.. toctree::

   t1_tile_placement
   t2_tile_first_route
   t3_tile_outline
   t4_tile_grid
   t5_tile_signoff
   t6_tile_hold_margin
   c1_cluster_first_route
   c2_broadcast_trees
   c3_cluster_detail_route
   c4_cluster_grid
   c5_cluster_first_signoff
   c6_cluster_signoff_closure
   c7_cluster_signoff
   c8_flat_timing
   c9_input_hold
   c10_make_signoff
   c11_cluster_closure
   c12_clean_rebuild
   c13_repeater_placement
   c15_release
   c16_flat_timing_cause
   g1_baseline_800
   g2_closure_800
   g5_flat_hold
   g6_lane_hold_eco
   g7_release
   p1_power_analysis
   p2_tile_budgets
   p3_clock_gating
   p4_lane_window
   p5_stitch_hold
   p6_release
   r1_core_reset
   r2_lane_offset
   r3_reset_hold
   r4_reset_views
   r5_slvt_ladder
   r6_kept_cells
   h2_scan_sim_time
   h3_slew_cause

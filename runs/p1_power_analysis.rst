Power analysis of release 1.1 (p1)
==================================

Release 1.1 draws 72.3 mW at peak exchange at 1.25 GHz and 65.1 mW at
1.125 GHz (run g7). This run splits that power by group at both grades, so
that each lever of the power recovery can be judged by the share it can
reach. It read the sign-off outputs of run g7, the clean release build of
commit 8374f6d, for the four configurations (``build/signoff`` of the
build was g7's sign-off folder, read only)::

    make power-split

The script, ``checks/power_split.py``, reads each configuration's
per-instance power from the sign-off's power check (its typical corner, its
extracted parasitics and the locked testbench's peak-exchange activity),
the activity file, the report figures and the netlist that the check read,
so it works on the same activity, corner and parasitics as the sign-off's
power figure. The top level's figures hold its own cells only, and each of
the eight tiles counts with the tile run's power of the same grade. The
output stands in ``build/power_split.txt``.

Method
------

Groups are found by the netlist's connectivity where the structure defines
them, and by instance names where the flow names its cells:

- The clock network is traced from ``clk_core``, ``clk_axi`` and
  ``scan_clk`` through buffers, inverters, the clock multiplexers and the
  clock gates (``CLK`` to ``GCLK``) to the flops' ``CLK`` pins and the
  tiles' clock pins. Cells that reach no clock pin are dropped. A flop
  whose clock passes a gate is gated.
- The broadcast network is traced from the ``broadcast_q`` registers
  through buffers and inverters to the tiles' lane pins. Its inverters are
  the trunk inverters, and its cells that the repair named
  (``rebuffer*``, ``load_slew*``) are its repair buffers.
- The fan-out of the ``lane_in`` ports up to the first registers holds the
  port buffers, the delay cells on the lane inputs and, in the tile, the
  receive lane selects up to the landing registers.
- Port buffers (``input*``, ``output*``), hold cells (``hold*``), the lane
  hold ECO's cells (``lane_hold*``) and repair buffers are taken by name.
  Hold cells inside the lane inputs' fan-out form their own group.

Every instance with nonzero power falls in exactly one group, and the
groups add up to the level's power in the report. The script stops on a
missing input, an unparsed line and an instance that no group takes. The
clock network's tree and gates come to 1.1677 mW in the tile and 1.6712 mW
at the top level, which agrees with the report's clock power of each level.

A flop's internal power is split into its clock pin's part and the rest.
The clock pin's energy per toggle is the median internal power per
``CLK`` toggle of the ungated flops of the same cell at the full clock rate
whose ``D`` and output do not toggle, since their internal power is their
clock pin's. For ``SDFHx1`` in RVT this is 0.605 fJ per toggle over 317
such flops in the tile (0.604 to 0.606 fJ), and each flop's part is that
figure times its own ``CLK`` toggle rate. The top level's ``DFFHQNx1``
flops have no quiet flop, so the least per toggle of their clocked flops
is taken, which can only overstate their clock pin. The flops' rows by unit
hold what is left of their power. In the tables a flop counts in its clock
pin row and in its unit's row, and once in the total.

Power by group
--------------

Figures in mW. The tile's 56 clock gates (48 schedule entries, 8
descriptors) keep 2,184 of its 3,500 flops at 0.0001 mW of clock pin power
at peak, while the 1,316 ungated flops draw 1.97 mW there.

.. list-table:: Tile (``xch_tile_1250``), mW at 1.25 GHz
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Group
     - Internal
     - Switching
     - Leakage
     - Total
     - Total at 1.125 GHz
     - Cells
   * - flop clock pins, ungated
     - 1.9706
     - 0.0000
     - 0.0000
     - 1.9706
     - 1.7736
     - 1,316
   * - clock tree ahead of gates
     - 0.4519
     - 0.6916
     - 0.0000
     - 1.1436
     - 1.0292
     - 99
   * - port buffers
     - 0.3348
     - 0.2805
     - 0.0002
     - 0.6155
     - 0.5539
     - 1,418
   * - rest of logic
     - 0.1531
     - 0.2603
     - 0.0019
     - 0.4153
     - 0.3739
     - 5,162
   * - flops u_send
     - 0.1273
     - 0.0836
     - 0.0001
     - 0.2111
     - 0.1900
     - 289
   * - hold cells
     - 0.0781
     - 0.0202
     - 0.0001
     - 0.0984
     - 0.0886
     - 872
   * - flops g_port.u_recv
     - 0.0438
     - 0.0438
     - 0.0001
     - 0.0877
     - 0.0789
     - 292
   * - flops g_port.u_enc
     - 0.0536
     - 0.0269
     - 0.0000
     - 0.0805
     - 0.0725
     - 178
   * - repair buffers
     - 0.0082
     - 0.0637
     - 0.0011
     - 0.0730
     - 0.0658
     - 669
   * - receive lane selects
     - 0.0256
     - 0.0101
     - 0.0003
     - 0.0360
     - 0.0324
     - 922
   * - clock gates
     - 0.0238
     - 0.0000
     - 0.0000
     - 0.0239
     - 0.0215
     - 56
   * - flops u_agen
     - 0.0019
     - 0.0016
     - 0.0002
     - 0.0036
     - 0.0032
     - 361
   * - flops u_seq
     - 0.0010
     - 0.0010
     - 0.0001
     - 0.0021
     - 0.0019
     - 266
   * - flops u_sched
     - 0.0005
     - 0.0000
     - 0.0006
     - 0.0011
     - 0.0010
     - 1,920
   * - flops u_cfg
     - 0.0001
     - 0.0001
     - 0.0001
     - 0.0003
     - 0.0003
     - 194
   * - clock tree behind gates
     - 0.0000
     - 0.0000
     - 0.0001
     - 0.0002
     - 0.0002
     - 271
   * - flop clock pins, gated
     - 0.0001
     - 0.0000
     - 0.0000
     - 0.0001
     - 0.0001
     - 2,184
   * - level total
     - 3.2744
     - 1.4834
     - 0.0049
     - 4.7627
     - 4.2871
     - 12,969

.. list-table:: Top level (``xch_cluster_1250``), mW at 1.25 GHz
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Group
     - Internal
     - Switching
     - Leakage
     - Total
     - Total at 1.125 GHz
     - Cells
   * - broadcast column buffers
     - 2.8470
     - 8.5764
     - 0.0068
     - 11.4302
     - 10.2882
     - 4,698
   * - broadcast repeaters
     - 3.0010
     - 5.4731
     - 0.0076
     - 8.4817
     - 7.6345
     - 1,707
   * - broadcast trunk inverters
     - 0.6891
     - 3.3393
     - 0.0036
     - 4.0320
     - 3.6293
     - 1,024
   * - flop clock pins, ungated
     - 2.2660
     - 0.0000
     - 0.0000
     - 2.2660
     - 2.0395
     - 1,561
   * - broadcast repair buffers
     - 0.5641
     - 1.5751
     - 0.0065
     - 2.1457
     - 1.9319
     - 1,520
   * - clock tree ahead of gates
     - 0.6318
     - 1.0391
     - 0.0004
     - 1.6712
     - 1.5042
     - 143
   * - port buffers
     - 0.6711
     - 0.8892
     - 0.0003
     - 1.5606
     - 1.4046
     - 3,348
   * - broadcast registers
     - 0.6407
     - 0.2076
     - 0.0003
     - 0.8486
     - 0.7639
     - 1,024
   * - hold cells
     - 0.5823
     - 0.1558
     - 0.0004
     - 0.7386
     - 0.6648
     - 3,399
   * - hold cells on lane inputs
     - 0.2155
     - 0.1159
     - 0.0002
     - 0.3316
     - 0.2984
     - 1,114
   * - repair buffers
     - 0.0967
     - 0.1790
     - 0.0262
     - 0.3020
     - 0.2744
     - 3,596
   * - lane hold ECO cells
     - 0.1044
     - 0.0620
     - 0.0001
     - 0.1665
     - 0.1499
     - 584
   * - rest of logic
     - 0.0548
     - 0.0856
     - 0.0024
     - 0.1428
     - 0.1287
     - 1,307
   * - flops u_spine.u_lanes
     - 0.0670
     - 0.0166
     - 0.0001
     - 0.0837
     - 0.0753
     - 256
   * - flops u_spine
     - 0.0007
     - 0.0000
     - 0.0000
     - 0.0007
     - 0.0006
     - 1
   * - flops u_spine.u_cfg
     - 0.0003
     - 0.0002
     - 0.0000
     - 0.0005
     - 0.0005
     - 64
   * - flops u_spine.u_axi
     - 0.0004
     - 0.0001
     - 0.0000
     - 0.0005
     - 0.0004
     - 41
   * - flops u_spine.u_bridge
     - 0.0001
     - 0.0003
     - 0.0000
     - 0.0005
     - 0.0004
     - 119
   * - flops u_spine.u_reset
     - 0.0001
     - 0.0000
     - 0.0001
     - 0.0002
     - 0.0002
     - 17
   * - flops u_spine.u_sync
     - 0.0001
     - 0.0000
     - 0.0000
     - 0.0001
     - 0.0001
     - 39
   * - level total
     - 12.4332
     - 21.7155
     - 0.0549
     - 34.2036
     - 30.7900
     - 24,001

At the top level, the broadcast network (column buffers, repeaters, trunk
inverters and its repair buffers) draws 26.09 mW of the 34.20 mW, and
18.96 mW of that is switching, which is the wire and pin capacitance of the
1,024 broadcast nets. In the cluster of 72.31 mW, the flop clock pins draw
18.03 mW (eight tiles of 1.97 mW and 2.27 mW at the top level) and the
clock trees 10.82 mW.

Ungated flops that hold at peak
-------------------------------

A flop holds at peak when it is not behind a clock gate, its ``CLK``
toggles at the clock rate and its output toggles at under 0.1% of that
rate. Nearly all of their power is their clock pins'.

.. list-table:: Tile (``xch_tile_1250``), 639 flops, 0.947 mW
   :header-rows: 1
   :widths: 20 56 12 12

   * - Unit
     - Registers (flops)
     - Flops
     - Power (mW)
   * - ``u_seq``
     - ``rx_lane_pipe`` (60), ``rx_desc_pipe`` (48), ``current`` (39),
       ``following`` (39), ``rx_en_pipe`` (16), ``rx_start_pipe`` (16),
       ``end_pipe`` (8), ``look`` (6), ``pointer`` (6) and 11 control
       registers (19)
     - 257
     - 0.374
   * - ``u_cfg``
     - ``stored`` (40), ``cfg_rdata``, ``read_back``, ``staging``,
       ``write_data`` (32 each), ``word`` (9) and 11 flags (12)
     - 189
     - 0.285
   * - ``g_port.u_recv``
     - ``select`` (64), ``pair_addr`` (18)
     - 82
     - 0.123
   * - ``u_agen``
     - ``g_rx.rx_stride`` (32), ``rx_addr`` (18), ``send_stride_q`` (16),
       ``send_addr_q`` (9)
     - 75
     - 0.112
   * - ``u_send``
     - ``corr_count``, ``uncorr_count`` (8 each), ``present_valid`` (6),
       ``mem_rd_addr`` (5)
     - 27
     - 0.040
   * - ``g_port.u_enc``
     - ``mem_wr_addr`` (9)
     - 9
     - 0.014

.. list-table:: Top level (``xch_cluster_1250``), 99 flops, 0.150 mW
   :header-rows: 1
   :widths: 20 56 12 12

   * - Unit
     - Registers (flops)
     - Flops
     - Power (mW)
   * - ``u_spine.u_sync``
     - ``go_q``, ``mask_q``, ``ready_q``, ``release_q`` (8 each),
       ``holdoff_q`` (3), ``ack_q``, ``request_q``, ``request_seen_q``,
       ``stray_q`` (1 each)
     - 39
     - 0.059
   * - ``u_spine.u_bridge``
     - ``response_rdata_q`` (30), ``response_error_q`` (1)
     - 31
     - 0.047
   * - ``u_spine.u_reset``
     - ``tile_stage_q`` (8), ``bridge_stage_q``, ``core_stage_q``,
       ``spine_stage_q`` (1 each) and the four synchronizer stages
     - 15
     - 0.024
   * - ``u_spine.u_cfg``
     - ``access_address_q`` (8), ``access_wdata_q`` (5),
       ``access_write_q`` (1)
     - 14
     - 0.021

The reset synchronizers and the reset pipeline hold at peak but are poor
candidates for a gate, since their clock must run whenever a reset can
arrive. The 48 schedule entry gates are closed at peak and their 1,920
flops are not in the list.

Non-scaling part
----------------

Both grades run one layout on the same activity per cycle, so the part of
the power that does not scale with the clock is (r P1125 - P1250) / (r - 1)
with r = 1.25 / 1.125 (1.1111), from the report figures:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Level
     - 1.125 GHz (mW)
     - 1.25 GHz (mW)
     - Non-scaling part (mW)
   * - tile
     - 4.2871
     - 4.7627
     - 0.0069
   * - top level
     - 30.7900
     - 34.2036
     - 0.0672
   * - cluster
     - 65.0870
     - 72.3052
     - 0.1225

The cluster's leakage is 0.094 mW (eight tiles of 0.0049 mW and 0.0549 mW
at the top level). With the ratio rounded to 1.1111 the cluster's part
reads 0.116 mW. Either way it is under 2% of the 7.2 mW that the recovery
needs, so threshold voltage swaps are no lever.

Levers
------

Each figure is the most that a lever can reach at 1.25 GHz, in mW, for the
tile, the top level and the whole cluster (eight tiles and the top level).
All are upper bounds, not forecasts, and they overlap, so they do not add.

.. list-table::
   :header-rows: 1
   :widths: 16 24 9 9 9 33

   * - Lever
     - What it acts on
     - Tile
     - Top level
     - Cluster
     - Basis of the bound
   * - Clock gating at peak
     - ungated flops that hold at peak and their leaf buffers
     - 1.349
     - 0.212
     - 11.00
     - the holding flops' clock pin power plus their share by fanout of
       their leaf buffers' power, before the new gates' own power
   * - Clock tree
     - tree buffers and the nets between them
     - 0.646
     - 0.997
     - 6.16
     - internal power of the tree's cells plus the switching of tree nets
       that drive no flop; the leaf nets' switching is left out
   * - Receive lane selects
     - the two 32-to-1 selects of each tile
     - 0.036
     - 0
     - 0.29
     - the whole power of the select cells, without the ``lane_in`` port
       buffers
   * - Sizing
     - cells above the kit's smallest drive of their function
     - 0.093
     - 0.065
     - 0.80
     - internal power of those cells outside the clock network, the
       broadcast network and the delay cells
   * - Delay cells
     - hold cells off the lane inputs
     - 0.098
     - 0.739
     - 1.53
     - the whole power of the hold repair's cells outside ``lane_hold*`` and
       outside the lane inputs' paths
   * - Broadcast repeaters
     - repeaters, column buffers, trunk inverters and repair buffers of the
       broadcast nets
     - 0
     - 7.101
     - 7.10
     - internal power of those cells, not the wire's switching

A new clock gate at the full clock rate draws 0.426 uW (the median of the
tile's 56 gates, which are closed at peak), so one gate for each holding
register (48 in the tile, 22 at the top level) takes 0.17 mW of the
gating figure back. The leaf buffers' share in the gating figure is
0.403 mW in the tile and 0.063 mW at the top level, 3.28 mW for the
cluster, and it overlaps the clock tree figure.

The receive lane selects draw little (0.036 mW in the tile, of which the
first stage's internal power is 0.0086 mW), while the 1,024 ``lane_in``
port buffers that feed them draw 0.501 mW. Their switching includes the
selects' input pins, so a new select structure also reaches part of the
port buffers' power, which the figure above leaves out. The delay cell
figure keeps the lane hold ECO's cells (0.167 mW) and the hold repair's
1,114 cells on the lane inputs' paths (0.332 mW) out, because both carry
the lane inputs' thin margins (P5); the ECO changed cells of the repair in
place on those paths (run g6). With the latter counted, the figure would
read 1.86 mW. The broadcast figure is the internal power of the network's
8,949 cells. Fewer or smaller repeaters also lower the pin part of its
18.96 mW of switching, which the figure leaves out.

Only clock gating and the broadcast repeaters have bounds above the
7.2 mW that the recovery needs. How much of either survives the hazards
of the plan (the tile's clock arrival, the broadcast cycle and the worst
slew) was not judged in this run.

Failed input
------------

The script was run once on a copy of the sign-off folder whose
``xch_tile_1250`` activity file had been cut at 2,000,000 bytes, and once
with the cut line removed as well::

    power split: build/bad_signoff/xch_tile_1250/activity/activity.tcl:41827: unparsed line 'set "::so::activity(input1810.A)" {6.40'
    make: *** [checks/power.mk:8: power-split] Error 1

    power split: build/bad_signoff/xch_tile_1250/activity/activity.tcl: the activity setter at the end is missing or cut short

Both exited with status 1 and wrote no output file. A missing
``instances.tsv`` of ``xch_cluster`` and a filler given power in it
stopped the script as well (``not found``, ``has power but is not in the
netlist``).

Not done
--------

No lever was tried, and no timing was run. The activity is the locked
testbench's, as the sign-off read it. The clock pin figures of the few
flops without a quiet flop of their own cell are estimates: ``SDFHx1`` in
SLVT rests on one flop, the single ``SDFHx2`` and the top level's
``DFFHQNx1`` flops on the least per toggle of their clocked flops, and the
spine's scan lockup latch is not clocked at peak.

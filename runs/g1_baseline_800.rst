Release 1.0 timed at 800 ps (g1)
================================

The layouts of release 1.0 were rebuilt from the committed files of commit
08bdac5, whose layout inputs equal those of the release commit e54aa68. The
tile's whole sign-off at 1.125 GHz gave the figures of run t6 to the last
digit (setup +43.3 ps, hold +9.4 ps, 4.274 mW), so the rebuild is the
release layout. Both levels were then timed by the sign-off command with
the configurations ``xch_tile_1250`` and ``xch_cluster_1250`` (timing checks
only), and flat with both netlists and the sign-off's extraction. Failing
endpoints were sorted into classes by ``flow/common/path_classes.tcl`` on the
sign-off's netlist and extraction, one path an endpoint.

Result
------

.. list-table:: Worst slack at 800 ps (ps)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Timing
     - setup, SS
     - failing endpoints
     - hold, SS
     - hold, FF
   * - tile (sign-off)
     - -45.6
     - 14 of 7,056
     - +28.4
     - +9.4
   * - cluster, tiles as views (sign-off)
     - -43.4
     - 706 of 12,309
     - +26.4
     - +12.0
   * - flat
     - -45.6
     - 685
     - +26.4
     - +9.4

Hold is the release's at both corners, since the hold constraints do not
depend on the period. The shift mode is the same at both grades and passes
(tile setup +7,684.6 ps, hold +11.1 ps at FF). The cluster's sign-off also
failed the tile's minimum period: the tile's Liberty view of release 1.0
states 851.2 ps, which is the tile's own worst path at 888.88 ps.

.. list-table:: Failing setup endpoints by class at SS (ps)
   :header-rows: 1
   :widths: 22 14 14 50

   * - Class
     - endpoints
     - worst
     - worst path
   * - tile ``u_agen``
     - 8 a tile
     - -45.6
     - ``u_agen.rx_addr[0]`` to ``rx_addr[15]``, the receive address adder
   * - tile ``u_enc``
     - 2 a tile
     - -33.0
     - ``g_port[0].u_recv.pair_data[31]`` to ``u_enc.mem_wr_data[71]``
   * - tile ``rst_n``
     - 4 a tile
     - -8.5
     - ``rst_n`` to ``u_agen.rx_addr[3]`` (synchronous clear)
   * - ``lane_in``
     - 666
     - -42.0
     - ``lane_in[1]`` to ``u_spine.u_lanes.broadcast_q[257]``
   * - bridge, core side
     - 10
     - -27.7
     - ``u_bridge.ack_toggle_q`` to ``u_cfg.access_address_q[2]``
   * - tile pins to the bridge
     - 4
     - -24.8
     - ``u_tile7/cfg_rdata[6]`` to ``u_bridge.response_rdata_q[6]``
   * - AXI4-Lite inputs
     - 11
     - -21.7
     - ``s_axi_arvalid`` to ``u_spine.u_axi.rdata_q[30]``
   * - ``sync_ack``
     - 1
     - -17.2
     - ``sync_ack`` to ``u_spine.u_sync.ack_q``
   * - memory ports, outputs, broadcast
     - 0
     -
     - broadcast worst +22.5 ps (``broadcast_q[448]`` to ``u_tile3``)

The class figures come from the timer on the sign-off's own netlist and
extraction in a session of their own, and read up to 1.4 ps better than the
sign-off's session on the cluster (-42.0 against -43.4 ps, 692 against 706
endpoints). Flat, the tiles' receive adders and check-bit encoders fail in
all eight copies (64 and 16 endpoints), and ``lane_in`` fails at 581
endpoints, by up to 39.1 ps.

The ten worst paths
-------------------

The tile's five worst, each read stage by stage in the sign-off's report:

- ``u_agen.rx_addr[0]`` to ``rx_addr[15]`` (-45.6 ps), and the same adder
  to ``rx_addr[14]`` (-23.2 ps): a ripple chain of twelve full adders
  (FAx1, 30 to 40 ps of carry each) and two majority cells, 794 ps from the
  register's clock.
- ``g_port[0].u_recv.pair_data[31]`` to ``g_port[0].u_enc.mem_wr_data[71]``
  (-33.0 ps): the SEC-DED check bits of the write side, an AO32 and a full
  adder's sum output (152 ps) ahead of seven XOR levels and the clearing
  AND.
- ``u_seq.send_desc[1]`` to ``u_agen.send_addr_q[7]`` and ``[15]`` (-29.8
  and -24.5 ps): the send address from the descriptor, six levels of
  descriptor selection (OR3, OA332, AND3) ahead of six full-adder carries
  and the sum's XOR.

The cluster's five worst:

- ``lane_in[1]`` to ``broadcast_q[257]`` (-43.4 ps) and ``lane_in[32]`` to
  ``broadcast_q[288]`` (-41.8 ps): the input buffer (36 ps), then four hold
  cells (HB3xp67, HB2xp67, HB1xp67 and a BUFx2, 205 ps) ahead of the
  register, whose clock arrives 65 ps before the reference register's. The
  hold cells serve the hold check at FF, where the input may change at the
  reference edge (minimum input delay 0).
- ``s_axi_arvalid`` to ``u_axi.rdata_q[30]``, ``[28]`` and ``[31]`` (-21.7,
  -17.2 and -17.1 ps): input buffer and a 77 ps hold cell, the read-address
  decode (OR3, AO21, OR3), two further hold cells (125 ps), three buffers
  that fan the select out to 32 bits, and the data multiplexer.

The broadcast path ``broadcast_q[448]`` to ``u_tile3/lane_in[448]`` keeps
+22.5 ps: clock to output 94.5 ps, two buffers behind the register (88 ps),
the INVx13, the repeater, the far repeater and the column buffer (208 ps),
392 ps from the register's clock to the tile's pin, then the tile's own
lane select to its landing register, 124 ps of setup in the tile's view.

Review findings
---------------

G1 is confirmed. ``lane_in``, ``sync_ack`` and the AXI4-Lite inputs fail by
42, 17 and 22 ps at 800 ps with the port budgets as specified in ps (the
review estimated 47, 24 and 28 ps from the release slacks at 888.88 ps).
Two classes that the review did not name fail as well: the bridge's core
side (-27.7 ps) and the tiles' configuration read data into the bridge
(-24.8 ps). The outputs, the memory ports and ``sync_req`` pass.

G2 is confirmed in sign and corrected in size. The broadcast paths do not
fail, but they keep +22.5 ps, not the 163 ps that the estimate of 610 ps
against 773 ps gives: the register's clock to output is 94.5 ps, not 60,
two timing buffers stand behind it, and the tile's lane select with its
hold buffer takes more than 150 ps.

What was not run
----------------

The whole sign-off at 800 ps was not run on the release layout, only its
timing checks. The tile's whole sign-off at 1.125 GHz failed only its lock
check in the checkout of 08bdac5, whose lock predates this grade's locked
files, and passed every check in a checkout of the current lock.

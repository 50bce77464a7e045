Tile port budgets from the spine's shares (p2)
==============================================

The tile's budgets of release 1.1 lay below the spine's measured share on
most pin groups, so a tile that passed its own sign-off could miss a tile
pin across the boundary. This run read the shares again on the release 1.1
layouts of run g7, flat at SS at 1.25 GHz, once with the flow's extraction
(``final.spef`` of both levels) and once with the sign-off's
(``parasitics/SS.spef`` of ``xch_cluster_1250`` and ``xch_tile_1250``)::

    make tile-budgets

Each input's share is its arrival at the first cell inside the tile less
the tile's own mean register arrival, and each output's is the output delay
that the path leaves after the last cell inside the tile, the worst of the
5,000 worst paths of each group. The new budget is the larger share plus
15 ps, rounded up to 5 ps. Where a share lies more than 15 ps under the old
budget, the old budget stands.

.. list-table:: Shares at SS (ps) and budgets
   :header-rows: 1
   :widths: 34 14 14 12 12

   * - Pin group
     - Flow
     - Sign-off
     - Release 1.1
     - New
   * - ``lane_in``
     - 442.9
     - 435.3
     - 400
     - 460
   * - ``lane_out``
     - 150.8
     - 148.2
     - 300
     - 300
   * - ``mem_rd_data``
     - 463.5
     - 464.2
     - 355
     - 480
   * - memory outputs
     - 463.4
     - 461.7
     - 355
     - 480
   * - ``cfg_*`` inputs
     - 499.6
     - 490.5
     - 400
     - 515
   * - ``cfg_ack``, ``cfg_err``, ``cfg_rdata``
     - 514.1
     - 504.1
     - 400
     - 530
   * - ``sync_go``
     - 222.9
     - 219.9
     - 400
     - 400
   * - ``rst_n``
     - 403.3
     - 399.2
     - 400
     - 420
   * - ``sync_rdy``
     - 357.9
     - 346.0
     - 400
     - 400
   * - ``scan_in``, func
     - 509.2
     - 500.2
     - 400
     - 525
   * - ``scan_out``, func
     - 428.6
     - 417.3
     - 400
     - 445

The two extractions differ by up to 12 ps (11.3 ps on the groups whose
budget follows its share), the flow's reading the larger on all groups but
``mem_rd_data``. The budgets are written in the tile's
constraints for both grades and for shift, and in the tile's sign-off
configurations, which check that the constraints hold them. The worst pins
were ``u_tile7`` for the lanes and the memory inputs, ``u_tile0`` for the
configuration inputs and ``u_tile4`` for the configuration outputs.

The shares depend on the spine's layout, so they are read again on each
release's layouts. The tile closed against these budgets in the layouts of
the power recovery (run p3).

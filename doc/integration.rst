Integration
===========

This chapter lists what the chip must provide around each of the 184
clusters, and what the cluster hands to chip integration.

Placement
---------

Every cluster origin lies on a 100 um grid of the chip. The die's width and
height are multiples of the 50 um bump pitch, and the cluster's grid assumes
bumps at (25 + 50i, 25 + 50j) um from its lower left corner, VDD where i + j
is even. A 100 um step keeps that phase in every copy, so the keep-out of the
process and thermal monitor sits under a VDD bump site in every cluster.

The monitor is placed by the chip in the 40 by 40 um keep-out of the spine.
The cluster leaves no cells and no M1 to M5 wiring there, and no cluster VDD
metal under the monitor's bump pad. The monitor's supply stack, its ground
and its signal routes to cluster ports are not provided yet, because they
need the monitor's pin list.

Clocks
------

clk_core and clk_axi arrive on separate pins of the east edge. clk_axi is
clk_core divided by two at the chip clock generator, and its rising edges
fall on alternate rising edges of clk_core. The bridge between them is timed
as synchronous, with the two pins taken as aligned. Any misalignment at the
pins comes out of the 8 ps hold and 27 ps setup uncertainty, so the chip must
deliver the two edges within 8 ps of each other at the cluster's pins.

scan_clk is used only in test mode, where ``test_mode`` switches both clock
roots to it. ``test_mode`` must be static while any clock runs.

Resets
------

``rst_core_n`` and ``rst_axi_n`` are asynchronous at the pins and are
synchronized inside the cluster on assertion and release. The clocks must run
while either reset is low, for at least 16 clk_core cycles (``rst_core_n``)
or eight clk_axi cycles (``rst_axi_n``). The AXI4-Lite manager must not start
an access while ``rst_axi_n`` is low.

Sync tree
---------

The chip sync tree samples ``sync_req`` and answers with a ``sync_ack`` that
is high for one clk_core cycle. ``sync_req`` falls only at the second edge
after the cluster samples ``sync_ack``, so the tree must ignore ``sync_req``
in the two cycles that follow its acknowledge. The cluster keeps
``sync_req`` low for eight cycles after each release.

Memory ports
------------

Each tile's compute-tile memory sees one read port and two write ports.
Requests are launched by clk_core registers in the tile. Read data must be
valid at the tile's pins from the second edge after the request was launched
until the third, within the 355 ps input budget. Both write ports may name the
same address in one cycle only if the memory defines the outcome, because the
cluster does not order them.

Hand-off views
--------------

``make cluster-handoff`` writes the cluster's hand-off from its final
database into the ``handoff`` folder of the cluster's build. The tile's own
views, which the cluster's layout and timing read, come from
``make tile-handoff`` and stay in the tile's build.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - View
     - File
     - Content
   * - GDS
     - ``xch_cluster.gds``
     - the final layout, with its eight tiles merged
   * - LEF
     - ``xch_cluster.lef``
     - the abstract: signal pins on M3 to M6 at the die edges, VDD and VSS
       pins on the M9 straps, and M1 to M9 blocked over the whole die
   * - Liberty
     - ``xch_cluster_SS.lib``, ``xch_cluster_TT.lib``, ``xch_cluster_FF.lib``
     - the timing model of each corner
   * - netlist
     - ``xch_cluster.v``
     - the final netlist, with each tile as an instance of module
       ``xch_tile`` and without filler and tap cells
   * - SPEF
     - ``xch_cluster.spef``
     - the final extraction of the cluster, in which each tile is a cell
   * - SDC
     - ``xch_cluster.func.sdc``, ``xch_cluster.shift.sdc``
     - the cluster's constraints of both modes, as committed
   * - grid
     - ``xch_cluster.grid.txt``
     - the straps, via arrays, keep-outs and bump pads of both supplies
   * - IR map
     - ``xch_cluster.ir.txt``
     - the worst static drop in every 25 um square at peak exchange
   * - scan chain order
     - ``xch_cluster.scan_chains.txt``
     - every chain from ``scan_in[N]`` to ``scan_out[N]``, flop by flop

Timing views
~~~~~~~~~~~~

Each Liberty view is written in a session that holds its corner alone,
because with several corners loaded the fast view takes the slow corner's
clock-to-output delays and hides hold misses at the chip top. The views are
written from the functional constraints without their port driving cell,
which the model would otherwise count into every arc, and with the routed
parasitics. The tiles inside are timed by their own views of the same
corner. Shift mode has no view, so the chip times scan shift on the netlist
and SPEF of both levels.

The constraints count every port budget from the mean clock arrival at the
cluster's registers, not from the clock pin. The views carry the clk_core and
clk_axi insertion delays as internal clock latency, and the chip's clock
tree must deliver the edges of the registers on the other side of each port
balanced to that latency. Both constraint files take that arrival from the
SDC procedures of the sign-off installation, which they source, so they can
be read only where those procedures are installed.

Power grid
~~~~~~~~~~

The grid description is read from the final database. Its ``strap`` lines
give, for each supply and layer, runs of straps of one width and extent with
their direction, pitch, first centre line and count. Its ``via`` lines give
the via arrays between layers, with their cut rows, columns, size and pitch.
Its ``keepout`` lines give the monitor's keep-out (cells and M1 to M5) and the
monitor's pad (M8 and M9). Its ``bump`` lines give every bump site of the
checkerboard with the M9 straps under its pad. The chip's 16 um pad of a VDD
bump covers the VDD strap whose centre lies 4 um west of the bump's centre,
and a VSS pad covers the VSS strap 4 um east of it, so the chip joins the
cluster only at the M9 under its pads. The monitor's site is marked, and no
cluster M8 or M9 lies under its pad.

IR map
~~~~~~

The IR map reduces the VDD and VSS voltage maps of the cluster's whole
sign-off run, at the power of its peak-exchange workload. For each rail it
gives the worst point with its instance, then the worst drop of every 25 um
square in mV and in percent of 0.7 V, with the number of points in the
square. A tile enters the maps as one point at its centre, so the squares
over a tile show no drop inside it. The tile's own drop, within its 0.3%
share, is in the tile's sign-off and adds to the cluster's. The rule stops
when either map is missing or older than the final layout, because the map
must be of the layout that is handed off.

Scan chain order
~~~~~~~~~~~~~~~~

Each line gives the chain number N, the position of the flop counted from
``scan_in[N]`` (1 first) and the flop. A tile's flops carry the tile instance
and a ``/`` ahead of their names. Chains 7t to 7t+6 run through tile t in the
order of the tile's own chain file, and chains 56 to 58 run through the spine.
``scan_out[N]`` follows the last flop of chain N. The scan flops have only an
inverted output, so the polarity of a shifted bit changes at every flop and at
each inverter between flops, which the netlist gives. Chain 56 passes the
lockup latch ``u_spine.scan_lockup`` where it moves from the clk_axi flops to
the clk_core flops, and the latch takes no position.

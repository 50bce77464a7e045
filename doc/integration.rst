Integration
===========

This chapter lists what the chip must provide around each of the 184
clusters, and what the cluster hands to chip integration.

Placement
---------

The cluster is 300 by 250 um, six bump pitches by five. Every cluster origin
must lie on a 100 um grid of the chip. The cluster's grid assumes bumps at
(25 + 50i, 25 + 50j) um from its lower left corner, VDD where i + j is even.
Any two origins on that grid differ by an even number of pitches in x and in
y, so every copy sees the same phase and its monitor keep-out sits under a
VDD bump site. Clusters stacked at their own height of 250 um, five pitches,
would put every second copy's monitor site under a VSS bump.

The views and analyses are of the cluster as drawn (R0). Mirrored about the
x axis (MX), the cluster keeps the bump phase, because its five bump rows lie
symmetric about the middle one, which holds the monitor site (225, 125) um.
Mirrored about the y axis (MY or R180), it does not, because each of its six
bump columns maps onto a column of the other phase, and every supply strap
would lie under a pad of the other net.

Monitor site
------------

The chip places the process and thermal monitor in the cluster's keep-out,
and the chip's voltage control reads it. The cluster does not have the
monitor's pin list, so it reserves a supply path, a ground connection and
sixteen signal lines for it. A monitor that needs more lines, another supply
or a larger window changes the cluster's ports and abstract, so its layout,
sign-off and hand-off must be run again.

.. list-table:: Reserved for the monitor (cluster coordinates, um)
   :header-rows: 1
   :widths: 18 34 48

   * - Item
     - Place
     - Cluster content
   * - keep-out
     - centred on the monitor's bump at (225, 125)
     - no cells and no cluster metal on M1 to M5; broadcast trunks and grid
       straps cross it on M6 and M7, and the monitor lines enter it on M6
   * - window
     - centred on the same bump
     - no cluster metal of any net on M6 to M9
   * - monitor bump pad
     - under the same bump
     - no cluster metal on M8 or M9
   * - ground
     - the M6 VSS straps over the keep-out, outside the window
     - VSS pin shapes of the abstract
   * - ``mon_ctl[7:0]``, ``mon_sts[7:0]``
     - east edge, y 108 to 141
     - M6 pins
   * - ``mon_site_ctl[7:0]``, ``mon_site_sts[7:0]``
     - x 244, each on the track of its east pin
     - M6 pin shapes

The abstract leaves the keep-out open on M1 to M5 and the window open on M6
to M9, and blocks the rest of the die on M1 to M9. The excerpt below gives
the keep-out, window, pad and monitor ground as the grid description of the
release layout holds them.

.. include:: handoff/monitor_site.rst

Supply and ground
~~~~~~~~~~~~~~~~~

The monitor's VDD comes from its own bump at (225, 125) um, which feeds the
monitor alone. The chip drops the monitor's supply stack from that pad to M5
inside the keep-out, through the window on M6 and M7. The monitor's ground is
the cluster's VSS. The chip connects it from below to the VSS pin shapes,
which are the spine grid's M6 VSS straps where they cross the keep-out
outside the window (their width and pitch are in the excerpt above).

The cluster's IR analysis leaves out the monitor's current, both its VDD
current and its return through the cluster's VSS straps. The chip must add
that current to its own analysis of the VSS grid around the keep-out.

Signal lines
~~~~~~~~~~~~

Each ``mon_site_`` pin is a small M6 shape 1 um inside the keep-out's east
side, on the track of its east pin, so each line is one straight M6 run of
about 56 um. The chip joins each ``mon_site_`` pin to the monitor's pin below
M6 inside the keep-out, and routes the east pins to the voltage control.

The lines are asynchronous to every cluster clock. Each is bounded at 250 ps
port to port at the slow corner in both modes, with no hold check, as the
Interface chapter gives under Monitor lines. The bits of one group may
therefore arrive up to 250 ps apart, before any skew of the chip's own
routes. The monitor and the voltage control must read the lines through a
qualifier or a Gray-coded value that the receiving end synchronizes into its
own clock, and never as a group of raw bits. The lines have no clock, so
their bound and delays are the same at both speed grades. The excerpt below
gives the slowest line of each group on the hand-off netlist at SS.

.. include:: handoff/monitor.rst

Speed grades
------------

One layout of the cluster serves two speed grades: 1.125 GHz, the grade of
release 1.0, and 1.25 GHz. Function, ports, pins, outline, grid and test
structure are the same in both, and the grade is chosen by the constraints
alone. Each grade has its own sign-off configuration and its own functional
hand-off constraints.

.. list-table:: Speed grades
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - 1.125 GHz
     - 1.25 GHz
   * - clk_core period
     - 888.88 ps
     - 800 ps
   * - clk_axi period
     - 1,777.76 ps
     - 1,600 ps
   * - scan_clk period, shift mode
     - 10 ns
     - 10 ns
   * - port budgets (lanes, memory, sync, AXI4-Lite)
     - as under Port budgets
     - the same, in ps
   * - reset pins to the synchronizers' first stages
     - 888.88 ps
     - 800 ps
   * - monitor lines, port to port
     - 250 ps
     - 250 ps
   * - sign-off configuration
     - ``xch_cluster``
     - ``xch_cluster_1250``
   * - functional constraints of the hand-off
     - ``xch_cluster.func.SS.sdc``, ``.TT.sdc``, ``.FF.sdc``
     - ``xch_cluster_1250.func.SS.sdc``, ``.TT.sdc``, ``.FF.sdc``
   * - shift constraints of the hand-off
     - ``xch_cluster.shift.SS.sdc``, ``.TT.sdc``, ``.FF.sdc``
     - the same files
   * - Liberty views
     - ``xch_cluster_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - the same files
   * - GDS, LEF, netlist, SPEF, grid, IR map and chain order
     - one set
     - the same set

The shift mode is the same in both grades, with scan_clk at 10 ns, so its
constraints are written once and serve both. The Liberty views hold no
clock period. ``make cluster-handoff`` writes them with the functional
constraints of each grade and requires every figure of the two to agree
within 0.01 ps, so one set serves both grades (Timing views). The IR map is
at the peak-exchange power of the 1.25 GHz grade, which draws the most
current.

The layouts of main (the tile, which is release 1.2's, and the cluster of
run r6) are implemented at 800 ps, like release 1.1's.
Its hand-off gives positive setup and hold slack on every boundary group at
both grades, on the netlist and on the Liberty views (excerpt under Timing
views). Release 1.0's layout gave negative setup slack at 1.25 GHz on
``lane_in``, ``sync_ack`` and the AXI4-Lite inputs (run g1).

At peak exchange the cluster draws 62.5 mW at 1.25 GHz and 56.3 mW at
1.125 GHz, each tile 3.50 and 3.15 mW of it, by the sign-off command's
power on the testbench's peak-exchange workload at the typical corner
(run r6). The chip's power plan counts 65.1 mW a cluster at either grade.

Clocks
------

clk_core, clk_axi and scan_clk are pins on the east edge, on M4 or M6 within
the spine's height (y 76 to 174 um), with the rest of the east-edge group.
clk_axi is clk_core divided by two at the chip clock generator, and its
rising edges fall on alternate rising edges of clk_core. The bridge between
them is timed as synchronous, with the two pins taken as aligned. Any
misalignment at the pins comes out of the 8 ps hold and 27 ps setup
uncertainty, so the chip must deliver the two edges within 8 ps of each
other at the cluster's pins. Inside the cluster the clk_axi tree is built to
the clk_core insertion delay at the bridge. There clk_axi arrives 2.3 ps
after clk_core at SS and 16.2 ps after it at FF (run c6).

scan_clk is used only in test mode, where ``test_mode`` switches both clock
roots to it. ``test_mode`` must be static while any clock runs.

Resets
------

``rst_core_n`` and ``rst_axi_n`` are asynchronous at the pins and are
synchronized inside the cluster on assertion and release, so the chip's reset
distribution needs no timing relation to the cluster's clocks.
``rst_core_n`` reaches only the first stage of its synchronizer on clk_core,
and ``rst_axi_n`` only the first stages of its two synchronizers, on clk_axi
and on clk_core. The constraints bound the path from each pin to those first
stages to one clk_core cycle of the grade, port to register without clock
latency, and check no hold there, because release is resynchronized.

The chip must meet that bound at both pins, as the functional hand-off
constraints of its grade give it, with its reason: ``set_max_delay
-ignore_clock_latency`` of 888.88 ps and ``set_false_path -hold`` from
``rst_core_n`` and ``rst_axi_n`` in ``xch_cluster.func.<corner>.sdc`` at
1.125 GHz, and the same with 800 ps in ``xch_cluster_1250.func.<corner>.sdc``
at 1.25 GHz. The path runs from the cluster's pin, so the chip's part is to
drive each pin at least as strongly as the BUFx4 cell of the port budgets.
The bound must be timed on the hand-off netlist and SPEF. The Liberty views
carry the setup and hold checks at the first stages, against clk_core and
clk_axi, as the netlist has them, but a timing model counts the clock's
insertion delay into each check. A bound that ignores clock latency
therefore reads optimistic on a view, by about that insertion delay. The
reset row of the boundary excerpt under Timing views gives both figures.

The clocks must run while either reset is low, for at least 16 clk_core
cycles (``rst_core_n``) or eight clk_axi cycles (``rst_axi_n``). Lanes,
memory enables and ``sync_req`` fall to 0 within eight clk_core cycles of the
assertion of ``rst_core_n``. At power-up, with both resets low from the
start, the lanes, memory enables, ``sync_req`` and the AXI ready and valid
signals are defined and low from the eighth clk_core edge, and may be
unknown before it (the four-state simulation, run c10). The AXI4-Lite manager must not start an
access while ``rst_axi_n`` is low.

In test mode the reset pins replace the synchronized resets. The shift mode
times them against scan_clk with a 2 ns input budget, so the tester must
drive them in step with scan_clk. The monitor lines are not reset.

Sync tree
---------

The chip sync tree samples ``sync_req`` and answers with a ``sync_ack`` that
is high for one clk_core cycle. ``sync_req`` falls at the first edge after
the cluster samples ``sync_ack``, which is the second edge after the tree
launched it, so the tree must ignore ``sync_req`` in the two cycles that
follow its acknowledge. The cluster keeps ``sync_req`` low for eight cycles
after each release.

Memory ports
------------

Each tile's compute-tile memory sees one read port and two write ports.
Requests are launched by clk_core registers in the tile. For a request
launched at edge n, the memory must launch the read word at edge n+2 so that
it reaches the cluster's pins within the 355 ps input budget, and the tile
captures it at edge n+3. Both write ports may name the same address in one
cycle only if the memory defines the outcome, because the cluster does not
order them.

Port budgets
------------

Every synchronous port has a budget for the part of its cycle outside the
cluster. An input delay runs from the reference clock edge to the data's
arrival at the cluster's pin, and an output delay covers the chip's route and
the setup of the register that captures the output. The minimum delays are
0, so an input may change no earlier than the reference edge, and the chip's
capture of an output may need no hold time beyond it.

.. list-table:: Port budgets (ps)
   :header-rows: 1
   :widths: 18 22 22 19 19

   * - Interface
     - Ports
     - Clock
     - Input
     - Output
   * - lanes
     - ``lane_in``, ``lane_out``
     - clk_core
     - 485
     - 445
   * - memory ports
     - ``mem<t>_*``
     - clk_core
     - 355
     - 355
   * - sync
     - ``sync_ack``, ``sync_req``
     - clk_core
     - 400
     - 400
   * - AXI4-Lite
     - ``s_axi_*``
     - clk_axi
     - 890
     - 890
   * - scan, func
     - ``scan_in``, ``scan_out``
     - clk_core
     - 50
     - 50
   * - scan, shift
     - ``scan_in``, ``scan_out``
     - scan_clk
     - 2,000
     - 2,000
   * - resets, func
     - ``rst_core_n``, ``rst_axi_n``
     - none
     - one clk_core cycle to the synchronizers (Speed grades)
     -
   * - resets, shift
     - ``rst_core_n``, ``rst_axi_n``
     - scan_clk
     - 2,000
     -
   * - monitor lines
     - ``mon_*``
     - none
     - 250 port to port
     -

The budgets are the same, in ps, at both speed grades. In the shift mode the
functional ports keep their budgets, counted against scan_clk. Every input
is timed as driven by a BUFx4 cell of the kit (``BUFx4_ASAP7_75t_L``), and
every output with a load of 3 fF, so the chip must drive the inputs at least
that strongly and buffer each output near its pin.

The reference edge is not the clock pin but the mean clock arrival at the
cluster's registers of that clock, as the Timing views section below
describes. The chip's clock tree must clock the registers on the other side
of each port at that arrival. In run c8 the reference at FF was 270.3 ps in
the cluster's own timing, where the tiles are blocks, and 260.7 ps with the
tiles flattened, because at FF the clock reaches the tiles' registers about
10 ps before the spine's.

Checks run and not run
----------------------

The figures below are of main's layouts, the tile of run r5 and the
cluster of run r6, each signed off under both grades' configurations
(``runs/``). Release 1.2's figures are in run p6's record and release
1.1's in run g7's. The figures of the hand-off's own checks are in the
excerpt after the table.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - 1.125 GHz
     - 1.25 GHz
   * - cluster sign-off, both modes, SS, TT and FF
     - SIGNOFF PASS; setup +84.4 ps at SS, hold +15.8 ps at FF, 56.3 mW
       at peak exchange, worst slew 0.242 ns of 0.32
     - SIGNOFF PASS; setup +4.6 ps at SS, hold +15.8 ps at FF, 62.5 mW
       at peak exchange, worst slew 0.242 ns of 0.32
   * - tile sign-off
     - SIGNOFF PASS; setup +108.7 ps, hold +10.08 ps, 3.15 mW
     - SIGNOFF PASS; setup +19.8 ps, hold +10.08 ps, 3.50 mW
   * - flat timing across the hierarchy
     - setup +84.4 ps at SS; hold at FF +5.1 ps (func) and +7.0 ps
       (shift), +20.5 ps in shift at SS
     - setup +17.1 ps at SS; hold at FF +5.1 ps (func) and +7.0 ps
       (shift), +20.5 ps in shift at SS
   * - scan shift and capture simulation of the routed cluster
     - 59 chains, 29,568 flops, 23,359,627 bits checked, no mismatch
     - the same (shift runs at scan_clk)
   * - four-state reset simulation
     - pass
     - pass

Flat hold is thinnest on lane inputs into the spine's lane registers. With
the tiles flattened, the budgets' reference, the mean clock arrival at the
port registers, takes in the tiles' registers, which the clock reaches
earlier at FF, so these paths read 20.6 ps worse than in the cluster's
own timing (run r5), which the hand-off constraints and views carry. The
cluster's ECO
stage gives the lane registers hold delay for that (runs g6, p4, r2, r5 and
r6), so a chip that clocks the lane sources at the tiles' arrival still
meets hold there by +5.1 ps (func) and +7.0 ps (shift). The delay costs
the lane registers' setup in the cluster's own timing, where the worst at
1.25 GHz is +4.6 ps; flat, it reads +17.1 ps.

.. include:: handoff/checks.rst

The shift mode has no Liberty view, so the chip times scan shift on the
netlist and SPEF of both levels. Capture is not a signed-off mode, and it is
checked only by the scan simulation at the shift frequency. The DRC deck
checks a sample of the die's windows (150 of 750 in run c6). LVS on ASAP7
traces metal and vias to the cells' pins without extracting devices (run c6).
The sign-off command judged the antenna check not applicable: the kit has
no antenna rules (run c14). The
IR analysis is static only, leaves out the monitor's current and enters each
tile as one point, whose own drop is in the tile's sign-off. The tile's
equivalence and RTL comparisons hold only with ``scan_en`` at 0, and the
chains are covered by the scan simulation (run t6).

Hand-off views
--------------

``make cluster-handoff`` writes the cluster's hand-off from its final
database into the ``handoff`` folder of the cluster's build and checks it.
The tile's own views, which the cluster's layout and timing read, come from
``make tile-handoff`` and stay in the tile's build.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - View
     - File
     - Content
   * - GDS
     - ``xch_cluster.gds``
     - the final layout, with the tile's layout merged into each of its eight
       instances
   * - LEF
     - ``xch_cluster.lef``
     - the abstract: signal pins at the die edges and inside the keep-out,
       VDD and VSS pins on the M9 straps, VSS pins on the M6 straps over the
       keep-out, and obstructions that leave the monitor site open
   * - Liberty
     - ``xch_cluster_SS.lib``, ``xch_cluster_TT.lib``, ``xch_cluster_FF.lib``
     - the timing model of each corner, for both speed grades, with the
       sixteen arcs of the monitor lines and the checks of the reset pins
   * - netlist
     - ``xch_cluster.v``
     - the final netlist, with each tile as an instance of module
       ``xch_tile`` and without filler and tap cells
   * - SPEF
     - ``xch_cluster.spef``
     - the final extraction of the cluster, in which each tile is a cell
   * - SDC
     - ``xch_cluster.func.SS.sdc`` and the same for each corner (SS, TT,
       FF) at 1.125 GHz, ``xch_cluster_1250.func.SS.sdc`` and so on at
       1.25 GHz, ``xch_cluster.shift.SS.sdc`` and so on for both grades
     - the constraints of the mode and grade as its timing read them, with
       every port budget resolved into a plain delay at that corner and
       every exception with its reason
   * - grid
     - ``xch_cluster.grid.txt``
     - the straps, via arrays, monitor site, monitor ground and bump pads of
       both supplies
   * - IR map
     - ``xch_cluster.ir.txt``, ``xch_cluster.ir_VDD.csv.gz``,
       ``xch_cluster.ir_VSS.csv.gz``
     - the static drop of both levels at peak exchange, as worst points and
       25 um squares, and at every supply terminal of the spine and the tiles
   * - scan chain order
     - ``xch_cluster.scan_chains.txt``
     - every chain from ``scan_in[N]`` to ``scan_out[N]``, flop by flop

The figures below are excerpts of the hand-off reports of run r6, main's
layouts, which ``make cluster-excerpts RUN=r6`` writes into
``doc/handoff``.

Abstract
~~~~~~~~

The signal pins of the abstract are the die-edge pins on M3 to M6 and the
sixteen ``mon_site_`` pins, which are M6 shapes of 70 by 32 nm inside the
keep-out. VDD and VSS each have a pin on their M9 straps, where the bump
pads land. VSS has a second pin for the monitor's ground, made of the
M6 VSS straps where they cross the keep-out, cut to it, in the pieces that
the Monitor site excerpt counts.

The obstructions cover the die on every layer that the cluster uses (M1 to
M9 and the threshold-voltage implant layers), less the openings below. Each
opening is one of the database's own obstructions, so the abstract follows
the floorplan. Pins at the die edges stay under the obstructions and are
reached from outside the die. Cut layers are not blocked, because a via
needs metal on both of its layers.

.. list-table:: Openings of the abstract (cluster coordinates, um)
   :header-rows: 1
   :widths: 22 34 44

   * - Layers
     - Opening
     - For
   * - M1 to M5, implants
     - keep-out, x 205 to 245, y 105 to 145
     - the monitor's cells and wiring
   * - M6 and M7
     - window, x 223 to 227, y 123 to 127
     - the monitor's supply stack
   * - M8 and M9
     - bump pad, x 217 to 233, y 117 to 133, which holds the window
     - the monitor's pad, under which the cluster draws no M8 or M9
   * - M6
     - every pin shape inside the keep-out
     - the chip's via from below, which an obstruction over the pin would
       refuse

``make cluster-abstract-check``, which ``make cluster-handoff`` runs, holds
the abstract to the final GDS and DEF. Every pin shape must lie on metal of
its layer that carries the pin's name. Where a metal layer has neither
obstruction nor pin, the layout must have no metal of that layer at any
level of the hierarchy, and where an implant layer is open it must place no
cell. Every routing blockage of the DEF must be open in the abstract. The
same check counts the cells under each of the eight ``xch_tile`` instances
of the GDS against the tile's DEF. The rule then moves ``mon_site_ctl[0]``
0.8 um north, onto a VSS strap, in a copy of the abstract
(``tests/cases/moved_pin_lef.py``) and requires the check to fail on that
pin.

.. include:: handoff/abstract.rst

Timing views
~~~~~~~~~~~~

Each Liberty view is written in a session that holds its corner alone,
because with several corners loaded the fast view takes the slow corner's
clock-to-output delays and hides hold misses at the chip top. The views are
written from the functional constraints without their port driving cell,
which the model would otherwise count into every arc, and with the routed
parasitics. The reset pins' bound and hold exception are left out of the
constraints that write the views, because the model drops every check that
an exception turns off and has no place for a bound from a port. The views
therefore carry the setup and hold checks of both reset pins at the
synchronizers' first stages, and the rule that times the views fails when
one is missing. The bound itself is in the hand-off constraints (Resets).
The tiles inside are timed by their own views of the same corner. Shift mode
has no view, so the chip times scan shift on the netlist and SPEF of both
levels.

A timing model holds no clock period, so the views do not depend on the
speed grade. ``make cluster-handoff`` writes each corner's view again with
the constraints of the 1.25 GHz grade and compares every figure of the two,
words exactly and numbers within 0.01 ps. The hand-off's views are those
written at 1.125 GHz, and their first line says so. The excerpt below gives
the comparison of run r6.

.. include:: handoff/views.rst

The constraints count every port budget from the mean clock arrival at the
cluster's registers, not from the clock pin (Constraints, below). The views
carry the clk_core and clk_axi insertion delays as internal clock latency,
and the chip's clock tree must deliver the edges of the registers on the
other side of each port balanced to that latency.

Every view carries the sixteen combinational arcs of the monitor lines, from
``mon_ctl[i]`` to ``mon_site_ctl[i]`` and from ``mon_site_sts[i]`` to
``mon_sts[i]``, and the rule that times the views fails when one is
missing. The model leaves out the lines' 250 ps bound, which is an exception
between ports, so the chip takes it from the hand-off constraints.

Each view is timed with the resolved functional constraints of its corner,
at each grade, in a top that holds the cluster's cell alone, and compared
with the same constraints on the hand-off netlist and parasitics, which give
the slacks of the constraints as read (Constraints, below). The excerpt
below gives the worst slack of each boundary group at both grades, and how
far the view lies from the netlist. A negative slack is a figure of the
table like any other. Where the view is optimistic, the chip's margins must
cover the difference. On the reset inputs the view reads the bound's slack
higher by about the first stages' clock insertion delay, for the reason
given under Resets, so the chip times that bound on the netlist. The
figures of all three corners are in ``views/boundary.txt`` of the cluster's
build.

.. include:: handoff/boundary.rst

Constraints
~~~~~~~~~~~

The committed constraints count every port budget from the mean clock
arrival at the cluster's registers, through procedures of the sign-off
installation that pick, at each corner, the register whose clock arrival
lies nearest that mean and name it as the budgets' reference pin. Those
constraints can be read only where the procedures are installed. The
hand-off constraints stand alone. For each grade, mode and corner, a timing
of the
hand-off netlist and parasitics, in the timer that sign-off runs, reads the
committed file, writes back every constraint as it read it, and turns each
budget into a plain delay from the clock edge at the cluster's clock pin.
That delay is the budget plus the reference register's clock arrival for an
input, and the budget less it for an output, with the register's late
arrival for every maximum and its early arrival for every minimum, as the
timer reads a reference pin. Nothing is sourced and no procedure is called.
The timer writes no comments, so each exception (the reset pins' bound, the
monitor lines' bounds and their hold exceptions) takes along the comments
above it in the committed file, and the rule stops on an exception without
one. The first lines of each file name the committed file, the corner, the
grade, the reference registers and their arrivals. The functional files of
the two grades differ only in the clock periods and the reset pins' bound,
since the reference registers and their arrivals belong to the layout. The
excerpt below gives them for run r6.


.. include:: handoff/constraints.rst

Each resolved file is read back in a fresh session with the hand-off
netlist, parasitics and the Liberty views of the kit and the tile, and so
are the constraints as read. Every port's worst setup and hold slack, and
every port group's, must agree within 1 ps (``views/constraints.txt`` of
the cluster's build). This runs for both grades of the functional mode and
for the shift mode, at every corner, and the excerpt above gives the largest
difference. A copy whose budget of one lane input was moved by 2 ps failed
the comparison.

Sign-off picks its reference registers in its own session and on its own
extraction, so it may name another register near the mean, and its plain
delays would then differ from these by the difference of the two registers'
arrivals.

Power grid
~~~~~~~~~~

The grid description is read from the final database. Its ``strap`` lines
give, for each supply and layer, runs of straps of one width and extent with
their direction, pitch, first centre line and count. Its ``via`` lines give
the via arrays between layers, with their cut rows, columns, size and pitch.
Its ``keepout`` lines give the monitor's keep-out (cells and M1 to M5), its
window (M6 to M9) and its bump pad (M8 and M9), each by name. Its
``monitor_ground`` lines give the VSS pin shapes of the abstract on the M6
straps over the keep-out. Its ``bump`` lines give every bump site of the
checkerboard with the M9 straps under its pad. The chip's 16 um pad of a VDD
bump covers the VDD strap whose centre lies 4 um west of the bump's centre,
and a VSS pad covers the VSS strap 4 um east of it, so the chip joins the
cluster only at the M9 under its pads. The monitor's site is marked, and no
cluster M8 or M9 lies under its pad. The excerpt below sums up the straps and
bump sites of run r6's description, and the Monitor site excerpt gives its
keep-out, window, pad and monitor ground.

.. include:: handoff/grid.rst

IR map
~~~~~~

Sign-off analyses each level on its own. The cluster's analysis takes each
tile as one current, at the power of the tile's own sign-off run at peak
exchange, drawn at a single node at the mean place of the tile's VDD
pin shapes and tied to every one of the tile's M6 supply pins through 1
mOhm. All of a tile's pins therefore sit at that node's voltage, and the
cluster's map gives that one voltage for the tile. The tile's
analysis feeds the tile at its twelve M6 supply pins at the full supply and
gives the voltage at each of its cells' supply terminals. The sign-off
command has no flat analysis of a hierarchy, so the map is built from the
two.

The IR map adds the two maps and computes nothing else. The drop at a tile's
cell is the cluster's drop at that tile's pins plus the tile's own drop at
the cell, placed by the tile instance's origin and orientation, with the
south row mirrored (MX). The drop at a spine cell is the cluster's own. The
drop on VSS is its rise above 0 V. ``xch_cluster.ir_VDD.csv.gz`` and
``xch_cluster.ir_VSS.csv.gz`` list every point with its place, drop in mV
and instance. ``xch_cluster.ir.txt`` gives the
worst point of each rail, the worst of the spine and of the tiles, each
tile's drop at its pins, the worst of every 25 um square with the number of
points in it, and the drop at 1.25 times peak exchange, both at the map's
worst point and as the sum of the two levels' worst drops. The rule
stops when any of the four maps is missing or older than the layout it
belongs to.

The sum holds each tile's pins at one voltage, so it leaves out how the
cluster's grid varies along a tile's pins. The monitor's current is left
out, as the Monitor site section says.

The excerpt below gives the map of run r6: the worst point of each rail,
the worst of each part, and the drop against the limits. Its first table
holds the summed map's worst points, and the second says which part each
lies in and how much of a tile's drop is the cluster's at the tile's pins.
The third table gives the cluster's own analysis against its 2.1% share at
peak exchange, and both levels at 1.25 times peak exchange against the 3%
limit. There the project's targets check adds the worst drop of each level,
which lie at different points, so it reads higher than the summed map's
worst point. The map's squares hold every point of the map, and the excerpt
counts them.

.. include:: handoff/ir.rst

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

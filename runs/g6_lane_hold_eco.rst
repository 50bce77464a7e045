Hold ECO on the lane inputs (g6)
================================

Flat timing of the g4 layouts missed hold at FF on the lane inputs into the
spine's lane registers, by 1.6 ps in func and 4.2 ps in shift (run g4), and
the four attempts of run g5 gained at most 2.8 ps: the smallest buffer that
the repair inserts costs about 42 ps of setup at SS for 17 ps of hold at
FF, more than some lane registers' setup margin pays. This run adds a
scripted ECO stage on the routed database, ``8_eco``
(``flow/xch_cluster/eco.tcl`` with ``lane_hold.tcl``), between detailed
routing and the final stage, which gives each lane register the least
delay that reaches its hold target, in steps finer than one buffer. The
tile and the cluster's stages up to detailed routing are g4's; the
cluster's layout from the ECO on is new, and it is the layout of main.

Finer steps of delay
--------------------

Each lane input reaches its register through its pin buffer, which stays as
placed, and one to four delay cells from the hold repair: 534 of the 769
paths have one ``HB4xp67``, the others ``HB3xp67`` or ``BUFx2`` with one or
two ``HB1xp67``. Trying other cells in place of one of them, on g4's routed
extraction, gave these pairs of hold at FF and setup at SS at 1.25 GHz on
``broadcast_q[779]`` (``HB1xp67`` in RVT at its register, the lane inputs
25 ps early as below):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Cell at the register
     - Hold at FF (ps)
     - Setup at SS (ps)
   * - ``HB1xp67`` LVT
     - -11.3
     - +56.9
   * - ``HB1xp67`` RVT (as placed)
     - -9.0
     - +48.0
   * - ``HB2xp67`` LVT
     - -3.4
     - +36.9
   * - ``HB2xp67`` RVT
     - +0.5
     - +22.2
   * - ``HB3xp67`` LVT
     - +5.5
     - +16.4
   * - ``HB3xp67`` RVT
     - +11.8
     - -4.6

The sizes and the two flavours give steps of 2 to 10 ps of hold at FF
where one inserted buffer gives 8 to 17 ps, at about the same cost in
setup (2.2 to 2.7 ps at SS for each ps at FF). An inserted ``HB1xp67`` in
LVT, the smallest added step, gave 8.2 ps of hold for 22.1 ps of setup on
``broadcast_q[363]``, whose path already ends in an ``HB4xp67``.

The stage
---------

On the layout's own extraction, with every lane input and ``sync_ack``
timed 25 ps before its budget, each lane register under 5 ps of hold gets,
in turn:

- for each delay cell on its path, the last first, the cell of the ladder
  (``HB1xp67`` to ``HB4xp67`` and ``BUFx2``, each in LVT and RVT) that
  reaches 5 ps with the most setup left, else the one with the most hold;
- where that is not enough, one more delay cell before the register,
  chosen as a pair with the cell ahead of it (every pair of the ladder);
  one that gains no hold is taken out again.

No choice takes a lane register's setup at SS at 1.25 GHz below 16 ps, or
below its setup before the ECO where that was lower (the worst lane setup
before the ECO was +12.95 ps in the flow's timing, ``broadcast_q[511]``). A
cell that other registers share is judged over all of them, and a cell
ahead that other registers share keeps its cell. The offset of 25 ps comes
from g4: flat timing on sign-off's extraction read each lane register 5.8 to
9.6 ps (func) and 3.3 to 7.1 ps (shift) above the flow's timing with the
inputs 25 ps early, so 5 ps there stands for about 8 ps or more flat. The
signed-off constraints do not change. Only the changed and added cells
move (the others are locked while the placement is made legal, at most
1.4 um); the nets whose pins changed lose their wires and are routed
again.

The stage's log on g4's routed database (``eco.log``)::

    lane hold ECO: 736 register inputs under 5 ps
    lane hold ECO: 316 cells changed, 584 cells added, 20 register inputs left under the target

Detailed routing of the 987 nets ended with no violation, and the stage
took 27 minutes on 8 threads. The 20 registers left under the target had
no choice within the setup floor; the worst, ``broadcast_q[797]``, stays as
it was (+0.14 ps in the stage's timing, +0.15 ps after routing).

.. list-table:: The flow's timing of the lane inputs, extraction of each database
   :header-rows: 1
   :widths: 40 30 30

   * - Database
     - Worst lane hold at FF, inputs 25 ps early (ps)
     - Worst lane setup at SS, 1.25 GHz (ps)
   * - before the ECO (``7_route``, g4)
     - -9.31 (``broadcast_q[280]``)
     - +12.95 (``broadcast_q[511]``)
   * - after the ECO, routed (``8_eco``)
     - +0.15 (``broadcast_q[797]``)
     - +10.81 (``broadcast_q[555]``)

The wires of the added cells, which the stage times without wire, cost the
lane registers nearest the floor up to 5 ps more setup: the worst lane
setup in the flow's timing went from +12.95 to +10.81 ps.

Flat timing on the flow's extraction of the new cluster layout, with the
tile's sign-off netlist and parasitics, read hold at FF of +8.9 ps (func)
and +6.9 ps (shift); on g4 the same reading was -0.3 ps (func), where
sign-off's extraction read -1.6 ps.

Sign-off of g6
--------------

The whole sign-off command ran on the new cluster layout under both
grades' configurations with ``--record``, the tile's sign-off runs of g4
standing (``runs/signoff.csv`` holds the cluster's figures of g6 and the
tile's of g4)::

    SIGNOFF PASS xch_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS xch_cluster_1250: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Cluster sign-off, g4 and g6
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - g4
     - g6
   * - setup at SS, 1.125 GHz
     - +106.0 ps
     - +104.4 ps (``lane_in[299]`` to ``broadcast_q[555]``)
   * - setup at SS, 1.25 GHz
     - +17.1 ps
     - +15.5 ps (the same path)
   * - hold, worst of SS and FF, both modes
     - +10.5 ps (shift, FF)
     - +13.9 ps (FF, ``broadcast_q[386]`` to ``broadcast_q[546]/SI``)
   * - power at peak exchange, 1.125 / 1.25 GHz
     - 64.9 / 72.1 mW
     - 65.1 / 72.3 mW
   * - IR at peak exchange, 1.25 GHz, VDD / VSS
     - 1.44% / 1.53%
     - 1.44% / 1.51%
   * - worst slew
     - 0.287 ns
     - 0.287 ns
   * - cell area of the top level
     - 2,963.9 um2
     - 3,007.5 um2

Flat timing (``make flat-timing``) on both levels' sign-off netlists and
parasitics passed at both grades:

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Session
     - Setup at SS
     - Hold at SS
     - Hold at FF
   * - func, 1.125 GHz
     - +106.4
     - +29.3
     - +9.0
   * - func, 1.25 GHz
     - +17.5
     - +29.3
     - +9.0
   * - shift
     - +115.3
     - +20.3
     - +6.3

The worst flat hold in both modes is ``lane_in[541]`` into
``broadcast_q[797]``, one of the 20 registers that the ECO left under its
target because every choice took setup under the floor. Flat setup at
1.25 GHz went from +19.5 to +17.5 ps.

Outcome
-------

Flat hold at FF went from -1.6 ps (func) and -4.2 ps (shift) to +9.0 ps
and +6.3 ps, against release 1.0's +9.4 ps flat, for 1.6 ps of the
cluster's setup at 1.25 GHz (+17.1 to +15.5 ps) and 2.0 ps of flat setup.
The decision on setup margin is the floor of 16 ps in the stage's timing;
the routed wires of the added cells took the worst lane register 5 ps
under it, which the floor did not foresee. Hold at FF in shift stays 3.1 ps
below release 1.0's flat margin, on registers whose setup at 1.25 GHz
could not pay for the next step of delay. The row ``flat-timing-hold``
leaves ``tb/pending``, review row B2 is fixed, and the cluster layout of
main is g6's.

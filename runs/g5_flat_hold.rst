Flat hold on the lane inputs (g5)
=================================

Flat timing of the g4 layouts missed hold at FF on lane inputs into the
spine's lane registers, by 1.6 ps in func at both grades and by 4.2 ps in
shift (run g4, under Sign-off of g4 in the record of g2 to g4). This run
reads the paths, tries the repair on global routes three times and a hold
ECO on the routed database once. No attempt closed the miss, and the g4
layouts stay those of main.

The paths
---------

A timing of the g4 sign-off netlists and parasitics of both levels, flat,
listed every endpoint of ``lane_in`` and ``sync_ack`` (769) with its hold
slack at FF in func and shift and its setup slack at SS at 1.25 GHz:

.. list-table::
   :header-rows: 1
   :widths: 30 14 28 28

   * - Setup slack at SS, 1.25 GHz (ps)
     - Endpoints
     - Worst flat hold, func or shift (ps)
     - Under +12 ps of flat hold
   * - 10 to 20
     - 1
     - +9.3
     - 1
   * - 20 to 30
     - 172
     - +5.9
     - 153
   * - 30 to 40
     - 47
     - +2.9
     - 39
   * - 40 to 50
     - 140
     - +0.2
     - 140
   * - 50 to 60
     - 407
     - -4.2
     - 407
   * - 60 to 70
     - 2
     - +0.4
     - 2

In func 15 endpoints miss hold, in shift 214; 707 have less than +9.4 ps
in one mode or the other. Every one that misses has 53 ps or more of
setup slack at 800 ps, so a hold buffer of 10 to 15 ps at FF, which costs
about 2.5 times that at SS, fits on each. The cause is the budgets'
reference. The committed constraints count each budget from the mean clock
arrival at the port registers. In the cluster's own timing the tiles are
blocks, so the mean covers the spine's registers; flattened, it takes in
the tiles' registers, which the clock reaches 15.2 ps before the spine's at
FF and 6.4 ps before at SS. Hold at the lane inputs therefore reads about
15 ps worse flat than in the cluster's own timing, while setup moves by
only a few ps. The cluster's repair on global routes lowers the lane
inputs' minimum delay by 15 ps for this (run c9), which left +9.4 ps flat
while the lane registers stood up to 76 um from their pins. At their pins
(run g3) each lane input path is a pin buffer and one or two hold buffers,
and the repair's estimate on global routes reads the lane paths' setup
about 12 ps worse and their hold about 10 ps better than the extraction
(the worst lane setup reads +4.8 ps on global routes and +17.1 ps at
sign-off at 1.25 GHz).

Attempts
--------

Attempts a to c rebuilt the cluster from the g4 database after the shift
stage, through detailed routing and the final stage, and d from g4's routed
database, with the tile of g4;
flat hold was read at FF on the flow's own extraction of the cluster, which
read g4's worst func hold at -0.3 ps where sign-off's reads -1.6 ps.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Attempt
     - Repair on global routes
     - Flow final, setup / hold
     - Flat hold at FF, func / shift
   * - g4 (lane inputs 15 ps below the budget)
     - lane hold +17.2 after it
     - +16.9 / +14.1
     - -0.3 / not run
   * - a: lane inputs 28 ps below the budget
     - hold WNS -10.8 ps left, fixes taken back for setup (RSZ-9487)
     - +14.3 / +13.8
     - +0.9 / -1.5
   * - b: 15 ps below, and 15 ps more hold uncertainty on the 595 lane
       registers with 30 ps of setup slack on global routes
     - hold WNS -12.8 ps left, fixes taken back for setup
     - +14.6 / +13.6
     - +2.0 / -0.9
   * - c: as b, with the repair allowed to take setup slack
     - hold repaired, setup -42.1 ps on global routes at
       ``broadcast_q[426]``
     - stopped before routing
     - -
   * - d: g4 through detailed routing, then a hold ECO on the routed
       database: extraction, lane inputs 25 ps below the budget, hold
       repair with 5 ps margin and 10 ps setup margin, the changed nets
       routed again
     - 285 hold buffers; lane hold in the cluster's own timing from
       +15.7 to +18.7 ps, then setup at the 10 ps margin
       (``broadcast_q[532]``)
     - +13.7 / +14.2
     - +2.5 / -0.2

In a and b the repair added hold buffers, found that they cost setup slack
that setup repair could not win back on global routes, and took them back,
so the lane inputs gained at most 2.3 ps. In c it kept them and broke setup
on global routes, on lane registers that sign-off gives over 50 ps of
setup slack. In d, on the routed extraction, the ECO stopped when the lane
registers' setup reached its 10 ps margin in the flow's own timing at
1.25 GHz, on ``broadcast_q[532]``, which the flat timing of g4 gives +58.1 ps
of setup at SS and -2.2 ps of hold in shift. The flow's timing of that
register on g4's routed extraction agrees with sign-off: +50.5 ps of setup
at SS at 1.25 GHz and +19.4 ps of hold at FF, through its pin buffer and
one ``HB4xp67`` (105.8 ps at SS, 42.6 ps at FF). The ECO put a ``BUFx4``
ahead of the hold buffer: +16.4 ps of hold at FF (to +35.8 ps, past the
30 ps that it aimed at) for 40.5 ps of setup at SS (to +10.0 ps). Each
step of delay costs about 2.4 times its hold at FF in setup at SS, and the
smallest step it takes is more than some registers can pay for. On
``broadcast_q[363]``, which it left short, the same repair in a session of
its own read +44.7 ps of setup at SS and needed 11.3 ps more hold at FF;
the smallest buffer it inserts (``BUFx2``, about 17 ps at FF and 42 ps at
SS) would have left 2.7 ps of setup, under the 10 ps margin, so it added
none, and barring the larger buffers changed nothing. Closing the miss
with the kit's buffers thus trades setup margin at 1.25 GHz for hold
margin on such registers, down to a few ps. The next attempt needs finer
steps of delay (a weaker pin buffer, or wire on the path), or a decision
on how much setup margin at 1.25 GHz the lane registers may give for
hold, made in the same scripted stage on the routed database. None of the attempts is kept: the layouts of main
are g4's.

The item stays in ``tb/pending`` as ``flat-timing-hold``, and release 1.1
is not made until flat timing passes.

Run g6 closes the miss with finer steps of delay in a scripted ECO stage on
the routed database.

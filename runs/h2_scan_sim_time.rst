Time of the cluster's scan simulation (h2)
==========================================

In the release run g7, ``make cluster-scan-sim`` took 4,221 s, against
1,473 s in release 1.0's run c15. ``make signoff`` ran it in one group with
the two tile sign-offs, which ended at 23:32:49, and the cluster's
sign-offs, in the next group, started at 00:06:22, two seconds after the
scan simulation's verdict. They need nothing from it.

Where the time goes
-------------------

The simulator's build of g7 took 3,621 s and the simulation 590 s::

    - Verilator: Walltime 3620.703 s (elab=31.947, cvt=2785.970, bld=679.240); cpu 2835.115 s on 8 threads; allocated 9125.355 MB
    - Verilator: $finish at 17us; walltime 590.106 s; speed 28.982 ns/s

The simulator's own conversion (cvt) is three quarters of it and runs on
one thread: its 2,835 s of processor time are the elaboration and
conversion alone. The compile options (``-O0``, the eight build jobs, the
split of the generated code) act only on the C++ compile, 679 s. A run of
the conversion alone with ``--stats``, on the same netlists, gives the time
of each stage. Two of them take 72% of it::

    Stage, Elapsed time (sec), 072_sched-settle              903.635711
    Stage, Elapsed time (sec), 077_sched-create-act          765.112543
    Scheduling, Cycles, unique SCCs                               29561
    Stage, Elapsed time (sec), TOTAL                        2334.030049

Both stages order the logic of one scheduling region, and each flop forms
one cycle in it (29,561 cycles for 29,543 chain flops, 17 other flops and a
lock-up latch), through the 10 ps clock-to-output delay that
``checks/scan.mk`` gives the kit's flop models. They grow about with the square of
the flop count. The tile alone (3,500 flops) takes 12.8 s and 8.5 s in
them, 71 and 90 times less than the cluster with 8.45 times the flops, and
without the delay both stages drop out of the tile's profile (a diagnostic
only, since the delay keeps the flops on the clock tree in order). Stack samples of the
committed build show the simulator in one loop of its ordering pass for
14.7 and 12.5 minutes, which are these two stages.

What changed since release 1.0
------------------------------

The bench, the chain table and the rules (``tests/scan/``, ``checks/scan.mk``)
are those of release 1.0, and so are the chain flops. The netlists of 1.0
held the fill cells too, since ``flow/xch_cluster/finish.tcl`` writes
``final.v`` after fill in both releases. The 584 cells of the lane hold ECO
have plain names (``lane_hold*``) and add no flop. Release 1.0's netlists are
gone and were not rebuilt, so their own share could not be measured.

The machine accounts for most of it. Steps that ran alone and did the same
work, or nearly, took about twice as long on the machine of runs g6 and g7 as in c15:
the monitor-site check 7 s in c15, 14 s in g7 and 17.7 s here, the tile's
layout 54 s and 92 s, and the scan simulation's run about 4 minutes when the
bench went to ``-O0`` and 590 s in g7. On this machine the target with the
committed settings took 4,002 s (build 3,275 s), against g7's 4,221 s, so
the steps beside it in g7 added about 5%.

Fix
---

The 35 minutes came from the order of the steps. ``checks/signoff.sh`` now
starts the cluster's scan simulation as soon as the cluster's layout is
done, beside both sign-off groups, and waits for it before the hand-off.
It builds with three jobs, which the two cluster sign-offs at six threads
each leave. On g7's step times the tile group ends with its sign-offs at
2,210 s, the scan simulation has the 6,248 s of both groups, and the run is
about 34 minutes shorter (228 to about 194 minutes).

``checks/scan.mk`` now gives the simulator the netlists without their
868,003 fill, tap and decap cells, which have no ports and no function.
That saved 180 s of the conversion (2,413 s to 2,233 s in two runs side by
side) and its elaboration halved. The chain table is still read from the
full netlist.

Times of the cluster's scan simulation on the same netlists (g6's layouts,
equal to g7's), in s. The h2 runs had other jobs of the machine beside them
throughout, at a load average of 3 to 9 on its 15 cores, and 9 to 14
during the last run:

.. list-table::
   :header-rows: 1
   :widths: 16 10 30 12 10 10 10

   * - Run
     - Jobs
     - Beside it
     - Elaboration and conversion
     - C++ compile
     - Build
     - Simulation
   * - c15 (release 1.0 netlists)
     - 8
     - nothing, steps one at a time
     - -
     - -
     - -
     - -
   * - g6
     - 8
     - not recorded
     - 2,539.5
     - 580.8
     - 3,242.6
     - 527
   * - g7
     - 8
     - two tile sign-offs at ``-j 4`` to 23:32, the tile's scan simulation
       to 23:02
     - 2,817.9
     - 679.2
     - 3,620.7
     - 590
   * - h2, committed settings
     - 8
     - the conversion below, one thread
     - 2,413.1
     - 737.8
     - 3,274.8
     - 718
   * - h2, conversion alone, no fill cells
     - 1
     - the build above
     - 2,232.9
     - -
     - -
     - -
   * - h2, no fill cells
     - 4
     - the simulation above and the tile's scan simulation at three jobs
     - 2,141.7
     - 943.9
     - 3,182.1
     - 589

The whole target took 4,002 s with the committed settings and 3,791 s with
the fix at four jobs. c15 recorded only the step, 1,473 s. Both h2 runs printed the line of g6
and g7::

    scan: 59 chains, 29543 flops, 23346190 bits checked, 0 mismatches

Not run: ``make signoff`` with the new order, so the shorter run rests on
g7's step times, and the memory of the build (9.1 GB) beside the two
cluster sign-offs was not measured. The two scheduling stages stay, about 28
minutes of one thread on this machine. Flop models that keep the order
without a delay per flop would remove them, and were not tried.

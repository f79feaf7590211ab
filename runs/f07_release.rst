Run F07: release 1.0, from a clean clone
========================================

Run F07 is the release build of A0 and B0, made as a new user would make
it: a clean clone of commit ``10131ab`` in a folder of its own, ``build/``
linked to an empty folder, ``HOME`` set to an empty folder, and one command,
``make signoff SIGNOFF_RECORD=1``, on a machine of 15 cores and 47 GB. The
hand-off views were then written in the same clone after a fast-forward to
commit ``d15aaf3``, which adds the interface report and changes no stage
script, check or sign-off configuration (``make handoff-a0``, ``make
handoff-b0``), and each revision's ``--release`` run was made on the
databases of that command.

What it printed
---------------

``make signoff`` took 2 hours 50 minutes 35 seconds (peak resident memory
28.1 GB, in a detailed route) and ended with exit code 0 on::

    SIGNOFF PASS bergelmir_wp: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    A0 check-clock: clock_skew is open in signoff/pending
    SIGNOFF PASS bergelmir_wp_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    B0 check-clock: clock_skew is open in signoff/pending
    B0 check-data-slew: data_slew is open in signoff/pending
    signoff: every miss is listed in signoff/pending

and every other own check of both revisions printed PASS (scan, xprop, vt,
hold, outline; B0's touched). Compared with the README of commit
``10131ab``:

- The times are those that the README gives for run F06, or shorter: A0's
  final database after 1 hour 36 minutes (F06: 1 hour 46), A0's sign-off
  in 27 minutes on 4 jobs (26), B0's build beside it in 57 minutes (about
  an hour), B0's sign-off and own checks in 17 minutes (14 for the
  sign-off), 2 hours 51 minutes in all (about 3 hours).
- Every figure that the README gives for A0 (run F06) and for B0 (run F06S)
  came out the same: ``runs/signoff.csv`` kept A0's rows unchanged, and
  B0's rows took run F06S's figures (setup +10.1 ps, hold +1.5 ps, 78.997
  mW, 7,569.0 um2, 624,323 um), over the rows of run F06B that the file
  held. The own checks printed the README's figures: A0's skew 121.6 ps and
  insertion 334.7 ps; B0's skew 120.8 ps, insertion 334.3 ps, 2 data pins
  at 105.7 ps, 668 of 54,482 instances touched (1.23%), hold buffers 3.48%,
  SLVT 2.4%.
- One difference: A0's whole run printed ``N/A lock`` ("nothing was
  compared"), because the clone stood outside the workspace, where the
  command finds the locked limits. The locked limits were linked beside the
  clone before B0's run, whose lock check passed, and both ``--release``
  runs below compared them. The README now says where to clone.

The A0 database is the same as run F06's: every stage printed the same
figures (the first detailed route ends on the same 2 M3 spacing violations
at VSS via stacks, cleared by the routes after it), and B0's is the same as
run F06S's. Runs F06 and F07 show that the flow rebuilds both revisions
from committed files to the same figures.

Stage times
-----------

.. list-table:: wall clock, from the databases' times
   :header-rows: 1

   * - stage
     - time
   * - synthesis to power grid
     - 1.5 min
   * - placement, repair, scan stitching
     - 8 min
   * - clock tree
     - 4 min
   * - global route and repair
     - 8 min
   * - detailed route (12 threads)
     - 25.5 min
   * - extraction, routed repair, its route of the whole block
     - 31.5 min
   * - routed touch-up and its route among the kept wires
     - 18 min
   * - fill, GDS
     - 0.5 min
   * - A0's sign-off (4 jobs) beside B0's build (ECO 5 min, its route of the whole block 30 min, touch-up 4.5 min, its route 15 min, swaps, fill and GDS 1.5 min)
     - 57 min
   * - B0's sign-off (8 jobs) and B0's own checks
     - 17 min

Release runs
------------

Each ``--release`` run was made in the clone of run F07 on the databases
of ``make signoff``, after it ended, on 6 jobs each; B0's ran beside
B0's hand-off views:

- A0: ``signoff run signoff/bergelmir_wp.toml --release -j 6``:
  ``SIGNOFF PASS bergelmir_wp: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults`` (its lock and record checks passed; excerpt in
  ``runs/f07_release_a0.txt``).
- B0: ``signoff run signoff/bergelmir_wp_b0.toml -D a0=build/flow -D
  b0=build/b0 --release -j 6``: ``SIGNOFF PASS bergelmir_wp_b0: 30 passed;
  not applicable: antenna, rebuilt, levels, faults`` (excerpt in
  ``runs/f07_release_b0.txt``).

The layout picture that the flow draws of A0's final database
(``runs/routed.png``) came out byte for byte as run F06's.

Hand-off
--------

``make handoff-a0`` (3 jobs, beside B0's build) and ``make handoff-b0``
(2 jobs, beside the release runs) wrote each revision's GDS, LEF, Liberty
at SS, TT and FF (each in a session of its own, from the constraints
without driving cells), netlist, SPEF, the SDC of both modes, the timing,
cell and interface reports, and B0's cell-change list, in 5 to 6 minutes a
revision. Excerpts: ``runs/f07_handoff_a0.txt`` and
``runs/f07_handoff_b0.txt``.

.. list-table:: hand-off reports, run F07
   :header-rows: 1

   * - figure
     - A0
     - B0
   * - setup at SS, func mode
     - +34.8 ps
     - +10.1 ps
   * - hold at FF, func and shift modes
     - +1.9 ps, +4.9 ps
     - +1.5 ps, +2.8 ps
   * - ``l2_clk`` mean latency at the registers, SS / TT / FF
     - 263.8 / 208.0 / 177.6 ps
     - 262.9 / 207.3 / 176.8 ps
   * - ``cfg_clk`` mean latency at SS
     - 120.4 ps
     - 120.5 ps
   * - standard cells without fill, taps and ties; SLVT
     - 49,111 (7,489.2 um2); 2.4%
     - 49,672 (7,553.3 um2); 2.4%
   * - hold buffers (the report's count, over the area without ties)
     - 3.36%
     - 3.48%
   * - cell changes against A0
     -
     - 668: 561 added, 61 resized, 46 resized and moved

The mean latencies equal the sign-off command's own clock-arrival figures
for the same databases (``clock_arrival_l2_clk_func_SS_ns`` 0.2638 ns in
A0's whole run). The pins of both revisions are the same (``pins.txt``).

A tried fix for B0's data pins
------------------------------

B0's two data pins over 100 ps (105.7 ps, ``b0_touchup_cluster23680/A``
and ``b0_touchup_cluster23681/A``) lie on net ``_11604_``, which an
``INVx4`` at (94.4, 80.2) um drives to two cluster buffers that the touch-up
put at their loads, about 36 um away. The touch-up judged the net at
71.3 ps on its estimate over the route's stale extraction (38.3 ps on the
estimate alone); routed, it carries 16.1 fF. The touch-up puts a repeater
midway only for a cluster more than 40 um from its driver.

With that distance at 25 um (run F07X, B0's touch-up alone run again on
run F07's ECO route, from a copy of the build folder), the touch-up added
and resized the same cells (115 and 63), its route was clean, and the
check read 1 data pin over 100 ps: 102.0 ps at ``place12477/A``, a
``BUFx24`` input. The midway point of that net fell on the index-list
macro ``u_index_list.g_bank[0]`` (72.98 to 89.70 um in x), so legalization
put the repeater back beside the driver at (93.3, 75.6) um, 26 um from its
load across the macro. Setup at SS fell from +10.1 to +9.6 ps (flow's
figure), hold at FF was +1.6 ps. The change was not taken into the
scripts: it moves the miss to another pin and leaves it open.

A second try (run F07Y, the same way): after the cluster step, the driver
of each net into a cluster buffer more than 30 um away took the largest
LVT size of its family that kept its input nets within 85 ps on the
estimate. It upsized 12 drivers (75 cells resized in place of 63, the same
115 added), the route was clean, and ``_11604_`` came under 100 ps; but the
check read 1 data pin over 100 ps again: 103.6 ps at ``place14807/A``, one
of the 12 drivers, taken from ``BUFx16f`` to ``BUFx24``. Its larger input
loads its own input net, ``net14808``, some 50 um from a ``BUFx5``, which
read 82.3 ps routed before and 103.6 ps after, where the estimate had kept
it under 85 ps. Setup at SS was +9.5 ps and hold at FF +1.5 ps (flow's
figures). Not taken either.

Both tries mend the pins that they aim at and put another pin over the
limit, each through a net judged on its estimate. The touch-up ends with
6,127 data pins over 85 ps and 26 over 95 ps by its own count, so a
change on or next to any of them can tip one over 100 ps. Closing the miss needs a round that judges its
changes on routed wires: a second routed touch-up, which stopped with
GRT-0703 in incremental global routing in run F06's attempt, or a
repeater placed on a legal site along the route around the macro.

Run F03: the whole flow again, with the routed repair in the path
==================================================================

Run F03 rebuilt A0 from synthesis on a new machine of the same kind
(15 cores, 47 GB). The stages up to the detailed route are those of commit
``1ccd746``, unchanged by content since (the power grid with the macros'
halos lifted before it is defined). The routed repair (``flow/eco.tcl`` with
``flow/eco_common.tcl``) was run in the path to fill with the scripts of
commit ``72b93bf``; fill, GDS and the sign-off run are from commit
``162cb94``, which takes the repair out of that path again.

Stages
------

.. list-table:: figures at SS (5% derate) and FF, as the flow's summaries give them
   :header-rows: 1

   * - stage
     - time
     - setup SS
     - hold FF
     - l2_clk late arrivals, derated
   * - global place to detail place
     - 13 min
     - 
     - 
     - 
   * - clock tree
     - 5 min
     - +65.5 ps
     - +5.5 ps
     - 240.3 to 314.2 ps (estimate)
   * - global route with repair
     - 18 min
     - +33.2 ps
     - +9.6 ps
     - 241.7 to 352.6 ps
   * - detailed route (12 threads)
     - 66 min
     - +5.9 ps
     - −9.6 ps, 48 endpoints
     - 225.3 to 347.2 ps (extracted)
   * - routed repair, before its route
     - 14 min
     - +28.4 ps
     - +5.0 ps
     - 277.3 to 347.2 ps
   * - routed repair, routed
     - 69 min
     - −88.0 ps, TNS −421.1 ps
     - −39.2 ps, TNS −8,305.8 ps
     - 266.7 to 351.9 ps

Global route ended without overflow (27.9% of the track resource used). The
detailed route ended its first pass at 19,184 violations and its fifth at 0.

Run F03 first went through the routed repair, which routed clean but lost
setup and hold in its whole-block route (below); the repair was then taken out
of the path again, and F03's final database is its detailed route with fill,
as in run F02. Run F03's sign-off is of that database.

The routed repair
-----------------

On the detailed route's extraction, ``flow/eco.tcl``:

- buffered three register clock pins over 80 ps at SS
  (``u_intake.read_slot`` at 141.5 ps, ``u_core.l2_index[11]`` at 106.0 ps,
  ``u_core.u_lookup.l1_index[83]`` at 87.8 ps) with a BUFx4 at the driver of
  their net;
- put 333 delay buffers on the early clock branches in two rounds, which
  moved the late arrivals from 225.3–347.2 ps to 277.3–347.2 ps (derated,
  before routing the new buffers) and the mean from 266.1 to 273.2 ps;
- gave 366 slow data nets a larger driver and split 324 slow wires, then ran
  ``repair_design`` to 100 ps: 2,702 pins over 100 ps (clock pins included)
  came down to 21;
- repaired setup at SS to +28.4 ps with SLVT allowed and hold at FF to
  +5.0 ps with 5 ps of margin;
- added 2,021 cells and resized 383, which changed the pins of 4,458 nets.

Three faults were found and fixed on the way; each try is in this run's log:

1. The first balancing put delay buffers ahead of the driver of every early
   net, also of trunk nets that feed leaf buffers as well as a few registers.
   Those trunks' leaves, already delayed on their own, were delayed twice,
   and the latest sink went from 347.2 to 372.6 ps. A net that also feeds the
   tree now gets its delay on its early sink pins alone; the latest sink
   stayed at 347.2 ps.
2. Splitting wires right after the upsizing stopped with EST-0104
   (inconsistent parasitics state); the nets are now estimated and the
   extraction read again between the two, as the B0 stage already did.
3. The detailed route of the changes, with every untouched net keeping its
   wires, ended its first pass at 2,321,069 violations and the router then
   crashed (``checkConnectivity break`` on ``scan_in[0]``, a segmentation
   fault). Run F02's attempt had stood at 898,365 a third of the way in. The
   router does not route new nets among kept wires on this block, so the
   stage now takes every signal wire off and routes the whole block again
   from the global routes, which every untouched net keeps. No cell but a new
   or resized one moves. (Run F04 found the cause: the repair extracted its
   parasitics in the same session, which drops the router's patches from the
   kept wires; see ``runs/f04_routed_repair.rst``.)

.. list-table:: router violations after each pass of the routed repair's route
   :header-rows: 1

   * - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - time
   * - 20,391
     - 4,164
     - 3,495
     - 182
     - 1
     - 0
     - 69 min, 12 threads, peak 29.6 GB

What the whole-block route cost
-------------------------------

After its route and extraction, the repaired database read worse than the
detailed route it started from (flow summaries, ``build/flow/reports/route_*``
of that build):

- setup at SS −88.0 ps on ``u_core.l2_index[40]`` to
  ``u_core.u_allocator.l3_hit_open[1]``: the allocation loop, where one net,
  from ``place9620`` (BUFx16f at 69.5, 82.6 um) to ``place9619`` (BUFx2 at
  110.6, 107.7 um), took 196.6 ps at ``place9619`` with 52 fF on it. The
  detailed route alone had +5.9 ps. The new route of every net is not the
  route that the repair timed, and the loop has no room for that difference.
- hold at FF −39.2 ps, TNS −8,305.8 ps, worst into ``wd_in[8]`` of the first
  index-list macro, whose clock now arrives 64 ps after its data register's.
  The balancing step delayed the macro clock branches with the register
  branches (four buffers on ``macro_clock_9``, from 237.2 ps), against the
  plan's choice, in review finding R10, to clock the macros 25 to 30 ps ahead
  of their drivers; the hold repair before the route saw +5.0 ps, and the new
  route of the clock nets moved the rest.
- 88 pins over 150 ps at SS, worst 385.9 ps at ``place11989/A``, the same pin
  as run F02's worst.

So the repair is out of the path to fill again (``flow/backend.mk``). What it
needs before it goes back: macro clock pins left out of the branch balancing;
a route that keeps the untouched nets' wires, for which the router's crash on
kept wires has to be understood first (the next try is to route the changed
nets with the untouched nets' wires kept but their guides dropped); and its
setup margin judged after that route.

Sign-off
--------

The whole ``signoff run`` on run F03's final database (its detailed route
with fill), with the configuration of commit ``162cb94``, took 29 minutes
(excerpt in ``runs/f03_signoff.txt``)::

    SIGNOFF FAIL bergelmir_wp (not signed off): 24 passed; failed: ir, slack;
    open: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

``ir`` and ``slack`` failed only on pending rows that run F03 closed (static
IR drop, hold at SS and at TT); those rows are removed. The own checks, run
as ``scripts/signoff_all.sh`` runs them for A0: scan, X-propagation, Vt mix,
hold buffers and outline pass; the clock check fails on skew alone, which is
open in the pending list.

.. list-table::
   :header-rows: 1

   * - class
     - F02
     - F03
   * - setup at SS
     - +9.3 ps
     - met in every mode and corner (+5.9 ps, flow extraction)
   * - hold at FF
     - −23.0 ps, 309 endpoints
     - −9.7 ps, 48 endpoints (``vf_header`` to intake registers)
   * - hold at SS and TT
     - −6.3 ps and −14.9 ps
     - met, closed
   * - shift-mode hold at FF
     - −20.6 ps, 2 endpoints
     - −3.0 ps, 2 endpoints (``scan_in[4]``)
   * - data-net transition at SS
     - 497 pins over 150 ps, worst 393 ps
     - 559 pins over 150 ps, worst 416 ps
   * - clock-pin transition at TT
     - 4 pins, worst 107.8 ps
     - 5 pins, worst 135.1 ps
   * - clock insertion and skew at SS (project check)
     - 338.0 ps, 124.4 ps
     - 330.7 ps, 116.1 ps
   * - static IR drop
     - 3.15% VSS
     - 1.67% VSS, 1.18% VDD, closed
   * - router violations
     - 0
     - 0
   * - power
     - 78.7 mW
     - 78.5 mW
   * - hold buffers, SLVT
     - 4.18%, 2.3%
     - 3.21%, 2.2%


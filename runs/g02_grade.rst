Runs G01 and G02: the 16 Gb/s grade at 1.000 GHz
=================================================

The 16 Gb/s grade (``bergelmir_wp_16g``) is the frozen RTL implemented again
for ``l2_clk`` at 1.000 GHz, in its own build folder (``build/g16``), with
A0's stage scripts and the grade's settings (``flow/g16.mk``): its design
description ``design_16g.json``, its constraints
``constraints/g16_func.sdc`` and ``constraints/g16_shift.sdc`` (A0's, with
the period, 10 ps of hold uncertainty and 500 ps on the scan ports), and
synthesis for 1,000 ps. Times are at SS with 5% derate and 35 ps of setup
uncertainty on 1.000 ns, hold at FF with 10 ps. Both runs are from the
project's commits of 24 December 2026 on a machine of 15 cores and 47 GB;
the stage figures are the stages' own reports.

Synthesis
---------

ABC maps the logic for 1,000 ps, and its own delay estimate of the deepest
logic cone is 692 ps without wires, below both periods. It therefore makes
no upsizing move at either period, and the grade's netlist is identical to
A0's (``cmp`` of the two ``synth.v``, 5,431.3 um2). The grade's netlist,
chains and tree are still its own builds: timing-driven placement, the tree
and every repair run against 1.000 ns.

Run G01: A0's hold margins on top of 10 ps
------------------------------------------

Run G01 took A0's hold margins (7 ps at the tree, 10 ps at global route,
5 ps in the routed repairs) over the grade's SDC, which already carries the
10 ps that A0's margins stand in for.

.. list-table:: Run G01
   :header-rows: 1

   * - stage
     - setup at SS
     - hold at FF
     - cell area, hold buffers, SLVT
   * - placement (ideal clocks)
     - loop +57.7 ps, ``sl_ready`` to the wave buffer's enables +112.9 ps
     - not timed
     - 42,872 cells, 0% SLVT
   * - clock tree, repaired
     - +42.2 ps (skew 95.5 ps)
     - +3.2 ps
     - 7,314.0 um2, 3.44%, 2.6%
   * - global route, first estimate
     - −84.0 ps on ``l3_lane_old[14]`` (108 endpoints)
     - −16.9 ps
     - 
   * - global route, repaired
     - +27.3 ps (125 threshold swaps, 33 upsized, 7 buffers)
     - +6.2 ps
     - 7,504.6 um2, 5.87%, 2.6%
   * - detailed route (5 passes)
     - 1 router violation
     -
     -
   * - routed repair, on the extraction
     - +5.2 ps before, +33.6 ps on its estimate after
     - −5.5 ps before, +5.0 ps after
     - 966 cells added, 390 resized

Hold buffers took 5.87% of the cell area at global route, against A0's
3.22% at the same stage in this session's rebuild of A0. The outline leaves
about half a point of utilization before 55%, and A0 grew by 193 um2 of
cells from global route to its final database in run F10, so run G01 would
have ended at about 54.9% before any data-net buffer. Run G01 was stopped
after its routed repair, and no later stage of it is used.

Run G02: the same hold targets as A0
------------------------------------

The hold margins became settings (``CTS_HOLD_MARGIN``, ``GR_HOLD_MARGIN``,
``ECO_HOLD_MARGIN``; A0's values are the defaults). The grade takes 2, 5 and
2 ps over its SDC's 10 ps: the same hold targets as A0 at the tree (12 ps)
and at global route (15 ps), and B0's 2 ps in the routed repairs. Run G02
starts from run G01's placement, which the change does not touch.

.. list-table:: Run G02
   :header-rows: 1

   * - stage
     - setup at SS
     - hold at FF
     - cell area, hold buffers, SLVT
   * - clock tree, repaired
     - +42.2 ps (skew 95.5 ps)
     - −1.8 ps on two endpoints
     - 7,201.3 um2, 1.93%, 2.6%
   * - global route, first estimate
     - −89.7 ps (skew 133.9 ps)
     - −37.1 ps
     -
   * - global route, repaired
     - +33.4 ps; no overflow (0 on every layer), 742,153 um of guides
     - −5.9 ps on one endpoint
     - 7,304.1 um2, 3.27%, 3.1%
   * - detailed route (5 passes, 48 minutes)
     - 0 router violations
     -
     -
   * - routed repair, on the extraction
     - +4.7 ps before, +9.0 ps on its estimate after
     - −9.9 ps (132 endpoints) before, +2.0 ps after
     - 1,201 cells added, 384 resized, 3,137 nets changed; skew 67.2 ps
       on its estimate after balancing; 7,448.9 um2, 3.74%, 3.0%
   * - route of the whole block after the routed repair (61 minutes)
     - 0 router violations
     -
     -
   * - routed touch-up, on that route's extraction
     - −107.0 ps (TNS −313.9 ps) before; +20.4 ps after 197 SLVT swaps
     - −16.2 ps (473 endpoints) before, +2.0 ps after
     - 116 pins over 150 ps before, 12 after (22 over 130 ps); 307 slow
       data nets got 495 cluster buffers; 1,323 cells added in all;
       7,567.2 um2, 4.47%, 3.4%; skew 88.2 ps in the balance window
   * - first touch-up's route among the kept wires
     - 0 router violations
     -
     -
   * - second touch-up, on that route's extraction
     - −63.7 ps (TNS −497.8 ps) before; +20.2 ps after 221 SLVT swaps,
       +21.8 ps after its repairs
     - −0.3 ps (1 endpoint) before, +2.0 ps after
     - 59 pins over 150 ps before, 8 after (21 over 130 ps); 170 slow data
       nets got 194 cluster buffers, 216 cells added; skew 88.6 ps in the
       balance window (8,299 of 8,311 sinks within 80 ps)

At global route, ``make g16-paths-global_route`` reads the named paths
(``scripts/path_report.tcl``):

.. list-table:: Named paths of run G02 at global route, setup at SS
   :header-rows: 1

   * - path group
     - worst slack
     - cells, of them SLVT
   * - allocation loop (into ``l3_lane_old*``, ``l3_hit_open*``)
     - +33.4 ps
     - 17, 2
   * - slot-table reads
     - +182.2 ps
     - 14, 1
   * - slot-table writes
     - +207.6 ps
     - 18, 0
   * - L2 input ports
     - +75.5 ps
     - 9, 8
   * - L2 output ports
     - +39.7 ps
     - 9, 1
   * - ``sl_ready`` to the wave buffer's ``ce_in`` and ``we_in``
     - +91.9 ps
     - 6, 2

The repairs spent SLVT where setup needed it: 1,490 of 47,823 cells (3.1%)
at global route. The slot-table paths keep more than 180 ps and took one
SLVT cell on their worst paths.

The first try of run G02's routed repair stopped at its first setup move,
on the one loop endpoint between +8.9 and +10 ps, with GRT-0703 (no routed
segment connects to the pin position) from the incremental global route.
The routed repair's setup margin became a setting (``ECO_SETUP_MARGIN``,
10 ps in A0), and the grade takes 5 ps there, since both touch-ups repair
setup again with 10 ps on the next route's extraction. The second try
passed.

The routed repair judged its new nets on placement estimates (+9.0 ps),
and the whole-block route that followed read −107.0 ps at SS on its
extraction: the same gap as run F04 showed in A0, which the touch-up rounds
exist for. The touch-up's threshold swaps alone took setup back to
+20.4 ps.

Utilization with taps and macros, read from the stage databases (cells,
taps and macros over the core, fill and decap left out): 53.84% at global
route, 54.25% after the routed repair and 54.59% after the first touch-up,
against the outline check's 55%.

The data-net check (``scripts/check_data_slew.tcl``, which now reads the
worst data net from every pin and port) ran on run G02's first detailed
route with its extraction, before any routed repair: 2,820 data pins over
100 ps and 590 over 150 ps, worst 308.3 ps at ``place14154/A`` of 164,346
pins and ports read, and it failed as it must there.

Each touch-up's estimate reads setup met, and each route after it reads
much worse on its extraction: −107.0 ps after the routed repair's route and
−63.7 ps after the first touch-up's, with the threshold swaps taking each
back to about +20 ps. The new nets are judged on placement estimates, and
the cluster buffers' routed stubs are longer than those estimates. Whether
the last route leaves setup met is not known yet. The clock's late tail
does not close either: twelve registers of ``u_core.l2_index`` and
``u_core.l2_count`` arrive at 324 to 326 ps, outside the fullest 80 ps
window (238.0 to 318.0 ps), and the touch-up found no driver to copy for
them. On the flow's own figure that is 88.6 ps of spread against the 80 ps
target, and it is the next thing to mend.

Where run G02 stands
--------------------

When this record was written, run G02's second touch-up was in its route
among the kept wires; fill, the GDS, the routed reports and the sign-off
had not run. None of the grade's targets is
signed off or checked on a final database. Still open for the grade: its
whole and ``--release`` sign-off runs, its own checks (data nets at 100 ps
among them), its routed loop breakdown (``scripts/loop_breakdown.tcl`` with
``LOOP_RECORD``), its layout picture and hand-off, and release 1.2.

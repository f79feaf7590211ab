Run G03: the grade with threshold swaps on its last route
========================================================

Run G03 is the 16 Gb/s grade built again from an empty build folder on a
new machine of 15 cores and 47 GB, with the commits of 24 December 2026
that follow run G02 (``runs/g02_grade.rst``). Its stages up to the routed
repair are G02's scripts and settings, and they gave G02's figures again
exactly. Two stages differ after it. Times are at SS with 5% derate and
35 ps of setup uncertainty on 1.000 ns, hold at FF with 10 ps; the figures
are the stages' own reports unless a sign-off run is named.

What changed against run G02
----------------------------

Every route after a repair round read much worse on its extraction than the
round's own estimate: −107.0 ps after the routed repair's route of the
whole block (+9.0 ps estimated) and −63.7 ps after the first touch-up's
route (+20.4 ps estimated). Threshold swaps alone took each back to about
+20 ps, but the second touch-up's route had no round after it.

- **Threshold swaps on the last route** (``flow/routed_swap.tcl``, set by
  ``ROUTED_SWAP_MARGIN``, 10 ps in the grade and unset in A0). The stage
  reads the second touch-up's route with its own extraction, swaps the
  LVT and RVT cells of every path within 10 ps of failing setup to SLVT,
  and then swaps cells of paths within the hold margin one flavour slower
  where their outputs keep 30 ps of setup slack. The flavours share one
  layout, so no wire changes and the extraction stays valid. Fill then
  reads this stage's database.
- **The extraction is read again after each swap round.** A probe of the
  stage on the grade's clock-tree database, with placement estimates in
  place of the extraction, showed that a swapped cell's nets lose their
  parasitics in the timer: after 617 hold swaps and their undoing, hold at
  FF read −47.0 ps, and −36.9 ps once the parasitics were made again, the
  figure before any swap. The stage therefore reads the SPEF after every
  round and judges each round on it. The hold swaps are undone as a whole
  if the worst hold slack falls.
- **Delay cells for early clock sinks in both touch-up rounds** (set by
  ``TOUCHUP_DELAY_EARLY``, 1 in the grade and 0 in A0). Run G02's second
  round read twelve ``u_core.l2_index`` and ``u_core.l2_count`` registers
  6 to 8 ps past its fullest 80 ps window, all behind clones of the clock
  gate ``u_core.u_lookup.u_l2_gate`` whose inputs had sharp edges, so that
  no balancing step applied. Where at most 40 sinks lie more than 78 ps
  before the latest one, each round gives them delay cells instead (the
  routed repair's step 3).

Two other cures for the late gated registers were probed on the grade's
clock-tree database with placement estimates and not taken. A copy of the
gate for each late group moved the late registers by −8.7 to +5.8 ps, and
copies of leaf buffers made their groups 14 to 18 ps later, since each copy
loads the net above it. Every late group's gate swapped to ICGx5 moved its
late registers by a median of −1.0 ps (−2.8 to +1.7 ps), and the larger
ICGx6p67DC and ICGx8DC made more of them later than earlier.

A weakness found on the way, not mended: the touch-up's own swap rounds
(``swap_slow_paths`` in ``flow/touchup.tcl``) judge each round after the
first without reading the extraction again, so their reported slack after
the swaps is optimistic. The figures that the touch-up reports after its
repairs are read after the extraction is loaded again, and A0's touch-up is
left as it is, since A0's figures are those of release 1.1.

Results
-------

Every stage up to the second touch-up gave run G02's figures again, cell
for cell (1,201 cells added by the routed repair, 1,323 and 216 by the two
touch-ups). The early-delay step found 251 sinks more than 78 ps before the
latest one in the first round and 257 in the second, so it inserted nothing
in either. The second touch-up's route was the first route that nothing
had been judged on before.

.. list-table:: Run G03 after the routed repair (the flow's own figures)
   :header-rows: 1

   * - stage
     - setup at SS
     - hold at FF
     - other figures
   * - routed repair's route of the whole block (61 minutes), extracted
     - −107.0 ps before the touch-up; +20.4 ps after 197 SLVT swaps and
       its repairs, on its estimate
     - −16.2 ps before, +2.0 ps after
     - 0 router violations; 495 cluster buffers, 1,323 cells added;
       88.2 ps of clock spread
   * - first touch-up's route among the kept wires (43 minutes), extracted
     - −63.7 ps before the second touch-up; +21.8 ps after 221 SLVT swaps
       and its repairs, on its estimate
     - −0.3 ps before, +2.0 ps after
     - 0 router violations; 194 cluster buffers, 216 cells added;
       88.6 ps of clock spread
   * - second touch-up's route among the kept wires (34 minutes), extracted
     - +1.5 ps
     - +1.1 ps
     - 0 router violations; 21 pins over 150 ps
   * - threshold swaps on that extraction
     - +10.3 ps after 31 SLVT swaps
     - −1.3 ps after the setup swaps, +1.8 ps after 13 hold swaps
     - 50,563 cells, 7,591.4 um2, 3.8% SLVT, hold buffers 4.48%
   * - fill and GDS
     - 
     - 
     - 20 pins over 150 ps at SS

The second touch-up's route kept setup met by 1.5 ps, and the threshold
swaps gave it the 10 ps margin without a wire changed. The flow's own
one-corner routed report of the final database (``make g16-route-report``)
reads +10.3 ps of setup at SS; at FF it reads −8.1 ps as its worst hold
slack while its worst reported hold path has +2.8 ps, and that difference
was not traced in this run.

Own checks on the final database (``make g16-checks``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan (16 chains, shift simulation)
     - pass, 16 chains of 535 to 536 flops, 0 wrong bits
   * - four-state outputs after reset
     - pass
   * - ``l2_clk`` insertion at SS
     - pass, 325.6 ps against 350 ps
   * - ``l2_clk`` skew at SS
     - **fail**, 88.1 ps over 8,311 sinks against 80 ps
   * - SLVT share
     - pass, 3.8% against 28%
   * - hold buffers
     - pass, 4.47% against 8%
   * - outline and utilization
     - pass, 1.601, 54.7%
   * - data-net transition at SS
     - **fail**, 123 pins over 100 ps, worst 395.4 ps at
       ``touchup_cluster24522/A``

The data-net check was also run on its bad input made from this final
database (twenty drivers of the widest data nets swapped for the weakest
buffer) and failed as it must: 1,092 pins over 100 ps, worst 567.6 ps.

Sign-off
--------

The whole sign-off run on the final database (8 jobs, 22 minutes beside
the own checks) printed ``SIGNOFF FAIL bergelmir_wp_16g (not signed off):
27 passed; failed: electrical`` with the locked limits compared
(``runs/g03_signoff.txt``). Setup at SS is +10.3 ps and hold at FF +1.8 ps
(``slack``, 42 items), over 39,598 timed endpoints. Power is 87.51 mW on
the workload at 1.000 GHz, and the drop 1.71% on VSS and 1.33% on VDD.
``routing``, ``drc``, ``lvs``, ``grid``, ``clocks`` and ``mutants`` pass.
``electrical`` fails on 20 data pins over 150 ps at SS (worst 395.4 ps at
``touchup_cluster24522/A``), which are also the worst of the own data-net
check's 123 pins over 100 ps. The run wrote the grade's 18 figures to
``runs/signoff.csv``.

Not done for run G03: the ``--release`` run (it cannot pass while the whole
run fails), the hand-off views, and the routed loop breakdown.

What the next attempt has to mend
---------------------------------

Both misses come from the last route among the kept wires, after which no
round reads the wires again. The threshold swaps showed that a stage on the
last extraction can close setup without a new wire; the slow data pins
need wire changes, so they need a third local round whose route is small
enough to leave them alone, or cluster buffers placed where the first
rounds' routes leave room. The skew needs the late gated registers moved
earlier at the tree stage, since after routing only 12 of 8,311 sinks are
late and 251 early.

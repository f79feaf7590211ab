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

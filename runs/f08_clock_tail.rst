Run F08: the clock tree's tail, fourth attempt
==============================================

The ``l2_clk`` skew misses its 80 ps target by about 40 ps in every
release so far. This record finds the sinks that set it, tries fixes at the
tree stage on run F07's scan-stitched placement (runs C05 to C11), and
routes one of them to GDS (run F08, a clean clone of commit ``f33c76b``).
None is taken: A0 keeps run F07's tree.

Where the skew comes from
-------------------------

Run F07's routed and extracted A0 (``make check-clock``, then
``scripts/clock_tail.py`` on its latency table) has 8,311 sinks from
213.1 to 334.7 ps at SS. The fullest 80 ps window, 235.6 to 315.6 ps,
holds 8,295 of them; the 16 outside set the skew:

.. list-table:: sinks outside the fullest 80 ps window, run F07
   :header-rows: 1

   * - sinks
     - arrival
     - clock net and cause
   * - 1 register
     - 213.1 ps
     - ``u_index_list.read_bank[0]``, hung by the builder on the trunk net
       ``clknet_3_4__leaf_l2_clk_regs``, one buffer above the leaves
   * - 2 macros
     - 227.9, 232.5 ps
     - the lane map's bank 0 and the wave buffer, which review finding R10
       puts ahead of their registers (leads of 32.1 and 30.2 ps at SS)
   * - 11 + 1 registers
     - 329.0 to 329.7, 320.2 ps
     - two slot-window clock gates, the far loads of the leaf net
       ``clknet_leaf_7_l2_clk``
   * - 1 register
     - 334.7 ps
     - ``u_core.u_lookup.l1_index[83]``, behind the routed repair's
       clock-pin buffer

``clknet_leaf_7_l2_clk`` has nine clock gates over 45.8 um. Two sit at
(66.8, 73.7) and (69.3, 72.9) um and the other seven at 92 to 102 um. Routed,
the two far clock pins arrive at 295.3 and 295.5 ps with 127 ps of slew,
the seven at 264.5 to 266.3 ps with 72 ps. The tree stage had all nine
within 254.9 to 258.5 ps. Of the 87 sinks after 300 ps, 70 are behind
this net's gates, 16 under the 145 um trunk net
``clknet_3_1__leaf_l2_clk_regs`` (its eight leaf buffers' inputs at 138 ps
of slew routed, 92 to 112 ps estimated) and one behind the pin buffer.

How the estimates compare with the route
----------------------------------------

Per sink, nominal arrivals at SS on run F07:

.. list-table::
   :header-rows: 1

   * - estimate
     - against the routed extraction
   * - tree stage (placement, clock wires at M5's RC)
     - 4.8 ps early on average, standard deviation 8.9 ps; range 228.9 to
       299.3 ps (70.4 ps)
   * - a second global route of the global-route database
     - 25.6 ps late on average, standard deviation 11.7 ps; 95th
       percentile 341.9 ps against 293.7 ps routed

The routed clock wire is 3,263 um on M2, 4,099 on M3, 844 on M4, 1,570 on
M5, 1,425 on M6 and 69 on M7: the tree's nets lie on M5 and M6, and the
gates' output nets on M2 to M4, where the resistance is about twice M5's.
Those nets are short (at most 40 um), so the tree stage's M5 model is close
on average. Its error is in the few nets whose route is longer than their
estimate, which no per-um setting can give. The global route is no better
a judge: its second run on the same database put the 95th percentile at
341.9 ps without derates, where the stage's own report, with them, had
325.3 ps.

Trials at the tree stage
------------------------

Each trial ran ``flow/cts.tcl`` and ``flow/global_route.tcl`` on run F07's
``scan_stitch.odb``. The figures are the stages' derated late arrivals at
SS (``cts_tree_summary.txt``, ``global_route_summary.txt``):

.. list-table:: late arrivals, minimum / 5% / median / 95% / maximum (ps)
   :header-rows: 1

   * - run
     - change at the tree stage
     - tree stage
     - global route
   * - F07
     - none
     - 240.6 / 272.7 / 289.8 / 300.7 / 314.7
     - 241.7 / 274.5 / 296.5 / 325.3 / 352.6
   * - C05
     - a driver copy for each group of a leaf net wider than 30 um and for
       each half of a net over 50 ps, the entry buffer's net included
     - 271.8 / 297.7 / 309.1 / 320.7 / 350.6
     - not run
   * - C06
     - driver copies for nets over 70 ps, entry net kept; far leaf pins
       and early trunk registers moved
     - 232.5 / 275.3 / 289.3 / 303.8 / 344.7
     - not run
   * - C07
     - the next larger buffer on nets over 80 ps; far pins and early
       registers moved
     - 249.1 / 275.7 / 289.0 / 301.1 / 309.5
     - 256.1 / 282.9 / 306.0 / 368.0 / 374.5
   * - C08
     - larger buffer; far pins moved
     - 240.6 / 272.2 / 289.3 / 301.6 / 310.6
     - 241.6 / 274.3 / 300.6 / 362.6 / 369.0
   * - C09
     - larger buffer; early registers moved
     - 249.1 / 275.7 / 289.8 / 300.6 / 314.7
     - 253.5 / 280.8 / 296.3 / 320.5 / 351.0
   * - C10
     - larger buffer; the 38 unloaded delay buffers dropped
     - 240.6 / 272.7 / 289.6 / 300.7 / 314.7
     - 241.5 / 275.2 / 295.8 / 309.5 / 354.0
   * - C11
     - as C07, with moves only onto nets within 15 um
     - 243.5 / 275.5 / 289.0 / 301.1 / 309.5
     - 247.5 / 280.4 / 301.6 / 361.0 / 367.5

Without derates, over the 8,307 clock pins that the timer lists, the tree
stage's estimate spans 70.4 ps in F07 and C10, 67.4 ps in C08, 61.4 ps in
C09, 61.1 ps in C11 and 56.3 ps in C07, so C07, C09 and C11 meet the aim of
65 ps at the tree stage. No trial reaches 70 ps at global route.

A far pin is a leaf net's clock pin more than 20 um from the middle of the
net's loads (30 in F07's placement, four on ``cfg_clk``). An early
register is one hung on a trunk net more than 15 ps before the mean
arrival (139 to 143). Driver copies on the trunk made the far halves
early and the parents' nets heavier, and copying the entry buffer moved it
off the clock pin (C05: every sink 20 ps later). In C07 to C11 the tree
stage's latest arrival moves by 5 ps at most, and the 95th percentile at
global route by 16 ps earlier to 43 ps later, within what a second global
route of one database varies by, so the global route cannot rank them.

Run F08: the larger buffer, routed
----------------------------------

C10, the smallest change, went to GDS with the first detailed route capped
at ten passes in place of five, on a clean clone of commit ``f33c76b``:

- the first detailed route ended clean after its sixth pass (2 violations
  after the fifth, the M3 spacing at VSS via stacks of runs F06 and F07);
- the routed repair buffered 3 clock pins in place of 5, since
  ``u_intake.read_slot`` and ``u_core.u_lookup.l1_index[83]`` came under
  80 ps at SS;
- ``l2_clk`` skew 120.3 ps (213.4 to 333.7 ps) against 121.6, the fullest
  window holding 8,283 sinks; the late end is again the gates of
  ``clknet_leaf_7_l2_clk`` (24 sinks from 317.0 to 333.7 ps), the early end
  ``read_bank[0]`` and the two macros;
- the sign-off command failed A0 on two checks that run F07 passes:
  ``electrical`` (2 data pins over 150 ps at SS, ``_61240_/A`` at
  184.9 ps and ``touchup_cluster23138/A`` at 152.3 ps, left by the routed
  touch-up on this route) and ``clocks`` (``u_intake.read_slot`` at
  60.5 ps at TT against 60, no longer buffered by the routed repair).

The run was stopped after A0's sign-off, and both changes were taken back
(commit ``c70414f``), so that A0 stays run F07's signed database. The
first route keeps its 2 violations, which the routed repair's route of the
whole block clears, as before.

What limits the skew
--------------------

The skew is set by 16 sinks: one leaf net whose two far clock gates route
30 um farther than their estimate, one register on a trunk net, the
routed repair's pin buffer and the macros' R10 lead. Closing it needs a
change on those few nets that is judged on routed wires, since neither the
tree stage nor the global route sees them: a driver copy for the far
group of ``clknet_leaf_7_l2_clk`` and the registers moved off the trunk,
then a route. Even then the macros at 228 ps and the seven near gates of
that leaf net (317 to 319 ps in run F08) leave about 90 ps, so the leaf
net's driver must also come 10 ps earlier. The row stays in
``signoff/pending`` with run F07's 121.6 ps.

Not done here: a routed run of C09 or C11, and any change to the routed
repair's clock-pin buffering.

Runs T01 to T04: the clock tree's tails balanced on routed wires
================================================================

Run F08's record (``f08_clock_tail.rst``) found that 16 of run F07's 8,311
``l2_clk`` sinks lie outside the fullest 80 ps window, and that neither the
tree stage nor the global route sees the wires that put them there. These
runs mend those groups on the routed and extracted database instead, with
``flow/clock_balance.tcl``. Each figure below is the project's clock check
(``make check-clock``, routed extraction, SS, no derates) unless another
source is named.

Where the tails come from
-------------------------

The tree stage holds every ``l2_clk`` sink within about 70 ps on its
placement estimate, but routed and extracted a few groups fall outside the
80 ps window. Run F07's A0 had 16 of 8,311 sinks outside its fullest window
(235.6 to 315.6 ps at SS), from 213.1 to 334.7 ps. Each late group sits
behind a routed wire that the estimate missed. The trunk nets
``clknet_3_1__leaf_l2_clk`` and ``clknet_3_1__leaf_l2_clk_regs`` give their
far loads 131 and 138 ps edges, two clock gates hang on a 25 um stub of their
leaf net (127 ps), and a clock-pin buffer of the routed repair drives a 26 um
wire to its register. The early ones are a register that the builder hung on
a trunk net and the two macro clocks that review finding R10 puts ahead of
their registers. Tree-stage changes cannot reach these (runs C05 to C11,
F08), so they are mended on the extracted wires, with cells that change only
the nets they split, and every other clock net keeps its wire.

The steps
---------

1. **Driver copies.** A buffer or clock-gate input over 100 ps of edge at
   SS whose latest sink is more than 70 ps after the start of the fullest
   80 ps window is a far load of a long tree wire. The far loads of a net,
   clustered within 25 um, get a BUFx12f at their centre; in the routed
   touch-up's pass, a cluster more than 40 um from its driver gets it
   midway instead, as a repeater.
2. **Clock-pin buffers.** A late register behind one of the routed
   repair's clock-pin buffers gets that buffer as a BUFx12f, moved halfway
   along its stub.
3. **Delay cells.** Against the registers' own fullest window, the sinks
   before its start get delay cells: a register at its clock pin, a macro at
   the input of its own clock buffer. The missing input wire of the new cell
   (the extracted net reads it as a pin without wire) is measured before the
   insertion and added back when a cell is chosen.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - where the balancing ran, on what
     - skew / insertion
     - other figures
   * - F07
     - none (release 1.0's A0)
     - 121.6 / 334.7 ps
     - the sign-off command passes
   * - T01
     - the routed touch-up, run F07's routed repair (``eco.odb``); steps
       1 and 3 (the early register only)
     - 102.1 / 329.4 ps
     - 1 sink outside: ``u_core.u_lookup.l1_index[83]`` behind its
       clock-pin BUFx4 (36 ps in the cell and 14.7 ps in the 26 um wire
       after it); route clean at the first try
   * - T02
     - as T01, with step 2 and the two macro clocks in step 3
     - 68.9 / 304.5 ps
     - sign-off command, only ``corners``, ``parasitics``, ``slack``,
       ``clocks`` and ``electrical``: setup +32.7 ps at SS, but hold at FF
       −5.2 ps on 88 endpoints (65 at the lane map's bank 0, 16 at the
       index list's bank 1, 6 at the wave buffer, 1 scan input); the
       touch-up repaired hold on an estimate that misses the new cells'
       input wires
   * - T03
     - the routed repair, run F07's detailed route (``route.odb``); steps
       1 to 3, with the touch-up repairing on the extraction of its route
     - 86.5 / 322.5 ps
     - the touch-up read hold at −10.9 ps on 145 endpoints at FF on its
       input and repaired it; sign-off command (same five checks): setup
       +31.4 ps, hold +3.3 ps, ``clocks`` passed, but ``electrical`` failed
       on 3 cluster-buffer inputs of the touch-up (188.0 ps at SS)
   * - T04
     - T03's databases, stages only, no route: the touch-up's late pass
       (step 1 with midway repeaters) and a second touch-up round
     - not routed
     - the first round put one repeater at (44.0, 95.8) um on the input of
       T03's trunk copy; the second round buffered 4 slow data nets

What the runs show
------------------

- The late groups of run F07 are mended by three driver copies: the two
  far clock gates of ``clknet_leaf_7_l2_clk`` (329.8 ps in F07) came to
  299.4 ps in T01.
- The copies' timing before their route is an estimate that misses their
  input wires. In T01 it gave the latest sink at 299.3 ps where the route
  gave 329.4 ps, and in T02 the hold repair that followed it left 88
  endpoints short. So the balancing moved to the routed repair (T03), whose
  route the touch-up then reads extracted, and hold passed.
- The same copy on the 180 um trunk net ``clknet_3_1__leaf_l2_clk_regs``
  had its input at 248.8 ps with a 70.8 ps edge after T02's route (its ten
  registers at 293.3 ps) and at 273.0 ps with a 142 ps edge after T03's
  whole-block route (322.5 ps, past the window). A copy at the far end of
  a long trunk branch is left to the route's topology. The touch-up's late
  pass therefore reads the groups again on the route and puts repeaters
  midway on such branches. T04 showed that it finds that one pin. In the
  release build (run F10, ``f10_release.rst``) the routed skew is 69.7 ps.
- Moving the balancing into the routed repair changed that repair's
  changes (1,020 cells added and 380 resized, against 742 and 380 in run F07). The
  touch-up's cluster buffers then left 3 data pins over 150 ps after their
  route. A second touch-up round on the first one's route buffers them, as
  B0's second round does.

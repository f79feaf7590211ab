Run F09: release 1.1, B0 among A0's wires
=========================================

Release 1.1 keeps A0 as run F07 built it and changes how B0 is made: the
ECO now routes only its changed nets among A0's wires, and a second routed
touch-up mends the data nets that the first leaves over B0's 100 ps. The
scripts were tried on run F07's build folder first (run F07K, B0 alone),
then the release was built by ``make signoff SIGNOFF_RECORD=1`` on a clean
clone (run F09).

Why B0 moved A0's wires
-----------------------

Run F07's B0 took every wire off and routed the whole block again, because
keeping the wires had stopped the router twice on run F05. The sign-off
command's ``frozen`` figures counted 29,927 nets rerouted for 561 cells
added and 107 resized, the clock tree's among them, and the allocation
loop's longer wires cost B0 25 ps of setup (+10.1 ps against A0's
+34.8 ps). Two causes of the clock nets' share came out of B0's ECO:

- its setup repair resized registers (``SDFHx1`` to ``SDFHx2``), which
  moves their clock pins, so that the ECO took the wires off 10 gated
  clock nets (``u_core.u_window.g_slot[0].u_slot_gate.gated_clk_clone19``
  and nine more) and the route laid them anew;
- with every wire off, the router had no reason to keep any.

The changes
-----------

- Registers, latches and clock gates keep their sizes in B0's repairs
  (``b0_hold_sequential`` in ``eco/b0_common.tcl``), so that no cell with
  a pin on a clock net changes.
- The ECO lists the nets that it leaves to the router, clock nets first
  (``build/b0/reports/b0_rerouted_nets.txt`` and one list for each
  touch-up).
- The route keeps every unchanged net's wire. Each M1 pin guide that no M2
  guide overlaps is joined to M2 before the router starts, which had
  cleared run F05's DRT-0218 (net ``_02701_``) in the route of the whole
  block. The rule still restarts on a DRT-1231 stop with that pin's cell
  rerouted; it was not needed.
- A second routed touch-up runs on the first one's route and extraction
  (``TOUCHUP_INPUT=touchup TOUCHUP_OUTPUT=touchup2``), for the inputs of
  the cluster buffers that the first round placed on estimates. Both
  rounds repair setup without buffer removal (``-skip_buffer_removal``):
  removing a buffer merges two nets' global routes, which must end at the
  pin positions, and routes read back from a detailed route do not. Run
  F06's second round had stopped there with GRT-0703; with the option,
  the second round on run F07K's route ran through.

Run F07K: the changes on run F07's A0
-------------------------------------

B0's stages ran by ``make b0-gds`` in a separate work tree whose
``build/flow`` was run F07's, up to the first touch-up, then B0's
sign-off run and own checks:

.. list-table:: B0 on run F07's A0
   :header-rows: 1

   * - figure
     - run F07B (route of the whole block)
     - run F07K (changes among A0's wires)
   * - ECO
     - 446 added, 53 resized, 862 nets changed
     - 463 added, 43 resized, 838 nets changed, 867 nets to route, 0
       clock nets among them
   * - B0's route
     - 50,541 wires off, 28 minutes, clean
     - 0 wires off, 18 minutes, clean at the first try
   * - setup at SS (sign-off command)
     - +10.1 ps
     - +32.7 ps (A0 +34.8 ps)
   * - hold at FF, 10 ps uncertainty
     - +1.5 ps
     - +1.9 ps
   * - ``frozen``: nets rerouted
     - 29,927
     - 1,271
   * - cells added, resized, moved (``frozen``)
     - 561, 107
     - 509, 63, 28
   * - instances touched (``make b0-check-touched``)
     - 668 (1.23%)
     - not measured
   * - data pins over 100 ps at SS (``make b0-check-data-slew``)
     - 2, worst 105.7 ps
     - 3, worst 105.3 ps

The sign-off command passed every check of run F07K but ``record``, whose
recorded setup slack was run F07B's (28 passed). Of A0's 1,039 clock nets,
1,020 kept their wires exactly (the DEF's routing text compared net by
net); the router changed short pieces of the other 19 near pins while it
cleared its own violations, the trunk nets ``clknet_0_l2_clk`` and
``clknet_1_0_0_l2_clk`` among them.

The 3 data pins left are the inputs of cluster buffers that the first
touch-up placed (``b0_touchup_cluster23725/A`` to ``23727/A``). The second
round, on that route's extraction, added 11 cells and resized 1 (19 nets)
and by its own estimate left 0 data pins over 100 ps and 4 over 95 ps, at
setup +32.7 ps and hold +2.0 ps. Its route among the kept wires was stopped
before it ended, to free memory for run F08's route; run F09 routes it.

Run F09
-------

``make b0-gds``, ``make b0-signoff`` and B0's own checks in run F07's build
folder with the scripts of commit ``357ff0f``. Since the stages are keyed on
the content of their inputs and A0's are those of run F07 byte for byte
(since commit ``10131ab``, ``flow/`` has changed only in the layout
picture's and the hand-off's scripts, and ``scripts/`` only in the
hand-off's interface report and the clock check's latency table), make
rebuilt no A0 stage and started at B0's ECO, which wrote the same
``eco_placed.odb`` as run F07K.

A ``make signoff SIGNOFF_RECORD=1`` on a clean clone of commit ``357ff0f``
was started and stopped 24 minutes in, at A0's detailed route: it needs
about 3 hours 10 minutes, more than this session had left, and two
detailed routes do not fit in the machine's 47 GB together, so it could
not run beside B0's build. Release 1.1 therefore still needs that run.

What run F09 gave
-----------------

Every B0 stage ran once, in 57 minutes, and each route ended clean at its
first try: the ECO's route among A0's wires in 18 minutes, the first
touch-up's in 16, the second's in 17. The databases equal run F07K's (its
ECO and first touch-up wrote the same ``eco_placed.odb`` and
``touchup_placed.odb``). B0's sign-off run (``runs/f09_b0_signoff.txt``,
12 minutes on 8 jobs) printed ``SIGNOFF PASS bergelmir_wp_b0: 29 passed``
with the locked limits compared, and renewed B0's rows of
``runs/signoff.csv``. Of B0's own checks, every one passes but the clock
check's skew, which B0 takes over with A0's tree, and each new check
failed on its bad input (``make b0-checks-bad``).

.. list-table:: B0, runs F07B and F09
   :header-rows: 1

   * - figure
     - run F07B (release 1.0)
     - run F09
   * - setup at SS (TT, FF)
     - +10.1 ps (+176.5, +221.0)
     - +32.8 ps (+176.2, +220.5); A0 +34.8 ps
   * - hold at FF, 10 ps uncertainty
     - +1.5 ps
     - +2.0 ps
   * - shift mode, setup at SS and hold at FF
     - +329.0 ps, +1.5 ps
     - +330.7 ps, +2.0 ps
   * - data pins over 100 ps at SS
     - 2, both 105.7 ps
     - 0
   * - ``frozen``: added, resized, moved; nets rerouted
     - 561, 107; 29,927
     - 520, 64, 28; 1,289
   * - clock nets whose wires differ from A0's
     - every one rerouted
     - 20 of 1,039, in short pieces near pins
   * - instances touched
     - 668 of 54,482 (1.23%)
     - 584 (1.07%)
   * - ``l2_clk`` skew and insertion at SS
     - 120.8, 334.3 ps
     - 122.0, 335.1 ps
   * - clock-pin transition at TT, worst
     - 55.3 ps
     - 55.4 ps
   * - power; IR drop VSS, VDD
     - 79.00 mW; 1.67%, 1.18%
     - 78.97 mW; 1.67%, 1.18%
   * - hold buffers; SLVT share
     - 3.48%; 2.4%
     - 3.45%; 2.4%

B0's ``--release`` run on the same databases (6 jobs, beside B0's hand-off
views) printed ``SIGNOFF PASS bergelmir_wp_b0: 30 passed``, its record
check comparing the figures just written (``runs/f09_release_b0.txt``).

The data-net miss of release 1.0 is closed, and the
``data_slew`` row is gone from ``signoff/pending``. B0's setup is within
2 ps of A0's. The skew row stays, for both revisions.

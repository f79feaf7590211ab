Run F10: release 1.1 from a clean clone
=======================================

Release 1.1 is ``make signoff SIGNOFF_RECORD=1`` on a clean clone of commit
``b83c546`` inside the workspace that holds the locked limits, with an empty
``HOME`` and an empty build folder, on a machine of 15 cores and 47 GB. A0
is run F10 and B0, built by the same command from A0's routed database, is
run F10B. The ``--release`` runs followed on the same databases, and the
hand-off views were written from them.

An earlier clean-clone build of commit ``ee23e17``, whose flow scripts are
those of ``b83c546``, had printed SIGNOFF PASS for A0 when its machine
stopped during B0's build. None of its figures is used here.

What is new against release 1.0
-------------------------------

- The routed repair balances the ``l2_clk`` tree's tails on run F10's
  detailed route and extraction (``flow/clock_balance.tcl``, steps in
  ``runs/f10_clock_balance.rst``): driver copies at the far loads of slow
  tree nets, larger clock-pin buffers moved midway, and delay cells at the
  early registers and macro clocks.
- The routed touch-up then repairs hold, setup and transitions on the
  extraction of that route and reads the tails again. A slow clock pin more
  than 40 um from its driver gets a repeater midway.
- A second touch-up round on the first one's route buffers the data nets
  that the first round's cluster buffers leave over 150 ps, as B0 does.
- B0's changes are routed among A0's wires (run F09's method).

A0's build
----------

.. list-table:: A0's routed stages in run F10 (the stages' own reports)
   :header-rows: 1

   * - stage
     - result
   * - detailed route (5 passes)
     - 2 router violations, the M3 spacing at VSS via stacks of runs F06
       and F07, cleared by the routes after it
   * - routed repair
     - 1,020 cells added, 380 resized, 2,708 nets changed; its clock
       balance took the extracted skew from 115.2 ps to 98.4 ps with the
       driver copies and to 75.4 ps with the delay cells; route of the
       block 0 violations
   * - routed touch-up
     - 539 cells added; on its input extraction 86.9 ps of skew (8,301 of
       8,311 sinks in the fullest 80 ps window); its route among the kept
       wires stopped once on a pin without access point
       (``u_core.u_window.g_slot[0].index[16]``) and ended clean on the
       second try
   * - second touch-up
     - on its input extraction 69.6 ps of skew (236.0 to 305.6 ps), setup
       +30.7 ps, hold +3.3 ps, 3 data pins over 150 ps; 10 cells added,
       route clean at the first try
   * - final database
     - 2 hours 15 minutes after the start

The first detailed route still ends on the two M3 spacing violations at
VSS via stacks. Run F08 cleared them with ten passes, but that route also
changed the nets whose timing the later stages read, and its touch-up then
left 2 data pins over 150 ps and one clock pin at 60.5 ps, which the
sign-off command fails. The first route therefore stays at five passes,
and the routed repair's route of the whole block clears the two markers.
No check reads the first route's database.

A0's sign-off
-------------

The sign-off command printed ``SIGNOFF PASS bergelmir_wp: 28 passed`` with
the locked limits compared, in 27 minutes on 4 jobs beside B0's build, and
wrote A0's 18 figures to ``runs/signoff.csv``. Every own check passed
(``runs/f10_signoff.txt``).

.. list-table:: A0, runs F07 and F10
   :header-rows: 1

   * - figure
     - run F07 (release 1.0)
     - run F10
   * - setup at SS (TT, FF)
     - +34.8 ps (+176.4, +220.5)
     - +30.6 ps (+176.7, +221.2)
   * - hold at FF
     - +1.9 ps
     - +3.1 ps
   * - shift mode, setup at SS and hold at FF
     - +329.5 ps, +1.9 ps
     - +350.0 ps, +3.1 ps
   * - ``l2_clk`` skew and insertion at SS (``make check-clock``)
     - 121.6, 334.7 ps
     - 69.7, 306.1 ps
   * - ``l2_clk`` port-register skew at SS (command's ``clocks``)
     - not recorded
     - 39.0 ps, at most 55.6 ps
   * - clock-pin transition at TT, worst
     - 55.4 ps
     - 54.6 ps (``u_intake.read_slot``)
   * - data-net transition at SS, worst
     - 0 pins over 150 ps
     - 0 pins over 150 ps, worst 129.6 ps
   * - cell area; standard-cell instances
     - 7,505 um2
     - 7,556.1 um2; 50,152 (fill, decap and taps left out)
   * - hold buffers; SLVT share
     - 3.35%; 2.4%
     - 3.97%; 2.7%
   * - wire length
     - 624,492 um
     - 625,230 um
   * - power; IR drop VSS, VDD
     - 78.77 mW; 1.67%, 1.18%
     - 78.82 mW; 1.67%, 1.18%
   * - DRC markers of rules the command does not judge
     - 87,935
     - 87,876

The hold-buffer share rose from 3.35% to 3.97% because the delay cells and
the repairs that follow them add BUFx2 cells. The sign-off command's
mutant check names survivors 8 (a counter's clock-gate enable) and 13 (the
wave buffer's write enable), both listed in the verification notes.

The flow's own routed report (``route_report``) reads 217.8 to 321.4 ps
at SS, a spread of 103.6 ps. It takes the earliest sink with the
constraints' early derate (0.95) and the latest with the late one (1.05).
The clock check, whose figure the target is held to, takes each sink's
latest arrival without derates.

B0's build and sign-off
-----------------------

B0 was built by the same command from run F10's A0 beside A0's sign-off, in
1 hour 39 minutes, with run F09's method: only the changed nets are routed
among A0's wires.

.. list-table:: B0's stages in run F10B (the stages' own reports)
   :header-rows: 1

   * - stage
     - result
   * - ECO
     - 538 cells added, 44 resized, 971 nets changed, 0 clock nets to
       route; A0's clock tree of 1,047 nets and 1,135 cells held; its route
       among A0's wires clean at the first try
   * - first touch-up
     - 81 cells added, 36 resized, 200 nets changed, 0 clock nets; its route
       stopped once on a pin without access point
       (``u_core.u_window.g_slot[10].index[71]``) and ended clean on the
       second try, 42 minutes in all
   * - second touch-up
     - 6 cells added, 4 resized, 18 nets changed; route clean at the first
       try

B0's sign-off printed ``SIGNOFF PASS bergelmir_wp_b0: 29 passed`` with the
locked limits compared, in 14 minutes on 8 jobs, and every own check
passed. Its ``--release`` run printed SIGNOFF PASS with 30 checks, its
record check comparing the figures that run F10 had written
(``runs/f10_release_b0.txt``).

.. list-table:: B0, runs F09 and F10B
   :header-rows: 1

   * - figure
     - run F09 (on run F07's A0)
     - run F10B
   * - setup at SS (TT, FF)
     - +32.8 ps (+176.2, +220.5); A0 +34.8 ps
     - +34.9 ps (+177.6, +222.5); A0 +30.6 ps
   * - hold at FF, 10 ps uncertainty
     - +2.0 ps
     - +2.0 ps
   * - shift mode, setup at SS and hold at FF
     - +330.7 ps, +2.0 ps
     - +350.2 ps, +2.0 ps
   * - data pins over 100 ps at SS (``make b0-check-data-slew``)
     - 0
     - 0
   * - ``frozen``: added, resized, moved; nets rerouted
     - 520, 64, 28; 1,289
     - 625, 74, 40; 1,496
   * - ``frozen``: clock tree
     - 0 changes
     - 0 changes
   * - instances touched
     - 584 of 54,482 (1.07%)
     - 699 of 55,164 (1.27%)
   * - ``l2_clk`` skew and insertion at SS (``make check-clock``)
     - 122.0, 335.1 ps
     - 70.1, 305.0 ps
   * - clock-pin transition at TT, worst
     - 55.4 ps
     - 55.1 ps
   * - power; IR drop VSS, VDD
     - 78.97 mW; 1.67%, 1.18%
     - 79.03 mW; 1.67%, 1.18%
   * - hold buffers; SLVT share
     - 3.45%; 2.4%
     - 4.14%; 2.6%

B0's setup is 4.3 ps better than A0's, on the same worst path of the
allocation loop (``u_core.l2_index[76]`` to
``u_core.u_allocator.l3_lane_old[14]``) after B0's repairs.

The pending list of commit ``b83c546`` still held the ``l2_clk`` skew row.
No check failed under it in either revision, and it was removed after the
run, which leaves the list empty.

Hand-off
--------

``make handoff-a0`` and ``make handoff-b0`` in the same clone wrote both
revisions' views, one corner a session (``runs/f10_handoff_a0.txt``,
``runs/f10_handoff_b0.txt``). A0's macro clocks lead the registers that
drive them by 2.0 to 32.4 ps at SS and by −1.8 to 18.7 ps at FF, short of
the 25 to 30 ps aimed at in review finding R10, with hold met at every
corner. B0's change list holds 625 added instances, 34 resized and 40
resized and moved.

What stays open
---------------

- The tails are mended after the route, not at the tree stage, and the
  late clock pins get buffers after routing. The aims of 65 ps at the tree
  stage and 70 ps at global route are not met: the flow's own derated
  figures read 102.5 ps after the tree and 139.3 ps at global route in run
  F10.
- The balancing rests on the detailed route's topology. A copy at the far
  end of a long trunk branch moved with the route in run T03, and the
  touch-up's repeater is the remedy that run F10 used.

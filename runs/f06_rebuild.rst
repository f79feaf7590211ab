Run F06: every stage rebuilt from an empty build folder
======================================================

Run F06 is ``make signoff SIGNOFF_RECORD=1`` on a checkout of commit
``7525537`` with ``build/`` linked to an empty folder, on a new machine of
15 cores and 47 GB. The make recipe of ``signoff`` ran
``scripts/signoff_all.sh`` as of commit ``192ea92`` (B0 built beside A0's
sign-off), committed before make reached it; the flow, ECO and check scripts
are those of commit ``7525537``, whose clock tree stage hangs the macros in
name order (commit ``d5f75d3``). Run F05 could not be rebuilt bit for bit,
since the clock tree stage had hung the macros in the order of their object
handles; F06 is the first run whose every stage comes from committed
scripts and an empty build folder in one command.

A0
--

.. list-table:: stage times (wall clock, from the databases' times; the detailed routes on 12 threads)
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis to power grid
     - 1.5 min
     - 37,763 synthesized cells
   * - placement, repair, scan stitching
     - 7.5 min
     - 16 chains of 535 to 536 flops, 3 lockup latches
   * - clock tree
     - 3 min
     - setup +65.5 ps at SS, hold +5.5 ps at FF after its repair
   * - global route and repair
     - 9.5 min
     - setup +33.2 ps at SS, hold +9.6 ps at FF, overflow 0
   * - detailed route
     - 28 min
     - 19,302, 4,256, 3,492, 178, 2 and 2 violations after its passes
   * - extraction and routed repair
     - 4.5 min
     - from −4.7 ps and −9.1 ps (48 hold endpoints), 2,730 pins over 100 ps:
       742 cells added, 380 resized, 2,232 nets changed
   * - route of the whole block
     - 30 min
     - 20,797, 4,299, 3,903, 159, 5 and 0 violations
   * - extraction and routed touch-up
     - 3 min
     - 145 cells added, 248 nets changed
   * - route among the kept wires
     - 17 min
     - 1,345, 143, 98, 6, 4, 3, 3 and 0 violations
   * - fill, GDS, extraction, reports, picture
     - 3 min
     -

The flow took 1 hour 46 minutes to A0's final database, against about four
hours for the same stages on the machine of runs F03 to F05 (the stage
times in the README). The first
detailed route again ends on two M3 spacing violations between a signal wire
and a VSS via stack (``_17636_`` and ``_00629_``), the class of run F01; the
routed repair's route of the whole block, which follows, ends clean, as do
all later routes.

The flow's own figures on the final database: setup +34.8 ps at SS, hold
+18.9 ps at SS and +1.9 ps at FF, 49,111 standard cells without fill, taps
and ties (7,489.2 um2), SLVT 2.4%, hold buffers 3.36% of cell area.

A0's whole sign-off run in ``make signoff`` (``-j 4``, beside B0's build,
26 minutes; excerpt in ``runs/f06_signoff.txt``, A0's rows of
``runs/signoff.csv``)::

    SIGNOFF PASS bergelmir_wp: 28 passed

.. list-table:: A0, run F06, by the sign-off command and the project's checks
   :header-rows: 1

   * - figure
     - run F06
     - run F05
   * - setup at SS / TT / FF
     - +34.8 / +176.4 / +220.5 ps
     - +31.4 / +176.8 / +220.5 ps
   * - hold at FF (5 ps uncertainty)
     - +1.9 ps
     - +3.6 ps
   * - shift mode, setup at SS and hold at FF
     - +329.5 ps, +1.9 ps
     - met
   * - worst clock pin transition at TT
     - 55.4 ps
     - 54.5 ps
   * - static IR drop, VSS and VDD
     - 1.67%, 1.18%
     - 1.67%, 1.20%
   * - power at TT on the workload
     - 78.77 mW
     - 78.76 mW
   * - cell area, wire
     - 7,504.9 um2, 624,492 um
     - 7,499.9 um2, 624,471 um
   * - clock insertion and skew at SS (project check)
     - 334.7 ps, 121.6 ps (open)
     - 329.3 ps, 116.8 ps (open)
   * - SLVT share, hold buffers, utilization (project checks)
     - 2.4%, 3.35%, 54.4% at 1.601:1
     - 2.3%, 3.32%, 54.4% at 1.601:1

The project's own checks (``scripts/signoff_all.sh``): scan shift through the
16 chains, X propagation, SLVT share, hold-buffer area and outline pass; the
clock check fails on skew alone, open in ``signoff/pending``. The skew runs
from 213.1 ps at ``u_index_list.read_bank[0]`` to 334.7 ps at
``u_core.u_lookup.l1_index[83]``; the macro clock pins lie at 227.9 to
266.8 ps.

A0's release run (``signoff run signoff/bergelmir_wp.toml --release -j 4``,
beside B0's route; excerpt in ``runs/f06_release_a0.txt``)::

    SIGNOFF PASS bergelmir_wp: 29 passed

A0's hand-off views were written from this database (``make handoff-a0``;
excerpt in ``runs/f06_handoff_a0.txt``).

B0 on run F06
-------------

``make signoff`` built B0 from A0's final database beside A0's sign-off
(``make b0-gds``, log kept in the build folder, about an hour with its
route of the whole block and the touch-up's route among the kept wires):

- the ECO on A0's extraction: setup +34.8 ps at SS, hold −3.1 ps at FF on 9
  endpoints with B0's 10 ps of uncertainty, 215 pins over 100 ps with clock
  pins counted; 43 nets upsized, 291 cluster buffers on 161 nets; 446 cells
  added and 53 resized, 862 nets changed; hold +2.0 ps by its estimate;
- its route of the whole block: clean (0 router violations), but setup at
  SS fell to +3.1 ps and hold at FF to −4.4 ps on one endpoint on the
  extracted wires, with 82 data pins over 100 ps;
- the routed touch-up: 110 cells added and 63 resized (317 nets), setup
  +11.6 ps and hold +2.0 ps by its estimate, routed clean among the kept
  wires; the hold swaps found nothing to do (setup +9.9 ps, hold +1.8 ps on
  B0's extraction).

B0's whole sign-off run (``-j 8``, 14 minutes; configuration and pending
rows of commit ``192ea92``)::

    SIGNOFF PASS bergelmir_wp_b0: 29 passed

with setup +9.9 ps at SS (``u_core.l2_index[19]`` to
``u_core.u_allocator.l3_hit_open[0]``, the allocation loop), TT +176.6 ps,
FF +220.8 ps, hold +1.8 ps at FF with 10 ps of uncertainty, 0 pins over
150 ps at every corner, 79.00 mW, IR drop 1.67% on VSS and 1.18% on VDD,
7,568.5 um2 of cells, 624,291 um of wire. Its own checks: scan, X
propagation, SLVT (2.4%), hold buffers (3.48%), outline and touched
instances (663 of 54,482, 1.22%) pass; clock insertion 334.5 ps, skew
121.0 ps (open); the data-net check failed on 110 pins over 100 ps at SS
(worst 138.8 ps), 108 of them on two nets that the touch-up had given one
BUFx8 beside their driver for all their loads (82 and 56 loads within
13 um; about 50 fF of pin load alone), where its estimate had put them under
95 ps.

Setup on B0 is 25 ps below A0's: B0's route of the whole block took every
wire off and routed the block again, and the allocation loop's nets came out
longer (the estimate before it read +34.8 ps, the extraction after it
+3.1 ps). It meets the target with the 35 ps of uncertainty, with +9.9 ps to
spare; a B0 that keeps A0's wires on the nets that it does not change would
keep the loop's A0 routes, but the router did not finish among 880 changed
nets on run F05 (the B0 record of run F05).

A second touch-up round on the touch-up's own route was tried and stopped:
its setup repair (margin 10 ps) ended in GRT-0703, "No segment was found in
the routing that connects to the pin position", in the incremental global
route over the touch-up's routed database; joining the M1 pin guides to M2
first, as B0's route of the whole block does, did not help, and the round
ran only with both repair margins at 0, where it changed nothing for timing.
In its place, the touch-up now gives a slow net of more than 24 loads a
buffer for each group of at most 24 loads, at the group's centre (commit
``44fcfb7``); on the same input it adds 115 cells in place of 110.

B0 with the split (run F06S)
----------------------------

``make b0-gds`` on run F06's build folder with the scripts of commit
``44fcfb7``: the ECO stage ran again and wrote a byte-identical
``eco_placed.odb``, so its route was kept (keys on content); the touch-up
added 115 cells (110 before) and resized 63, 322 nets changed, routed clean
among the kept wires at the first try; the hold swaps found nothing to do
(setup +10.1 ps at SS, hold +1.5 ps at FF on B0's extraction).

B0's whole sign-off run on it (``make b0-signoff``, configuration and
pending rows of commit ``192ea92``, 13 minutes on 8 jobs; excerpt in
``runs/f06_b0_signoff.txt``; its figures were compared with, not written
to, ``runs/signoff.csv``)::

    SIGNOFF PASS bergelmir_wp_b0: 30 passed

with setup +10.1 ps at SS (TT +176.5 ps, FF +221.0 ps), hold +1.5 ps at FF
with 10 ps of uncertainty, 79.00 mW, IR drop 1.67% on VSS and 1.18% on VDD,
worst clock pin at TT 55.3 ps, 7,569.0 um2 of cells, 624,323 um of wire.
The data-net check (``make b0-check-data-slew``) now fails on 2 pins over
100 ps at SS, both 105.7 ps, at the inputs of ``b0_touchup_cluster23680``
and ``b0_touchup_cluster23681`` (110 pins, worst 138.8 ps, before the
split). B0's other own checks, its release run and its hand-off views were
not run again on this database.

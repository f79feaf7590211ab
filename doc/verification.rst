Verification
============

The testbench ``tb/bergelmir_wp_tb.sv`` drives every port of the block and
checks every output in every cycle against the reference model
``model/packer_model.sv``. Both were written from the interface specification
alone. The model is untimed: it places patches one at a time by the lookup and
allocation rules, so it predicts every lane, beat and record. Idle closes,
flushes and the wave boundary at which a configuration change lands depend on
timing that the specification bounds but does not fix, so the bench takes
them from what it observes and checks each against its stated window.

You run the bench under the sign-off command, which builds it with Verilator
and runs it once for each entry of ``plusargs`` in ``design.json``::

    make bench

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - run
     - what it checks
     - review findings
   * - ``test=workload``
     - sustained full rate without sharing, shader launch always ready;
       prints the intake rate, cycles a wave and the worst release latency,
       and gives the activity for power
     - R4
   * - ``test=sharing``, two seeds
     - quad strips of pitch 2 and 3, grids of row pitch 16 to 256, heavy
       reuse, bank conflicts and bank losers, a sweep that hits all 512 table
       entries through the table, evictions one to five patches ahead, table
       hits right behind a fit, idle and flush close
     - R1, R2, R3, S3
   * - ``test=backpressure``
     - shader-launch stalls of 8 in every 64 cycles at full rate (the rate must
       stay 4 points a cycle), random stalls, all 16 tags in use, and the
       block filled to capacity with shader launch never ready
     - S2
   * - ``test=dones``
     - dones back to back, reversed and random, a done on the edge of beat 3,
       bad and repeated dones, patch limit 1 with dones in consecutive cycles,
       patch limit 1 with every tag in use and the release reading the lane
       map in consecutive cycles while new waves store to it, malformed counts
       with the counters read by snapshot
     - R4, S1
   * - ``test=closes``
     - no wave without traffic, a flush with no open wave, idle close at its
       exact boundary, flushes and merged flushes, configuration changes in
       mid-traffic
     - R2, R6, R9
   * - ``test=resets``, two seeds
     - each reset alone in mid-traffic, a transfer in the first cycle after
       each, dones during the reset and its synchronizer tail, the
       configuration kept across an L2 reset, reload time, overlapping resets
       in both orders, the scan-mode reset bypass
     - R5, R7, R8
   * - ``test=requests``
     - configuration, flush and snapshot requests during an L2 reset,
       ``cfg_clk`` stopped across the reset's release, a snapshot in
       mid-traffic, and a flush and snapshot in one write into a stream of one
       patch a cycle, four times
     - R5, R7
   * - ``test=ahb``
     - every register and reset value, wait states, each ERROR case, read
       right after write, IDLE and BUSY transfers, ``ahb_hready`` low
     - R5
   * - ``test=random``, two seeds
     - mixed traffic with configuration writes, flushes, stalls, dones and
       malformed headers
     - R1, R2, R6

Results
-------

With the current testbench (``signoff run signoff/bergelmir_wp.toml --only
lock,design,bench,coverage -j 4``) all twelve runs pass, in 0.8 to 1.0 s of
simulation. The workload run gives 4.000 points a cycle, 8.000 cycles a wave,
a worst release latency of 3 cycles and a share rate of 0. The grid workload
of the sharing run shares 45.7% of its points. Coverage is 100% of lines
(676) and branches (255).

Every run counts the patches taken at the west port less the records sent,
fails when the count reaches 1024 and prints the largest count at its end.
The backpressure run reaches 487 when it fills the block with shader launch
never ready. That is 15 waves of 32 patches, the first patch of the
sixteenth wave, and six patches waiting in the pipeline and the intake buffer.
The other runs stay between 24 and 82.

You run the mutant check once for each draw, adding ``--seed 2`` or
``--seed 3`` for the other two::

    signoff run signoff/bergelmir_wp.toml --only lock,design,bench,mutants -j 4

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - draw
     - caught over all modules
     - caught in control logic
     - before the two new steps
   * - default
     - 28 of 30
     - 20 of 20
     - 28 and 20
   * - ``--seed 2``
     - 29 of 30
     - 19 of 20
     - 28 and 19
   * - ``--seed 3``
     - 30 of 30
     - 18 of 20
     - 29 and 18

The dones run now catches a lane-map bank's read-hit stuck at 1 (seed 2). That
mutant holds a bank's parked write for as long as the other bank is read, so
a word is lost when the release reads the lane map in consecutive cycles while
new one-patch waves store to it. The requests run now catches the snapshot's
load term inverted (seed 3), which keeps copying the counters until the
configuration side takes them. Its step writes FLUSH and SNAPSHOT together, so
both ride one round, and checks that LANES holds no lane placed after the
flush cycle. That bound rests on reading the configuration link so that both
requests of one round act on the edge at which the round reaches the L2 side.

Each new step was seen to fail on a copy of the RTL with its mutant applied by
hand. The dones run failed with five record errors (the first for patch 1184,
header ``af425a4454`` against ``82b218f964`` sent) on the lane-map read-hit
stuck at 1. The requests run failed in all four attempts on the inverted
snapshot load term, the copy holding 4 lanes more than the bound in each (48
against 44 in the first), where the unchanged RTL stays 4 below it.

Surviving mutants
-----------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - mutant
     - why no test catches it
   * - a counter's clock-gate enable stuck at 1
     - the counter then adds zero in idle cycles, which changes no output
   * - the wave buffer's write enable stuck at 1 during reads
     - each beat is written before it is read, read exactly once and written
       again before its tag is reused, so the extra write changes no output
   * - the reload term of the L2 configuration copy inverted or stuck at 0
       (seeds 2 and 3)
     - the copy then follows the link a round earlier or later; the
       specification bounds only the latest time, so no test can fail on it.
       This is a weakness of the specification, not of the bench
   * - bit 26 of the WAVES counter stuck (seed 2)
     - needs 2^26 waves, beyond a short run
   * - an index-list bank's write enable stuck at 1 (seed 3)
     - the extra write lands only in the word read in that cycle, which the
       macro returns as it was before the edge. That word is read again
       before intake rewrites it only if patch n + 1024 is taken before patch
       n is released. The count of patches between intake and release rules
       this out in every run (at most 487, against a limit of 1024). For other
       traffic it rests on the interface specification, which allows at most
       16 waves between opening and release (section Wave tags) and at most
       32 patches a wave. A copy of the testbench with the limit set to 400
       failed the backpressure run with "400 patches between intake and
       release, the index list holds 400". With the mutant applied by hand to
       a copy of the RTL, all twelve runs pass with the same largest counts.
       The mutant stays a survivor because the sign-off proof does not finish
       on the 256x128 macro

Netlists
--------

The sign-off command's gate simulation ran every bench run on the synthesized
and on the final routed netlist of run F01 (clock gates cloned and resized,
scan chains stitched and held off), from three random starts and from all
ones: 24 of 24 passed. Its equivalence check proved the final netlist equal to
the synthesized one and its RTL check matched it to the RTL.

Not covered by the bench
------------------------

Counter wrap at 2^32, scan shift (covered by the project's scan check on the
netlist, ``make check-scan``), the exact cycle at which a configuration lands
(only its window is checked), and findings R10 to R13, which concern the
physical design and are covered by runs.

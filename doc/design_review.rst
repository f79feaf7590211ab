Design review
=============

The plan was reviewed before design work, with only the requirements and the
plan as input. The review worked concrete cases through it and kept only the
faults that a case could show. A second set of cases, also found by
reading, was worked in the same way later. The table gives each case, its
severity, what was changed, and the test or run that covers it. Bench runs
are named by their plusargs (see the verification document). A covering test
that does not exist yet is marked open.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A quad strip fills wave A to 32 lanes. If the window were cleared
       after the patch that fills it, or if that patch's slots kept wave A's
       lanes, the next patch would share lanes of the wrong wave, or a strip
       of pitch 3 would lose the closing patch's own points.
     - high
     - Only the fit test of the next patch closes a wave (rule 6). A patch's
       window slots are valid in the wave where it lands.
     - ``test=sharing``: both strips against the model
   * - R2
     - A table hit read before a close is used after it, so a point of the
       new wave takes a lane of the old one.
     - high
     - The valid and wave tests are applied at the allocation stage against
       the wave open in that cycle (rule 3). Closing clears every valid bit.
     - ``test=sharing``: a table hit right behind a fit, idle and flush close
   * - R3
     - The table write clocked on the read's own edge is missed, because the
       1R1W macro returns the old word, so a stale lane is taken.
     - medium
     - Writes that a read did not see (the three patches ahead) are
       forwarded by address.
     - ``test=sharing``: same-set eviction three, two and one patches ahead
   * - R4
     - The five-cycle release bound cannot hold while release is still busy
       with an earlier wave.
     - medium
     - Latency counts from the later of the done and the previous wave's
       last record (edge S in the interface specification).
     - ``test=workload`` figure ``done_to_record_cycles``; ``test=dones``
   * - R5
     - Ports complete transfers at the edges of a reset: the first AHB-Lite
       transfer after reset is lost, and a patch is taken while the L2 logic
       is being reset.
     - high
     - ``ahb_hresetn`` is synchronous with no synchronizer; the L2
       synchronizer clears asynchronously and gates the three handshake
       outputs.
     - ``test=resets``: each reset alone in mid-traffic, a transfer in the
       first cycle after each
   * - R6
     - Flush, idle close and configuration changes land one cycle early or
       late, so the bench cannot predict lanes.
     - high
     - Configuration changes take effect at a wave boundary, a waiting patch
       counts as present, and the bench takes closes from what it observes
       and checks them against stated windows.
     - ``test=closes``
   * - R7
     - An L2 reset cannot finish while the configuration side is held in
       reset, because the reload never comes.
     - medium
     - The configuration reset is synchronized into L2, where the copy then
       takes reset values and the reload does not wait. The reload is bounded
       at 24 L2 cycles with ``cfg_clk`` running.
     - ``test=resets``: overlapping resets in both orders, time to
       ``vf_ready``
   * - R8
     - After an L2 reset alone, a stale wave-done matches a reused tag.
     - medium
     - ``l2_rst_n`` is shared with shader launch, and dones during the reset
       and its synchronizer tail are dropped and not counted.
     - ``test=resets``: dones driven during the tail
   * - R9
     - Idle close and flush send empty waves and use up tags.
     - low
     - A wave is opened by its first patch. A flush with no open wave does
       nothing.
     - ``test=closes``
   * - R10
     - Macro clocks skewed late make the macros' 55 ps hold worse, and the
       repair would exceed the hold-buffer area cap.
     - high
     - Macro clocks arrive 25 to 30 ps before the registers that drive
       them, and BUF-class cells fix the rest.
     - open: routed and extracted (run F10's A0, release 1.1, hand-off
       interface report), the macro clocks arrive 2.0 to 32.4 ps at SS and
       −1.8 to 18.7 ps at FF before the mean arrival at the registers that
       drive them, not 25 to 30; two macros lie in that range at SS (index
       list bank 0 at 32.4 ps, lane map bank 1 at 25.1 ps), and the clock
       balancing delayed the two earliest macro clocks, lane map bank 0 and
       the wave buffer, to leads of 2.0 and 8.6 ps; hold at FF is met (+3.1 ps) with hold
       buffers at 3.97% of cell area (``make check-hold``)
   * - R11
     - The first outline could not hold 48,000 cells at 54% utilization.
     - high
     - The core is sized from a cell-area estimate and resized from the
       trial placement before it is fixed at RTL freeze.
     - runs P01 to P03 (utilization 56.4% at the first outline, 52.2% at
       237 x 148.1 um)
   * - R12
     - The described units do not reach 48,000 instances, and W = 48 widens
       the allocation loop.
     - medium
     - W is set within 16 to 48 and within what the allocation loop closes
       at, and the planned size is corrected to the measured count.
     - run R01 (29,543, 33,692 and 37,774 cells at W = 16, 32 and 48)
   * - R13
     - The ``l2_clk`` pin collided with the index list's span.
     - low
     - ``l2_clk`` enters west of the index list.
     - ``make check-floorplan`` (``l2_clk enters west of the index list``)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - With a patch limit of 1, every patch closes a wave and a lane-map word
       is written every cycle. Numbered per tag, all short waves write one
       bank. If writes win, a burst of writes delays a record past five
       cycles. If reads win with one waiting write, a second write to the
       same bank overwrites the first.
     - medium
     - Lane-map words are numbered in one running sequence with the lowest
       bit as the bank, so consecutive words alternate. Reads win and each
       bank has one write register, which is enough because the next write
       to a bank is at least two cycles later.
     - ``test=dones``: patch limit 1 with dones in consecutive cycles
   * - S2
     - At full rate without sharing the wave buffer's port is fully used, so
       read slots lost during a shader-launch stall are never recovered and
       intake settles below four points a cycle.
     - medium
     - A read-ahead buffer of four beats keeps reading during a stall. Stalls
       of up to eight cycles, at least 56 ready cycles apart, do not lower
       the intake rate.
     - ``test=backpressure``: ``sl_ready`` low 8 of every 64 cycles, rate
       printed
   * - S3
     - No fixed fold places the four points of every grid patch in four
       banks for row pitches 16 to 256: patches at pitches r and 2r force
       opposite bank choices.
     - medium
     - The claim was dropped. The fold is written into the lookup rules and
       was chosen for few conflicts over those pitches. Conflicts never
       stall, and bank losers rely on the window.
     - ``test=sharing``: grid patches that conflict, share rate printed

Review of the 16 Gb/s grade
---------------------------

The plan's section on the 16 Gb/s grade, its draft limits and the
requirements were read again, and the budgets were worked through at
1.000 ns. Each finding gives its failing case, severity, fix and the run
that covers it. The runs are listed in ``runs/runs.rst`` under the grade.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - R14
     - The locked transition bar stays at 150 ps because it binds clock
       nets too, and only B0 ran the project's 100 ps data-net check. A0's
       flow leaves its worst data net at 129.6 ps at SS (run F10), which
       the grade's sign-off would pass.
     - high
     - The data-net check at 100 ps at SS is one of the grade's own checks
       (``make g16-check-data-slew``), and the grade's routed touch-ups
       buffer data nets over 95 ps. The check now reports the worst data
       net read from every pin, not only from the violators.
     - the grade's data-net check on its routed database
   * - R15
     - The bench takes its period from the design description's first
       clock, 1.111 ns, and the power check needs the workload at the
       SDC's period, so power and IR could not pass at 1.000 ns.
     - high
     - The grade has its own design description (``design_16g.json``) with
       ``l2_clk`` at 1.000 ns for both period and target, and the same bench
       runs as A0's.
     - the grade's bench, power and IR checks in its whole sign-off run
   * - R16
     - The scan ports' functional budget kept A0's 0.555 ns, 55.5% of the
       new period.
     - low
     - ``constraints/func.sdc`` gives the scan ports half the L2 period,
       555 ps in A0 and 500 ps in the grade, and the grade's sign-off file
       times them at 0.500 ns.
     - the grade's ``sdc`` check (CI's early run of the grade)
   * - R17
     - One scaled macro power was rounded down: 1.2 mW scaled by 1000/900
       is 1.3333 mW.
     - low
     - 1.334 mW in the locked limits, rounded up like the others.
     - the ``lock`` check in every configuration

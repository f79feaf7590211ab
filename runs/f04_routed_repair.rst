Run F04: the routed repair in the path to fill
==============================================

Run F04 starts from run F03's detailed route (same machine and build folder;
the stages up to the detailed route are those of commit ``1ccd746``,
unchanged by content since) and puts the routed repair back in the path to
fill, with the scripts of commit ``f6eea44``. The repair itself is run F03's
without the clock balancing, and its detailed route is a stage of its own.

Why the router could not route the changes among kept wires
-----------------------------------------------------------

Run F03's try, which kept the wires of every untouched net, ended its first
pass at 2.3 million violations and crashed. The cause is the extraction in
the same session: ``extract_parasitics`` orders every wire of the database
that it reads and drops the router's patch shapes. Written out as DEF before
and after the extraction, run F03's detailed route shrank from 65.8 MB to
31.1 MB of text; the first net that differs loses an M2 segment and its
``RECT`` patch. The kept wires were then no longer the router's, and the
router counted their minimum-area and end-of-line breaks.

.. list-table:: first tries of run F04, routing the changes among kept wires
   :header-rows: 1

   * - try
     - extraction
     - clock pins buffered
     - router
   * - 1
     - in the repair's session
     - 3 (one pin of a net at a time)
     - 888,216 violations by 30% of the first pass; stopped
   * - 2
     - own session (``eco/extract.tcl``), no database written
     - 3
     - 16,281 violations after the first pass (19 minutes); stopped to
       take the clock-pin fix below
   * - 3
     - own session
     - 5
     - 15,996, then 1,069 after the second pass (19 minutes each); the third
       pass stopped with DRT-1231, no access point on
       ``u_wave_builder.ahead[866]/SI``, a register whose cell, neighbours
       (within 4 um and two rows) and nets the repair had not touched

The third try's database before its route (``eco_placed.odb``) is the one
that the final route below starts from; the scripts that wrote it are those
of commit ``f6eea44`` up to that point.

The repair
----------

On run F03's extracted detailed route (setup +5.9 ps at SS, hold −9.6 ps at
FF on 48 endpoints, 2,702 pins over 100 ps with clock pins counted):

- five register clock pins over 80 ps at SS got a BUFx4 at the driver of
  their net, one a net: ``u_intake.read_slot`` (141.5 ps),
  ``u_core.l2_index[11]``, ``[20]`` and ``[66]`` (106.0, 105.0 and 106.4 ps,
  one net) and ``u_core.u_lookup.l1_index[83]`` (87.8 ps). The slow pins are
  now listed before any buffer goes in: the second try buffered the pins one
  at a time, and the buffer's estimate of its net made the two other pins of
  ``l2_index``'s net read fast, so they were left at 105 ps;
- 366 slow data nets got a larger driver and 324 slow wires were split, then
  ``repair_design`` to 100 ps: 20 pins over 100 ps were left;
- setup at SS +39.9 ps with SLVT allowed, hold at FF +5.0 ps with 5 ps of
  margin;
- 740 cells added and 383 resized; 2,237 nets changed (found by comparing
  every net's pins with a record made before the edits), 1,497 of them with a
  routed wire, which was taken off.

The clock balancing of run F03's repair is gone: the skew counts the macro
clock pins, which review finding R10 keeps 25 to 30 ps ahead of their
drivers (229.6 to 271.2 ps in run F03), so the register tree's late tail
(330.7 ps on gated groups of the slot window) sets the skew whatever the
early branches get, and delaying the macros with them cost hold at FF in run
F03.

The route
---------

The router could not finish among the kept wires, so the final route takes
every signal wire off (48,360 nets) and routes the block again from the
global routes, which the unchanged nets keep (``flow/eco_route.tcl``, 12
threads, peak 27.0 GB).

.. list-table:: router violations after each pass
   :header-rows: 1

   * - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - time
   * - 20,684
     - 4,480
     - 3,974
     - 176
     - 6
     - 3
     - 0
     - 58 min

The first run of this stage also ended clean, but its result was lost: the
stage's script was rewritten on disk while the route ran, and the session
read the new text after the route and stopped before writing its database.

After the route and fill, the flow's own routed timing (one corner a session,
``build/flow/reports/route_*``):

.. list-table::
   :header-rows: 1

   * - figure
     - F03 (detailed route)
     - F04 repair, before its route
     - F04 routed
   * - setup at SS
     - +5.9 ps
     - +39.9 ps
     - −32.7 ps, TNS −52.6 ps
   * - hold at FF
     - −9.6 ps, 48 endpoints
     - +5.0 ps
     - +3.8 ps (6 endpoints would fail with 10 ps of uncertainty)
   * - hold at SS
     -
     -
     - +21.7 ps
   * - data pins over 150 ps at SS
     - 559
     - 20 over 100 ps
     - 45, worst 340.1 ps at ``_35147_/B2``
   * - l2_clk arrivals at SS
     - 225.3 to 347.2 ps
     -
     - 223.2 to 344.3 ps at the registers
   * - cells, SLVT, hold buffers
     - 48,583
     -
     - 48,964, 2.2%, 3.32% of cell area

The setup miss is the allocation loop again, ``u_core.l2_index[42]`` to
``u_core.u_allocator.l3_hit_open[1]``: the repair split a slow wire on the
loop (``slew_split22471``, BUFx6f), and the new route of the split's output
to ``place14875`` took 133.2 ps at ``place14875`` with a 248.9 ps edge. The
repair had timed that net on its Steiner estimate. The launch register's
clock arrives 30.5 ps after the capture register's. So the routed repair as
built costs the loop what its route does not keep: what it needs next is to
split no wire on a path with less setup slack than its route can lose, and a
route that keeps the unchanged wires, which B0's smaller change tries first.

B0 on run F04's database
------------------------

``make b0-gds`` (``eco/b0.tcl`` with the scripts of commit ``f6eea44``) was
started on run F04's final database and did not complete in the session:

- the ECO itself ran (A0 as read with B0's constraints: setup −32.7 ps at SS,
  hold −1.2 ps at FF on 6 endpoints with 10 ps of uncertainty, 354 pins over
  100 ps with clock pins counted): 67 slow nets got a larger driver, 75 slow
  wires were split, and after ``repair_design`` and the timing repairs setup
  read +31.3 ps at SS, hold +2.0 ps at FF and 20 pins over 100 ps, before
  routing; 304 cells added and 77 resized (381 of 54,335 instances without
  fill, 0.7%), 769 nets changed; the clock tree of 1,039 nets and 1,127 cells
  held;
- its route with the unchanged wires kept stopped at once with DRT-0218
  (``Guide is not connected to design for net _02701_``), and the stage went
  on to route the whole block again, which was stopped, since it could not
  end before the session's end.

So B0 has no routed database, no sign-off and no hand-off views from this
run.

Sign-off
--------

The whole ``signoff run`` on run F04's final database, with the configuration
of commit ``f6eea44``, took 31 minutes on 6 cores (excerpt in
``runs/f04_signoff.txt``)::

    SIGNOFF FAIL bergelmir_wp (not signed off): 25 passed; failed: slack;
    open: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

``slack`` failed on setup at SS (−32.7 ps on 3 endpoints, TNS −52.6 ps) and
on the two pending hold rows that run F04 closed; those rows are removed and a
row for setup at SS is added. The own checks (``make -k check-clock check-vt
check-hold check-outline check-scan check-xprop``): all pass but the clock
check, which fails on skew alone (115.3 ps over 8,311 sinks, insertion
327.9 ps), open in the pending list.

.. list-table::
   :header-rows: 1

   * - class
     - F03
     - F04
   * - setup at SS
     - met (+5.9 ps, flow extraction)
     - −32.7 ps, 3 endpoints, open; TT +177.0 ps, FF +221.1 ps, shift met
   * - hold at FF
     - −9.7 ps, 48 endpoints
     - +3.8 ps, closed (SS +21.7 ps, TT +11.9 ps)
   * - shift-mode hold at FF
     - −3.0 ps, 2 endpoints
     - +3.8 ps, closed
   * - data-net transition
     - 559 pins over 150 ps at SS, worst 416 ps
     - 45 at SS (worst 340.1 ps), 28 at TT, 26 at FF
   * - clock-pin transition at TT
     - 5 pins, worst 135.1 ps
     - 3 pins, worst 78.4 ps at ``u_core.l2_index[66]``
   * - clock insertion and skew at SS (project check)
     - 330.7 ps, 116.1 ps
     - 327.9 ps, 115.3 ps
   * - static IR drop
     - 1.67% VSS, 1.18% VDD
     - 1.67% VSS, 1.20% VDD
   * - router violations, wire
     - 0, 633,084 um
     - 0, 628,337 um
   * - power
     - 78.5 mW
     - 78.8 mW
   * - hold buffers, SLVT
     - 3.21%, 2.2%
     - 3.32%, 2.2%

The three clock pins left are those of ``u_core.l2_index``'s net: the repair
put their buffer at the driver of the net, which still drives the long stub
to the three pins; the buffer belongs beside them.

What is left open, and what each needs:

- setup at SS: no wire split on a path whose slack the route can take, and a
  route that keeps the unchanged nets' wires (the router failed among them
  twice, DRT-1231 and DRT-0218, so this needs the router's ECO mode
  understood, or the held-net method of routing the changed nets alone);
- data-net transitions: the same route, since the slow pins after routing are
  on nets that the whole-block route gave new detours;
- clock pins: the buffer beside the pins;
- skew: a new tree for the late gated groups, or the macro clocks' early arrival under
  review finding R10 taken into the skew target;
- B0: its route, sign-off and views, and the release runs.

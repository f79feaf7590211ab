B0 on run F05: the ECO, its route and sign-off
==============================================

B0 is the ECO on A0's routed database (run F05, signed off): B0's
constraints raise the ``l2_clk`` hold uncertainty to 10 ps, and its own check
holds data nets to 100 ps. ``make b0-gds`` ran ``eco/b0.tcl`` with the scripts
of commit ``2614957`` and the kept-wire route of commit ``ffe6ec5``.

The ECO
-------

A0 as read with B0's constraints and the extraction of A0's final database:
setup +31.4 ps at SS, hold −1.4 ps at FF on 8 endpoints (TNS −3.3 ps), 239
pins over 100 ps with clock pins counted. The clock tree (1,039 nets,
1,127 cells) is held.

- 62 slow data nets got a larger driver, judged on the extracted wires; 34
  were left;
- 163 nets still slow got a buffer for each cluster of loads within 20 um
  (292 buffers, repeaters midway to clusters over 40 um away), in place of
  run F04's midway split of each slow net, which the F04 route showed to
  leave 250 to 340 ps on such nets;
- ``repair_design`` to 100 ps, setup at SS (margin 5 ps, SLVT allowed), hold
  at FF with the 10 ps uncertainty (margin 2 ps);
- before its route: setup +31.4 ps, hold +2.0 ps, 20 pins over 100 ps with
  clock pins counted;
- 443 cells added and 74 resized (517 of 54,420 instances without fill,
  0.95%), 880 nets changed.

The route
---------

The first tries kept the unchanged nets' wires (``flow/kept_route.tcl``
with ``make``'s retries, commit ``ffe6ec5``), which served A0's touch-up:

- try 1 stopped before its first pass with DRT-0218, ``Guide is not
  connected to design for net _02701_``: four pins within 3 um, two of them
  under an M1 guide in the global-routing cell west of the net's M2 guides.
  Run F04's B0 had stopped on the same net, and so did a route of the whole
  block from the same guides;
- try 2, with an M2 guide added over each of that net's M1 guides, passed the
  router's guide check and stopped 45 minutes in with DRT-1231, no access
  point on ``place_new_index[77]$_DFF_P_/D``. The rule's next try could not
  find that instance, because it stripped the escapes from the router's name
  (fixed in commit ``2f59ec6``).

Keeping the wires did not save time here either: with 880 changed nets the
first pass still works over the whole block. B0's rule is now the whole-block
route from the global routes, with every M1 pin guide that no M2 guide
overlaps joined to M2 before the router starts (5,779 guides added), and the
same retries (commit ``2f59ec6``). It ended clean at the first try:

.. list-table:: router violations after each pass (12 threads, 50,457 signal wires taken off)
   :header-rows: 1

   * - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - time
     - peak
   * - 21,016
     - 4,623
     - 3,916
     - 107
     - 1
     - 0
     - 65.6 min
     - 27.3 GB

The route ran beside A0's release run and a CI run, so its time is longer
than run F04's 58 minutes for a route of the same kind.

Sign-off
--------

The first whole sign-off run of B0's final database (configuration of
commit ``2f59ec6``) was stopped after 11 minutes, once its failures were
known:

- ``slack``: hold at FF −0.6 ps on one endpoint with B0's 10 ps of
  uncertainty, ``u_index_list.g_bank[3].held_data[82]`` into its macro's
  ``wd_in[82]``, in both modes;
- ``electrical``: 4 pins over 150 ps at SS, worst 178.4 ps at
  ``b0_cluster23427/A`` and 155.0 ps at ``b0_cluster23445/A`` (none at TT or
  FF);
- passed by then: lock, size, structure, design, placement, frozen (B0 keeps
  A0's ports, pins, pin order, outline, clock tree and logic), crossings,
  parasitics, corners, grid and LVS.

The project's checks on it: the data-net check failed with 41 pins over
100 ps at SS (worst 178.4 ps, clock nets left out); the touched-instance
check passed (517 of 54,420 instances, 0.95%); scan, X propagation, SLVT
share, hold-buffer area and outline passed; the clock check failed on skew
alone (115.8 ps), as in A0.

The hold miss is mended on the routed database by a stage of its own
(``eco/b0_hold_vt.tcl``, commit ``b54d832``), on an extraction of B0's route:
the first LVT cell of each hold path within 1 ps at FF that keeps 30 ps of
setup slack goes to RVT, which changes no wire. Two registers were swapped
(``held_data[82]`` and ``u_core.l2_header[14]``), and hold at FF went from
−0.6 ps to +1.0 ps with setup at SS unchanged at +29.5 ps. The four slow
pins and the 41 data pins over 100 ps are on the ECO's cluster buffers,
whose input stubs the whole-block route made longer than the ECO's estimate;
mending them needs another routed round, which did not fit in the session,
so they stand in ``signoff/pending``.

The whole ``signoff run`` on B0's final database with the hold touch-up
(configuration and pending rows of commit ``b54d832``, 39 minutes on 8 cores
beside the release run; excerpt in ``runs/f05_b0_signoff.txt``)::

    SIGNOFF OPEN bergelmir_wp_b0 (not signed off): 28 passed; open: electrical;
    not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - class
     - A0 (run F05)
     - B0 on run F05
   * - setup at SS
     - +31.4 ps
     - +29.5 ps (TT +177.3 ps, FF +221.9 ps)
   * - hold at FF
     - +3.6 ps with 5 ps of uncertainty
     - +1.0 ps with 10 ps of uncertainty
   * - pins over 150 ps
     - 0
     - 4 at SS (worst 178.4 ps), 0 at TT and FF, open
   * - data pins over 100 ps at SS (project check)
     -
     - 41, worst 178.4 ps, open
   * - clock-pin transition at TT
     - worst 54.5 ps
     - worst 53.5 ps
   * - static IR drop
     - 1.67% VSS, 1.20% VDD
     - 1.67% VSS, 1.20% VDD
   * - power
     - 78.8 mW
     - 79.0 mW
   * - router violations, wire
     - 0, 624,471 um
     - 0, 625,305 um
   * - DRC, LVS, equivalence, frozen
     - pass
     - pass (DRC on 80 of 400 windows)
   * - instances touched
     -
     - 519 of 54,420 (0.95%)
   * - hold buffers, SLVT
     - 3.32%, 2.3%
     - 3.39%, 2.2% (project checks)
   * - l2_clk skew at SS (project check)
     - 116.8 ps, open
     - 115.8 ps, open

The project's checks on the final database (``make b0-checks``): scan, X
propagation, SLVT share, hold-buffer area, outline and touched instances
pass; the data-net check fails (41 pins over 100 ps at SS, pending row
``data_slew``) and the clock check fails on skew alone (115.8 ps, insertion
328.7 ps), as in A0.

B0's release run (``--release``, same configuration; excerpt in
``runs/f05_b0_release.txt``) ended SIGNOFF FAIL (29 checks passed, ``electrical`` failed on the 4 pins over 150 ps at SS), since the release bars take no pending row. The hand-off views of B0 and
its change list are written (``make handoff-b0``; 49,492 standard cells
without fill, taps and ties, 2 of them RVT).

Routed touch-up
---------------

The round that the list above asked for is a stage of its own,
``eco/b0_touchup.tcl`` (commit ``5851979``), on B0's routed ECO and its
extraction, with B0's constraints. It picks the data nets with a pin over
95 ps at SS on the extracted wires (a first try that picked them at 85 ps
stopped, since it would have touched over 1,000 cells) and aims at 85 ps:

- at its start, on the routed ECO: 6,548 data pins over 85 ps, 314 over
  95 ps, 44 over 100 ps and 4 over 150 ps at SS;
- 55 nets got a larger driver, 66 load-cluster buffers went on 47 nets
  (``b0_touchup_cluster*``, clusters within 20 um, repeaters for those over
  40 um away) and 17 buffers beside their drivers (``b0_touchup_drive*``);
- setup at SS (margin 10 ps) and hold at FF with 10 ps of uncertainty
  (margin 2 ps) repaired, then legalized; the clock tree checked unchanged;
- by the estimate after it: 0 data pins over 100 ps and 20 over 95 ps,
  setup +29.5 ps, hold +2.2 ps;
- 95 cells added, 58 resized, 267 nets changed, and their wires taken off.

Its route among the kept wires (``flow/kept_route.tcl``) was clean at the
first try: 2,378, 180, 110, 2 and 0 router violations after its passes,
35.3 minutes on 12 threads, 27.4 GB at peak, 38.0 minutes for the make
rule. The hold touch-up (``eco/b0_hold_vt.tcl``) now reads the touched-up
database and its extraction: one RVT swap (``held_data[82]``) took hold at
FF from +0.8 ps to +2.0 ps, with setup at SS at +29.9 ps.

The whole ``signoff run`` on that final database (``make b0-signoff
SIGNOFF_RECORD=1``, configuration and pending rows of commit ``f437595``,
29 minutes on 8 cores; excerpt in ``runs/f05_b0_signoff.txt``, B0's rows of
``runs/signoff.csv``)::

    SIGNOFF PASS bergelmir_wp_b0: 29 passed

with setup +29.9 ps at SS, hold +2.0 ps at FF with 10 ps of uncertainty,
0 pins over 150 ps at every corner, 79.01 mW, 7,565.1 um2 of cells and
624,389 um of wire. A first run failed ``electrical`` only because its
pending row for the 4 slow pins matched no failure any more; the row was
removed.

The project's checks on it: scan, X propagation, SLVT share (2.2%, one RVT
cell), hold-buffer area (3.40%), outline (54.5%, aspect 1.601) and touched
instances (663 of 54,420, 1.22%: 538 added, 125 resized, 47 moved) pass.
The data-net check fails on 1 pin, 121.5 ps at SS at
``b0_touchup_cluster23612/A`` (net ``_12841_``): that repeater lies 32 um
(Manhattan) from its OR2x4 driver, and the route gave the net 21.6 fF of
wire; it stands in ``signoff/pending`` as ``data_slew``. The clock check
failed on skew alone, as in A0; its figure was not kept, since the build
folder was lost with its machine before it was written down.

B0's ``--release`` run on this database was started and did not end before
the session's machine stopped; its result is unknown, and the release
excerpt in ``runs/f05_b0_release.txt`` is the one from before the touch-up.
The hand-off views of B0 (``make handoff-b0``) were not written again for
the touch-up.

Run F05 itself cannot be rebuilt bit for bit from the committed scripts:
the clock tree stage hung the macros in the order of their object handles,
which follows memory addresses (found when a rebuild from an empty build
folder gave another ``cts.odb`` from the same input); commit ``d5f75d3``
hangs them in name order. The rebuild of every stage from the scripts of
that commit is run F06.

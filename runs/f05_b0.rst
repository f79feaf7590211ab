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

What B0 still needs: a routed round on the long input stubs of its cluster
buffers (a repeater on each stub that its route made slow, routed among the
kept wires), then its sign-off and release runs again.

Run F05: the routed touch-up
============================

Run F05 starts from run F04's routed repair, routed (``eco.odb``; every stage
up to it unchanged by content since commit ``f6eea44``), and adds a second,
local repair round before fill: the routed touch-up (``flow/touchup.tcl``,
``flow/touchup_common.tcl``), routed among the kept wires
(``flow/kept_route.tcl``). Its scripts are those of commit ``2614957``; try
F05a below ran those of commit ``d58f60c``, without the repeater rule.

What run F04 left, and why
--------------------------

Run F04's three misses all came from its route of the whole block, read on
the flow's own extraction of it (which gives the sign-off figures to the
picosecond: −32.7 ps, TNS −52.6 ps, 340.09 ps at ``_35147_/B2``):

- every one of the ten worst slow pins (250 to 340 ps at SS) sat on a net
  that the routed repair had split once, midway to its slow loads
  (``eco_split_wires``). The worst, ``slew_split_net22451``, drives nine
  register inputs with 46.4 fF of routed wire and 9.6 kOhm over its segments (about 270 um,
  from the DEF: 69 um on M2, 111 on M3, 14 on M4, 63 on M5, 13 on M6); the
  repair had judged it on its Steiner estimate;
- the setup miss is one of those nets, ``slew_split_net22471`` (BUFx6f, six
  loads, 39.9 fF), whose far load ``place14875`` saw a 248.9 ps edge;
- the three slow clock pins share one buffer that the routed repair placed
  at the driver of their net.

The touch-up
------------

On the extracted route of run F04's repair, in this order:

1. SLVT swaps on the data paths to every endpoint within 20 ps of setup at
   SS. The three threshold flavours of an ASAP7 cell have one layout but for
   the implant layers (the LEF views differ only in ``LVTN``/``SLVTN`` and
   ``LVTP``/``SLVTP``), so a swap keeps every wire; the swaps are made
   before the incremental global route opens and are not rerouted.
2. Each data net with a pin over 130 ps at SS gets its loads clustered
   within 25 um (half perimeter), and a BUFx4f for each cluster that is not
   beside the driver, at the cluster's centre, or midway as a repeater where
   the cluster is more than 40 um from the driver.
3. Register clock pins over 80 ps at SS: their buffer is moved to the
   centre of its loads.
4. Setup at SS (margin 10 ps, SLVT allowed) and hold at FF (margin 5 ps) on
   the changes.

.. list-table:: the touch-up's own figures (flow extraction of run F04's route, then estimates for the new nets)
   :header-rows: 1

   * - step
     - setup at SS
     - hold at FF
     - data pins over 150 ps at SS
   * - start (run F04 routed)
     - −32.7 ps, TNS −52.6 ps
     - +3.8 ps
     - 45
   * - after 30 SLVT swaps
     - +23.3 ps
     - +3.8 ps
     - 45
   * - after 79 cluster buffers on 46 nets, the clock buffer moved and repair
     - +31.3 ps
     - +5.0 ps
     - 2 (10 over 130 ps)

85 cells were added and one moved; 139 nets changed, 54 of which had a
routed wire that was taken off. The three clock pins (86.4, 85.7 and
86.9 ps at SS) share ``clock_pin_buffer22341``, which moved to
(94.8, 32.7) um.

The route among the kept wires
------------------------------

The router kept every other wire and ended clean at the first try; no pin
lost its access (run F04's try with 740 new cells stopped with DRT-1231 in
its third pass). Its first pass still visits the whole block.

.. list-table:: router violations after each pass (12 threads)
   :header-rows: 1

   * - try
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - time
     - peak
   * - F05a, clusters at their centres
     - 1,018
     - 111
     - 74
     - 5
     - 1
     - 1
     - 0
     - 32.5 min
     - 27.3 GB
   * - F05, far clusters on repeaters
     - 1,219
     - 130
     - 94
     - 5
     - 4
     - 4
     - 0
     - 36.5 min
     - 27.9 GB

Try F05a put every cluster buffer at its cluster's centre. Its whole
sign-off run (configuration of commit ``d58f60c`` with the pending rows of run
F04) closed setup at SS and the clock pins, and left one data pin over the
limit: ``touchup_cluster23109/A``, 153.3 ps at SS, 151.7 at TT, 151.5 at FF.
That buffer was the only load of ``place10904`` (BUFx24 at x = 9.0 um), 80 um
away beside the one load that it took over (``place10903``), so the long wire
stayed and only gained a buffer at its end. Far clusters now get their
buffer midway, and run F05 is the same round with that rule.

Run F05, routed
---------------

The flow's routed timing after fill (one corner a session,
``build/flow/reports/route_*``):

.. list-table::
   :header-rows: 1

   * - figure
     - F04
     - F05
   * - setup at SS
     - −32.7 ps, TNS −52.6 ps
     - +31.4 ps
   * - hold at FF
     - +3.8 ps (6 endpoints would fail with 10 ps of uncertainty)
     - +3.6 ps (8 would)
   * - hold at SS
     - +21.7 ps
     - +21.1 ps
   * - data pins over 150 ps at SS and FF
     - 45 and 26
     - 0 and 0
   * - l2_clk arrivals at the registers at SS
     - 223.2 to 344.3 ps
     - 223.1 to 345.7 ps
   * - cells, SLVT, hold buffers
     - 48,964, 2.2%, 3.32% of cell area
     - 49,049, 2.3%, 3.33% of cell area

A session on run F05a's database with the TT libraries and the extraction
found no register clock pin over 55 ps at TT.

Sign-off
--------

The whole ``signoff run`` on run F05's final database (configuration of the
commit that records this run, with the rows for setup at SS, data-net
transitions and clock pins taken out of ``signoff/pending``; 41 minutes on 5
cores beside B0's ECO and route; excerpt in ``runs/f05_signoff.txt``)::

    SIGNOFF PASS bergelmir_wp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - class
     - F04
     - F05
   * - setup at SS
     - −32.7 ps on 3 endpoints
     - +31.4 ps (TT +176.8 ps, FF +220.5 ps; shift +332.2 ps at SS)
   * - hold at FF
     - +3.8 ps
     - +3.6 ps (SS +21.1 ps, TT +11.9 ps; shift the same)
   * - data-net transition
     - 45 pins over 150 ps at SS, 28 at TT, 26 at FF
     - 0 at every corner and in both modes
   * - clock-pin transition at TT
     - 3 pins, worst 78.4 ps
     - 0 of 8,580 pins over 60 ps, worst 54.5 ps
   * - port skew at SS (l2_clk)
     - met
     - 31.5 ps against 55.6 ps
   * - static IR drop
     - 1.67% VSS, 1.20% VDD
     - 1.67% VSS, 1.20% VDD (11.7 and 8.4 mV, at ``macro_clock_buffer_5``)
   * - power
     - 78.8 mW
     - 78.8 mW (macros 51.3 mW, clock 4.7 mW, leakage 1.5 mW)
   * - router violations, wire
     - 0, 628,337 um
     - 0, 624,471 um, 645,614 vias
   * - DRC
     - clean on 80 of 400 windows
     - clean on 80 of 400 windows, 88,423 markers in the 18 stock rules
   * - LVS, equivalence, gate-level simulation
     - pass
     - pass
   * - cells, utilisation
     - 54.3%
     - 49,408 placed cells with taps, 7,499.9 um2, 54.4%

The project's own checks on the same database (``make -k check-clock
check-vt check-hold check-outline check-scan check-xprop``): scan chains, X
propagation, SLVT share (2.3% of 49,408 instances), hold-buffer area (3.32%)
and outline (aspect 1.601, utilisation 54.4%) pass. The clock check fails on
skew alone, 116.8 ps over 8,311 ``l2_clk`` sinks against 80 ps (insertion
329.3 ps against 350), which stays open in ``signoff/pending``: the touch-up
did not work on the tree.

Run F05a's sign-off, the same configuration with run F04's pending rows, ran
beside run F05's route. It failed on those rows (setup at SS and the clock
pins were met, so their rows had to go) and on the record of figures (its
setup differs from run F04's, which ``runs/signoff.csv`` held), and left
the one data pin above open.

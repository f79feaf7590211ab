Bergelmir-WP integration notes
==============================

Bergelmir-WP is delivered as a hard block in two revisions. A0 is the base
revision. B0 is an ECO on A0's routed database that tightens hold and data-net
transitions for the reliability review. The two have the same outline, pins,
pin order and clock-tree cells, so you can swap one for the other in the
floorplan without moving anything around it. Behaviour at the ports and registers is
given in the interface specification (*Bergelmir-WP interface*). This document
gives what you need to place, power, clock and test the block.

Figures written as ``FIGURE(name)`` are to be measured on the final run of
each revision and are not filled in yet. A figure that names run F02, F03,
F04 or F05 is A0's from that run; one that names B0 on run F05 or run F05T (B0 with its routed touch-up) is B0's. Every other number is a
target or a design value.

Views
-----

``make handoff`` writes both revisions' views into ``build/handoff/A0`` and
``build/handoff/B0``. All of them come from the routed database of that
revision.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - file
     - content
   * - ``bergelmir_wp.gds``
     - layout, with the SRAM macros as empty cells (their abstracts have no
       layout, so merge your own macro GDS)
   * - ``bergelmir_wp.lef``
     - abstract with pins, supply pins and obstructions
   * - ``bergelmir_wp_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing model of the functional mode at SS, TT and FF, each written in
       a session with that corner alone
   * - ``bergelmir_wp.v``
     - final netlist, scan and clock tree included
   * - ``bergelmir_wp_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - extracted parasitics; ASAP7 has one set of extraction rules, so the
       three files hold the same RC
   * - ``bergelmir_wp_func.sdc``, ``bergelmir_wp_shift.sdc``
     - each mode's constraints as the timer holds them on this layout
   * - ``reports/``
     - setup and hold at SS and FF in both modes, Vt mix and hold-buffer area
   * - ``changes.tsv`` (B0 only)
     - every instance that the ECO added, resized or moved, with its cells
       before and after and its location

The timing models are written from constraints without ``set_driving_cell``.
A model written with them counts the clock port's driving buffer into every
arc (about 25 ps on ASAP7), and your own driver then counts a second time.
Drive the block's ports from your own cells when you time the chip.

The SDC files are written by the timer, so their port delays stand against a
named register clock pin (``-reference_pin``). That pin is the register nearest
the mean clock arrival, which makes the budgets below count from the mean
arrival at the block's registers. Read them with the block's netlist and
SPEF. The commented sources are ``constraints/func.sdc`` and
``constraints/shift.sdc``, which B0's ``constraints/b0_func.sdc`` and
``constraints/b0_shift.sdc`` read before they raise the hold uncertainty.

Clocks and latency
------------------

``l2_clk`` runs at 900 MHz (1.111 ns) and ``cfg_clk`` at 250 MHz, and the two
are asynchronous. In scan shift both run at 100 MHz in phase. Vertex fetch,
shader launch and the tessellator close their interfaces to the block against
its ``l2_clk`` tree latency, so the tree is held to an insertion delay of
350 ps and a skew of 80 ps at SS. B0 keeps A0's tree cells and connections,
but its detailed route lays every wire again, the clock nets included, so
each revision's latency is measured on its own.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - ``l2_clk`` at the block's registers
     - SS
     - TT
     - FF
   * - A0, earliest sink
     - FIGURE(a0_l2_latency_min_ss)
     - FIGURE(a0_l2_latency_min_tt)
     - FIGURE(a0_l2_latency_min_ff)
   * - A0, mean over the registers
     - FIGURE(a0_l2_latency_mean_ss)
     - FIGURE(a0_l2_latency_mean_tt)
     - FIGURE(a0_l2_latency_mean_ff)
   * - A0, latest sink
     - FIGURE(a0_l2_latency_max_ss)
     - FIGURE(a0_l2_latency_max_tt)
     - FIGURE(a0_l2_latency_max_ff)
   * - B0, earliest sink
     - FIGURE(b0_l2_latency_min_ss)
     - FIGURE(b0_l2_latency_min_tt)
     - FIGURE(b0_l2_latency_min_ff)
   * - B0, mean over the registers
     - FIGURE(b0_l2_latency_mean_ss)
     - FIGURE(b0_l2_latency_mean_tt)
     - FIGURE(b0_l2_latency_mean_ff)
   * - B0, latest sink
     - FIGURE(b0_l2_latency_max_ss)
     - FIGURE(b0_l2_latency_max_tt)
     - FIGURE(b0_l2_latency_max_ff)

Take the mean arrival as the block's clock latency when you balance your tree
to the ``l2_clk`` pin. The port budgets below count from it. The SRAM clock
pins are hung on the register tree so that each macro's clock arrives 25 to
30 ps before the registers that drive its inputs. They are the earliest sinks.

``cfg_clk`` has a tree of its own. Its insertion delay is
FIGURE(cfg_latency_mean_ss) at SS. Its ports are budgeted on 4 ns, so its
latency matters far less.

Ports
-----

Every input is budgeted from a ``BUFx2_ASAP7_75t_L`` driver and every output
into 4 fF. The clock ports are budgeted from a ``BUFx4_ASAP7_75t_L``, and
``l2_clk`` enters through a ``BUFx16f`` right behind its pin. Budgets are the
time outside the block, counted from the mean clock arrival at its registers.
Minimum delays are 0 on every port, so hold is closed inside the block.

.. list-table::
   :header-rows: 1
   :widths: 10 40 14 36

   * - edge
     - ports
     - clock
     - budget outside the block
   * - west
     - ``vf_valid``, ``vf_index``, ``vf_header``, ``wd_valid``, ``wd_wave``
     - ``l2_clk``
     - 420 ps input delay
   * - west
     - ``vf_ready``
     - ``l2_clk``
     - 420 ps output delay
   * - north
     - ``sl_valid``, ``sl_data``, ``sl_wave``, ``sl_beat``, ``sl_lanes``
     - ``l2_clk``
     - 560 ps output delay
   * - north
     - ``sl_ready``
     - ``l2_clk``
     - 560 ps input delay
   * - east
     - ``ts_valid``, ``ts_record``
     - ``l2_clk``
     - 450 ps output delay
   * - south
     - AHB-Lite inputs and ``ahb_hresetn``
     - ``cfg_clk``
     - 1.8 ns input delay
   * - south
     - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - ``cfg_clk``
     - 1.8 ns output delay
   * - south
     - ``scan_in``, ``scan_out``
     - ``l2_clk``
     - 555 ps in the functional mode, 2 ns in shift
   * - south
     - ``l2_rst_n``
     - none
     - asynchronous; its paths inside are held to 1 ns

Every output is driven by a register, and no input reaches an output without
passing a register.

Pins are placed on M4 and M6 on the west and east edges and on M5 and M7 on
the north and south edges, 2 um or more from the corners. Each group sits in
a stretch of its edge next to the logic that uses it.

.. list-table::
   :header-rows: 1
   :widths: 12 32 56

   * - edge
     - ports
     - stretch
   * - west
     - ``vf_*``, ``wd_*``
     - above the slot-table macros to the top of the core,
       FIGURE(west_pins_y_um)
   * - north
     - ``sl_*``
     - from the east edge of the wave buffer over at most 60 um,
       FIGURE(north_pins_x_um)
   * - east
     - ``ts_*``
     - between the two lane-map macros, FIGURE(east_pins_y_um)
   * - south
     - ``ahb_*``, ``cfg_clk``
     - east of the slot tables, the first 70% of the way to the index list,
       FIGURE(south_cfg_pins_x_um)
   * - south
     - ``l2_clk``, ``l2_rst_n``, ``scan_*``
     - the rest of the way to the index list, FIGURE(south_l2_pins_x_um)

The LEF gives each pin's exact shape.

Power
-----

The supply pins are the ``VDD`` and ``VSS`` straps on M9, 2.0 um wide, with
one strap of each net every 5.4 um and M8 straps of the same size under them.
M8 and M9 carry only the supply, and signals stay on M2 to M7. The block's
static drop is judged with bumps on a 50 um square grid for each rail, the
``VSS`` grid offset from the ``VDD`` grid by half a pitch in both directions,
and 16 um square pads. Each pad feeds every M9 strap of its net that passes
under it, and the block sees 15 bumps a rail. The feed points that sign-off
uses are listed in ``signoff/power_sources.toml``. If your bump map differs,
the drop has to be judged again on your map.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - A0
     - B0
   * - total power at SS, workload at 900 MHz
     - 78.8 mW (run F05)
     - 79.0 mW (B0 on run F05)
   * - static drop on ``VDD``, limit 3%
     - 1.20% (run F05)
     - 1.20% (B0 on run F05)
   * - static drop on ``VSS``, limit 3%
     - 1.67% (run F05)
     - 1.67% (B0 on run F05)

The drop limit of 3% a rail is the block's share. The chip's own drop comes
on top of it.

Each SRAM macro is counted at its Liberty power plus a fixed power on top:
1.4 mW for each of the four ``fakeram_256x128``, 0.9 mW for each of the four
``fakeregfile_128x64`` and 1.2 mW for each of the three ``fakeram7_64x256``,
12.8 mW in all. The macros draw about 51 mW of run F02's 78.7 mW.

Resets
------

The two clock domains are reset apart.

``l2_rst_n`` is asserted asynchronously and released through a two-stage
synchronizer, so the L2 logic leaves reset on the second rising ``l2_clk``
edge after the pin rises. ``vf_ready``, ``sl_valid`` and ``ts_valid`` fall as
soon as the pin falls, so no transfer completes while the L2 side is in reset.
Everything in flight is dropped and the counters clear. The configuration
registers keep their values. After the release, the L2 side takes a fresh copy
of the configuration and then raises ``vf_ready``, within 24 ``l2_clk``
cycles while ``cfg_clk`` runs.

``ahb_hresetn`` is asserted and released synchronously to ``cfg_clk``. It
resets the configuration registers and the configuration side of the link, and
from the first edge that samples it low the slave drives ``ahb_hreadyout`` 1
and ``ahb_hresp`` 0. The first transfer after it rises is served normally. It
is also synchronized into the L2 domain, where the L2 copy of the
configuration takes the reset values.

Test
----

The block has 16 scan chains of equal length within one flop,
535 or 536 flops each, from ``scan_in[k]`` to ``scan_out[k]``.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - control
     - functional
     - use
   * - ``scan_en``
     - 0
     - 1 shifts every flop through its scan input, and opens every clock gate
   * - ``scan_mode``
     - 0
     - 1 passes ``l2_rst_n`` to the L2 logic without its synchronizer, so
       that the tester controls the reset
   * - ``l2_clk``, ``cfg_clk``
     - free
     - both at 100 MHz in phase while shifting

Shift mode has both controls at 1. A chain holds ``cfg_clk`` flops first and
passes to ``l2_clk`` at most once, through a lockup latch that is transparent
while its clock is low. The scan flops have only an inverted output, so a
chain inverts its data once for each flop that it passes. The chain file that
the flow writes (``scan_chains.txt``) lists each chain's flops in order, its
lockup latch and its inversion from ``scan_in``. The synchronizers' first
stages are on no chain.

Timing on the typical-only SRAM views
-------------------------------------

The SRAM macros have timing views at the typical corner only. Sign-off and
the block's own timing derate their arcs and checks by 10% either way at every
corner (a clock-to-output of 218 ps is taken as 240 ps, setup and hold of
50 ps as 55 ps). These figures rest on those views and are estimates:

* every slack on a path that starts or ends at a macro pin, at SS and FF,
* the arcs of the block's timing models that pass through a macro,
* the macros' share of the power, which rests on their Liberty power and the fixed count above.

Revisions
---------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - target
     - A0
     - B0
   * - hold uncertainty on ``l2_clk``
     - 5 ps
     - 10 ps
   * - transition limit on data nets
     - 150 ps
     - 100 ps
   * - setup at SS, 35 ps uncertainty
     - met, +31.4 ps (run F05)
     - met, +29.9 ps (B0 on run F05 with its routed touch-up, run F05T)
   * - hold at FF
     - met, +3.6 ps (run F05)
     - met, +2.0 ps (run F05T)
   * - data-net pins over the limit at SS
     - 0 over 150 ps (run F05)
     - 1 data pin over 100 ps (121.5 ps), open; 0 over 150 ps (run F05T)
   * - instances touched by the ECO, at most 3%
     -
     - 663 of 54,420, 1.22% (run F05T)

B0 adds and resizes cells only. A0's other cells keep their places, the clock
tree keeps its cells and connections, and no more than 3% of A0's instances
are touched. Sign-off
compares B0 with A0's routed database for its ports, pins, pin order, outline,
clock tree and logic.

Open items
----------

A0 is signed off (runs F05 and F06, the latter rebuilt from an empty build
folder), and so is B0 (runs F05T and F06S, the whole sign-off run; its
release run has not been recorded on either). The figures in the tables
above are from runs F05 and F05T; run F06's are in the README and its run
record. The hand-off views were last written from run F06, B0's before the
split of high-fanout nets in its touch-up (run F06B). Each miss of a revision stands in
``signoff/pending`` with its figure and cause, and the last whole run of each
is recorded under ``runs/``. Three points concern you at the boundary:

* The ``l2_clk`` skew widens the spread around the mean latency that your
  interfaces see. In A0 it is 116.8 ps at SS (run F05, project clock check) against the
  80 ps target.
* B0 keeps A0's clock tree, so any clock-pin transition or skew that misses
  in A0 misses in B0 too, and the ECO cannot mend it.
* The sign-off command holds B0 to a transition limit of 150 ps on every net,
  because the timer cannot give clock and data nets different limits once
  the clocks are propagated. B0's 100 ps on data nets is the project's own
  check (``make b0-checks``), which leaves the clock nets out.

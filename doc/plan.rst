Bergelmir-WP implementation plan
================================

Bergelmir-WP is the tessellation control-point wave packer of the hull stage.
One sits in each of the eight shader engines. It takes patches of up to four
control points from vertex fetch, gives every distinct point a lane in a
32-lane hull-shader wave, sends each closed wave to shader launch as four
256-bit beats, and, when shader launch returns the wave's done, sends one
192-bit record a patch to the tessellator. Points shared by neighbouring
patches of one wave take one lane, which is what the block saves.

The block is flat, in ASAP7, on the L2 clock at 900 MHz (1.111 ns, one
sixteenth of the 14.4 Gb/s GDDR6 pin rate), with an AHB-Lite configuration
port on a 250 MHz clock that is asynchronous to it. Its behaviour at the ports
and registers is specified in the interface specification
(*Bergelmir-WP interface*). This document covers how it is built.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - unit
     - job
     - macros
   * - intake
     - skid buffer, header decode, arrival number, index-list write request
     - none
   * - index list
     - patch indices by arrival number, bank = number mod 4, one write
       register a bank
     - four ``fakeram_256x128``
   * - lookup
     - slot-table fold, duplicates inside a patch, bank ownership, crossbar,
       table read and write, forwarding of unseen writes
     - four ``fakeregfile_128x64``
   * - window
     - the points of the last W/4 patches of the open wave, with their lanes
     - none
   * - allocator
     - new-point count, fit test, place or close, lane pointer, wave tags,
       idle close, flush, configuration at wave boundaries, stall
     - none
   * - wave builder
     - beat staging, wave buffer, read-ahead buffer, shader-launch port
     - one ``fakeram7_64x256``
   * - lane map
     - per-patch entries (header, lanes, count), four a word
     - two ``fakeram7_64x256``
   * - release
     - outstanding waves, wave-dones, walk in arrival order, record assembly,
       tag free
     - none
   * - configuration
     - AHB-Lite slave, registers, counters and snapshot, the link to the L2
       side, synchronizers
     - none

Each unit is one or a few RTL modules under ``rtl/``. Memories, clock gates
and synchronizers sit behind wrappers (``index_bank``, ``slot_bank``,
``wide_bank``, ``clock_gate``, ``bit_sync``, ``reset_sync``). The macros' own
behavioural models are under ``macros/``, because the platform's models do not
match them: the register file's model is single-ported, and the models OR
each write into the old word.

Pipeline
--------

The L2 pipeline has five stages:

===== ===================================================================
stage work
===== ===================================================================
L0    intake register, index-list write request
L1    slot-table fold, duplicates, bank ownership, table read (clocked at the end of L1)
L2    table compare, window compare against the window as it will stand in L3, forwarding kills
L3    allocation: the one-cycle loop
L4    table write, window already written, placement to the back end
===== ===================================================================

The allocation loop is the one timing loop that cannot be pipelined, because
the next patch's lanes depend on this patch's lane pointer and on whether it
closed the wave. In L3 the precomputed window matches are masked by the
window's validity, the newest match's lane is taken, the table hit is merged,
the new points are counted and added to the lane pointer, the sum is tested
against 32 and the patch count against the patch limit, and the patch is
placed or the wave is closed. Everything that does not depend on the previous
patch's result is computed in L2.

The slot-table read for a patch is clocked at the end of L1 and used in L3.
The writes of the three patches ahead of it are not in the word read,
including the one clocked on the read's own edge, because the 1R1W macro
reads the old word then. Each of those patches is in the window whenever it
landed in the open wave, so a hit that such a write would create is found in
the window. Forwarding therefore only has to kill a stale table hit whose
address one of the three patches wrote.

A stall comes only from the allocator, when the next wave tag is not free,
whether or not the patch at L3 needs it. It is decided from registered state,
and it holds the whole pipeline behind L3.

Memories and capacity
---------------------

.. list-table::
   :header-rows: 1
   :widths: 16 24 8 26 26

   * - memory
     - macro
     - count
     - word
     - held
   * - index list
     - ``fakeram_256x128``, 16.72 x 84.0 um
     - 4
     - the four indices of a patch
     - 1,024 patches by arrival number
   * - slot table
     - ``fakeregfile_128x64``, 8.36 x 33.6 um
     - 4
     - index 32, wave 4, lane 5
     - 512 entries, valid bits in registers
   * - wave buffer
     - ``fakeram7_64x256``, 33.25 x 46.8 um
     - 1
     - one beat
     - 16 waves of four beats
   * - lane map
     - ``fakeram7_64x256``, 33.25 x 46.8 um
     - 2
     - four entries of header 40, lanes 20, count 3
     - 128 words, 512 patches

Sixteen wave tags and at most 32 patches a wave bound the patches between
placement and release to 512. A wave uses ceil(p/4) lane-map words for p
patches and at most eight, so the 128 words in one running sequence never
overrun. The index list holds 1,024 patches because ``fakeram_256x128`` is the
platform's only 128-bit-wide macro; the upper half gives intake headroom.

The macros have typical-corner views only, so sign-off derates them by 10%.
Clock-to-output is 218 ps, 240 ps derated, and setup and hold are 50 ps,
55 ps derated.

At full rate without sharing a wave of 32 lanes closes every eight cycles.
The single-ported wave buffer then takes four beat writes and four beat reads
a wave, which is every cycle. Writes go first. A four-beat read-ahead buffer
keeps reads going while shader launch stalls, so a stall of up to eight
cycles costs no intake cycle once at least 56 ready cycles separate stalls.
Each index-list bank is written once in four cycles and read once in four
cycles. A write that meets a read waits one cycle in its bank's write
register, and the next write to that bank comes four cycles later.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - clock
     - func
     - shift
   * - ``l2_clk``
     - 1.111 ns, uncertainty 35 ps setup, 5 ps hold
     - 10 ns
   * - ``cfg_clk``
     - 4.0 ns, asynchronous, uncertainty 120 ps setup, 5 ps hold
     - 10 ns, in phase with ``l2_clk``

In ``func`` mode ``scan_en`` and ``scan_mode`` are 0. In ``shift`` mode both
are 1, both clocks run at 100 MHz in phase, and a chain that passes from one
domain to the other does so through a lockup latch.

The L2 reset is asserted asynchronously and released through a two-stage
synchronizer whose flops clear asynchronously. Every other L2 register resets
synchronously from the synchronizer's output, because no ASAP7 scan flop has
an asynchronous reset. The configuration reset is synchronous to ``cfg_clk``
and needs no synchronizer on its own side. The crossings between the two
clocks are the configuration link, a four-phase handshake whose data is held
stable under the request, and the synchronized configuration reset.

Timing budget
-------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - path
     - budget at SS, 0.63 V, 100 C
   * - register to register
     - 1,111 ps less 35 ps uncertainty, less 5% derate on cells and wires:
       about 1,020 ps of logic and wire
   * - macro read to register
     - 240 ps clock-to-output leaves about 780 ps
   * - register to macro input
     - 55 ps setup, and 55 ps hold at every corner
   * - west inputs and ``vf_ready``
     - 420 ps outside, so the first register sits within about 10 um of its pin
   * - north outputs and ``sl_ready``
     - 560 ps outside
   * - east outputs
     - 450 ps outside
   * - AHB-Lite
     - 1.8 ns outside each way on 4 ns, registered both ways
   * - allocation loop
     - within 5% of the period at the trial placement, with OCV and
       uncertainty in

Port delays count from the mean clock arrival at the registers, so the tree's
latency does not eat them. Minimum input and output delays are 0.

Floorplan
---------

The core is a rectangle of 1.6 to 1 with its long edges north and south. The
macros take 11,410 um2. The first floorplan assumed about 0.11 um2 a standard
cell, which for 48,000 cells at 54% utilization gives about 223 x 139 um.

The trial netlist placed 42,722 cells in 6,728 um2 (run P03). With taps and
macros that is 18,140 um2. The clock tree and hold repair are expected to add
about 600 um2, so the core is sized to hold about 18,900 um2 at 54%:

.. math::

   A_{core} = 18{,}900 / 0.54 \approx 35{,}000\ \mu m^2, \qquad
   H = \sqrt{A_{core} / 1.6} \approx 148\ \mu m, \qquad W = 1.6\,H \approx 237\ \mu m

The core is 237 x 148.1 um. Placed, it stands at 52.2%, which leaves the two
points for the tree and hold buffers.

The outline was fixed at RTL freeze (commit ``d455a7a``) from the routed
utilization of run F01: 7,343.8 um2 of standard cells, 145.8 um2 of taps and
11,409.8 um2 of macros, 18,899.4 um2 in all, stand at 53.9% of the
236.95 x 147.96 um core. At 54% and 1.6 to 1 that gives

.. math::

   A_{core} = 18{,}899 / 0.54 \approx 34{,}999\ \mu m^2, \qquad
   H = \sqrt{A_{core} / 1.6} \approx 147.9\ \mu m, \qquad W = 1.6\,H \approx 236.6\ \mu m

and, with the die's margins of 4.37 um in width and 4.46 um in height around
the core, a die of 241.0 x 152.4 um, 36,720 um2. The built die is
241.32 x 152.42 um (36,782 um2), whose core is within a tenth of a point of
54%, so the outline stays as built; ``make check-outline`` prints the
derivation from any routed database.

Macros stand against the core edges in R0 or MY and are never rotated,
because their pins all lie on one vertical edge on M4. Each macro faces its
pins to the logic that uses it, across a channel sized to its pin count, with
soft blockages over the channel mouths.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - region
     - holds
   * - west, above the slot tables
     - intake registers beside the ``vf_`` and ``wd_`` pins
   * - southwest
     - the four slot-table banks in two stacked pairs facing each other, the
       crossbar between them, window and allocator just north and east
   * - south, between slot tables and index list
     - configuration slave and synchronizers beside the ``ahb_`` and
       ``cfg_clk`` pins, then ``l2_clk``, ``l2_rst_n`` and the scan pins
   * - south centre to southeast
     - the four index-list banks against the south edge, written from the
       west and read from the east
   * - north, west of the index list's span
     - wave builder, with the wave buffer against the north edge and the
       ``sl_`` pins above the output registers
   * - east
     - release, with the two lane-map banks against the east edge above and
       below the ``ts_`` pins

The window and allocator hold the allocation loop, so they sit within about
30 um of the slot-table pins. The index list is off the critical paths and
takes the long south edge. The index list (84 um high) and the wave buffer
(46.8 um) together nearly fill the core's height, so they never share an x
range.

Power, clock and test
---------------------

Cell rails are on M1 and M2, straps run on M5, M6 and M7, and M8 and M9 carry
the main grid with the block's supply pins on M9. Macros get M5 straps over
their M4 pins. The static drop must stay within 3% of the supply on each rail
(21 mV of the 0.7 V typical supply), with the macro powers of the requirements
(1.4 mW for each ``fakeram_256x128``, 0.9 mW for each ``fakeregfile_128x64``
and 1.2 mW for each ``fakeram7_64x256``) added to the macros' Liberty power.
The grid is sized for 2.5%, so that the later revision's buffers fit under 3%.

Current
~~~~~~~

Run F01 drew 78.1 mW, 112 mA a rail. The macros take 51 mW of it (73 mA),
and the four slot tables alone 5.9 mW each, 8.4 mA from an 8.36 x 33.6 um
footprint, about ten times the density of the logic. The logic draws 27 mW
(38 mA) over about 22,000 um2 of rows, 1.7 uA/um2 on average and several
times that in the crossbar between the slot-table pairs.

Rails and M5 to M7
~~~~~~~~~~~~~~~~~~

A rail (0.018 um of M1 over the same of M2) has 28 ohm/um. In a row at
5 uA/um2 it carries 1.4 uA for each um of length, and between straps at pitch
P it drops :math:`i r (P/2)^2 / 2`, 0.6 mV at 10.8 um and 0.15 mV at 5.4 um.
Its single-cut stack from M2 to M5 (46 ohm) adds 0.7 mV at 10.8 um. Neither
explains the drop of run F01, which the trial solves below place in the M5 to
M7 straps over the slot tables and crossbar, and in the rails of the last rows
under each macro. pdngen stops the core straps at a macro's halo, so the rails
of the rows that end 2.16 um below a macro had no via to M5 over the macro's
whole width (21 mV over 33 um of bare rail under the wave buffer). The grid is
now built with the halos lifted, so the core straps reach the macros' edges.

M8, M9 and the bumps
~~~~~~~~~~~~~~~~~~~~

Each rail's bumps sit on a 50 um square grid, and the VSS grid is offset from
the VDD grid by half a pitch in both directions, so the block sees 15 bumps a
rail, about 7.6 mA each. A bump pad is taken as 16 um square. It feeds every
M9 strap of its net that passes under it, over the strap length inside the
pad, and ``scripts/power_sources.tcl`` writes these feed points into
``signoff/power_sources.toml`` (``make power-sources``).

M8 and M9 carry no signals, so their straps are 2.0 um wide (the widest the
rules allow) every 5.4 um, 37% of each layer for each net. At 0.4 ohm a square
that is a sheet of about 1.1 ohm a square for each net on each layer, 0.54 with
both. Current spreading from a pad of radius a into a bump's share of radius
b (28 um for a 50 um cell) drops :math:`I \rho / 2\pi \, (\ln(b/a) - 1/2)`,
0.5 mV for a 16 um pad. The grid of run F01 (1.6 um straps every 21.6 um, 7%
of the layer, one 1.6 um source a bump) came to about 10 mV by the same
estimate.

Trial solves
~~~~~~~~~~~~

The grids below were solved with OpenROAD's static solver on run F01's routed
cells and their sign-off power, with the kit's layer resistances and 16 um
pads unless stated. Each row changes the one before.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - grid
     - VDD
     - VSS
   * - run F01's grid, one 1.6 um source a bump
     - 10.8%
     - 13.1%
   * - same grid, 16 um pads
     - 6.5%
     -
   * - same grid, every M9 strap fed along its length
     - 3.9%
     -
   * - M8 and M9 2.0 um every 5.4 um
     - 3.3%
     -
   * - M7 every 10.8 um
     - 2.8%
     -
   * - M5 and M6 every 5.4 um
     - 1.3%
     - 3.1%
   * - core straps up to the macros' edges
     - 1.3%
     - 2.4%

The remaining worst point is the first slot-table bank's own VSS pin, where
the solver draws the macro's whole current. Widening the macro straps or
adding M6 over the macros moved it by a tenth of a point at most. The grid
that the flow builds is the last row of the table. Run F02 was built before
the halos were lifted ahead of the grid's definition and measured 3.15% on VSS
at the row under the wave buffer. The M5 to M7 straps take
about 6%, 12% and 12% of those layers' tracks; run F01's global route used
22%, 24% and 5% of them.

``l2_clk`` enters on the south edge west of the index list. The macros' clock
pins hang on the register tree so that their arrival can be set. Each macro
clock arrives 25 to 30 ps before the registers that drive it, because a
macro input needs 55 ps of hold, and a late macro clock would make hold worse.
BUF-class cells repair the rest of the hold, since ASAP7's HB cells exceed
100 ps of transition into a macro pin. Insertion delay is held to 350 ps and
skew to 80 ps at SS over every sink, macro clock pins included, measured after
extraction.

The tree is built in ``flow/cts.tcl`` in this order:

1. Every clock gate is cloned, with the same clock, enable and test inputs,
   until each copy drives at most 24 registers within 40 um of
   half-perimeter, by halving the longer side of its registers' spread
   (66 gates become about 560). Each copy is an SLVT ICGx4 that drives its
   registers with no buffer below it, so every gated register sits one gate
   delay below a leaf of one tree, whatever its gate's size in the RTL.
2. The tree builder is given only the clock ports' nets, with SLVT BUFx4 to
   BUFx12 cells, clock wires estimated on M5, and the gates' clock pins
   clustered at most eight within 30 um.
3. A BUFx16f at the ``l2_clk`` pin drives the trunk to the root buffer at the
   centre of the sinks, so that the port's driver sees only a short stub.
4. Each gate whose registers arrive more than 10 ps from the mean is moved up
   its line of tree nets, or given SLVT delay buffers ahead of it if early.
5. Each macro gets a BUFx8 of its own beside its clock pin, whose input is
   hung on the tree net that brings the macro clock 27 ps before the mean
   arrival at the registers that drive the macro's inputs.

The clock is routed on M5 to M7 only, with signals on M2 to M7. The runs that
led to this structure are C01 to C04 and F01 in ``runs/``.

Registers are grouped behind ICG cells through the ``clock_gate`` wrapper,
whose test enable is ``scan_en``. Flops are mapped to non-scan cells that have
a scan twin, swapped to SDFH cells after the floorplan, and stitched into 16
chains of equal length by placement. The chains invert, because SDFH has only
a QN output.

Synthesis starts from LVT, and timing repair may use SLVT up to 28% of
instances, aiming at 25% so that B0 has room.

Size
----

The window size W is a parameter from 16 to 48 in steps of four. It sets the
share rate and most of the area, not the throughput. Synthesis of the whole
design at the ends of the range gave 29,543 cells at W = 16, 33,692 at W = 32
and 37,774 at W = 48 (run R01), so the units described here stay below the
48,000 instances that were first planned. W is 48, the setting nearest that
size, and the allocation loop closes there with room (+246 ps placed, run
P03). The planned size is the measured one, about 38,000 synthesized and
43,000 placed cells. No logic is added to reach a size.

B0 design-in
------------

B0 is an ECO on the routed A0 database with the clock tree frozen. It raises
the hold uncertainty to 10 ps and lowers the data-net transition limit to
100 ps, while setup keeps 35 ps, touching at most 3% of instances. A0 is
therefore built with data nets repaired to 100 ps from the first placement and
with at least 5 ps of extra hold margin on short paths.

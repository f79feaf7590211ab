P01 to P03: trial placement and the outline
===========================================

The first full netlist went through synthesis, floorplan, macro and pin
placement, power grid, scan swap, global placement, repair and detailed
placement at the first outline of 223 x 139 um (``make flow-report``, SS,
5% derate, 10% on the SRAMs, 35 ps uncertainty, ideal clocks).

P01, trial at 223 x 139 um
--------------------------

The only failing endpoint was the configuration reset going straight into the
L2 synchronizer::

    Startpoint: ahb_hresetn (input port clocked by cfg_clk)
    Endpoint: u_cfg_reset_sync.stage[0]$_DFF_P_
                         1000.0 1000.0   max_delay
                               -1948.4   data arrival time
                                -964.2   slack (VIOLATED)

Its 1.8 ns input delay can never fit under the 1 ns bound on a crossing. The
RTL now registers ``ahb_hresetn`` on ``cfg_clk`` first and synchronizes that
register, and the path has +911 ps. The 358 slew violations were constant nets
that one shared tie cell drove across the core; synthesis now gives each
constant pin its own tie cell. Global routing of this placement overflowed by
131 (M2 33, M4 36, M6 39) at the northwest corner of the index list.

P02 and P03, resized outline
----------------------------

The core was resized from the placed area. At 231 x 144.4 um with the
48-point window the placement reached 54.9%, over the 54% target, which the
floorplan check failed. The core is now 237 x 148.1 um (1.600 to 1), which
leaves about two points of utilization for the clock tree and hold buffers.

===== ============== ====== ======== ======== ====== ============ ============ ===========
run   core um        W      synth    placed   util   WNS / TNS ps loop ps      slew >100ps
===== ============== ====== ======== ======== ====== ============ ============ ===========
P01   223 x 139      32     33,353   37,014   56.4%  −964 / −964  +338         358 pins
P02   231 x 144.4    48     37,774   42,795   54.9%  +112 / 0     +272         0
P03   237 x 148.1    48     37,774   42,722   52.2%  +121 / 0     +246         6, 100.7 ps
===== ============== ====== ======== ======== ====== ============ ============ ===========

The allocation loop stays well inside the 5% target (−56 ps) in every run.
Its worst path at P03 runs from ``u_core.u_allocator.idle_count[0]`` to
``u_core.u_window.slot_valid[11]``. The six pins just over 100 ps after
legalization are left for the repair after the clock tree.

Not run here: global routing of P03 (P02's neighbour at 231 x 144.4 with the
32-point window routed with no overflow), the clock tree and anything later.

C01: first clock tree and global route
======================================

The back-end stages ran for the first time on the placed database of P03's
netlist (before the last SDC change), in a side build: scan stitching, the
clock tree with setup and hold repair, global route and a first detailed
route. The scripts are those of commit ``693e5e6`` except that this run left
``scan_mode`` free and did not repair after global route. Figures are from
``flow/backend.tcl``'s summary, at SS and FF with placement or global-route
parasitics.

Scan stitching made 16 chains of 535 or 536 flops (8,572 scan flops) with
three lockup latches, all where a chain passes from ``cfg_clk`` to
``l2_clk``. The project's scan check shifted 128 bits through every chain with
no wrong bit.

========================= ================ ================ ================
figure                    after the tree   after global     limit
                                           route
========================= ================ ================ ================
SS insertion              274 to 401 ps    276 to 444 ps    350 ps
SS skew                   127 ps           168 ps           80 ps
FF skew                   81 ps            135 ps           80 ps
SS setup WNS              −119 ps (note)   −139 ps (note)   0
SS hold WNS               +7.2 ps          −29.0 ps         0
FF hold WNS / TNS         −1.1 / −3.8 ps   −49.3 / −6,696   0
hold buffers              373 um2, 5.6%    same             8% of cell area
SLVT                      3.5%             same             28%
global-route overflow     none             0 after 12 extra iterations
========================= ================ ================ ================

Note: both setup misses are one path, from ``l2_rst_n`` through the reset
gating to ``sl_valid``::

    Startpoint: l2_rst_n (input port clocked by l2_clk)
    Endpoint: sl_valid (output port clocked by l2_clk)
                            0.0  329.7 ^ input external delay
                               -139.3   slack (VIOLATED)

The reset's input delay had been set against the tree's mean arrival, which
put 330 ps of clock latency in front of a path that has no port budget. The
SDC now times the reset from the clock's source edge (``signoff --early``
accepts it: constrained, exceptions and sdc pass). Every other endpoint met
setup at SS.

The tree misses both of its limits. The tree builder balances the gated
branches, whose clock gates drive 250 to 268 registers each, against the free
branches with whole delay buffers and overshoots, and the release, lane-map
and wave-buffer branches in the east stay late. ``-balance_levels``, the
delay-buffer derate and larger clock gates changed little. The macro clocks,
hung on the register tree with a BUFx8 each, arrive 7 to 28 ps before the
registers that drive them, not the 25 to 30 ps planned. The fixes to try
next are a designed trunk with a feeder buffer for each group of clock gates,
and smaller gated groups so that every gated branch has the same depth.

Hold after global route is mostly scan paths between chain neighbours at FF.
The first detailed route of this database left 22,190 violations after its
first pass (40 minutes on 8 threads) and was still running when this record
was written. No DRC count, routed timing or GDS exists yet.

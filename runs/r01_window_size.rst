R01: window size against cell count
===================================

The window size W sets most of the area, so the first synthesis of the full
RTL was run at the three ends of its range. The commit is the one that added
the reference model and the bench (``d455a7a``), synthesized with
``flow/synth.tcl`` at the SS corner with LVT cells, the only change being the
parameter (``read_slang -G WINDOW_POINTS=W``).

====== ============ ============== ========== ===========
W      cells        cell area um2  flip-flops clock gates
====== ============ ============== ========== ===========
16     29,543       4,246          7,349      60
32     33,692       4,845          7,962      64
48     37,774       5,431          8,575      68
====== ============ ============== ========== ===========

Each step of 16 window points adds about 4,100 cells, which is the window's
point registers and its compare array. Even W = 48 stays below the planned
48,000 instances, so W = 48 is the setting that comes nearest. The allocation
loop still closes there: with ideal wires the unit's worst loop path had
+359 ps of slack at W = 48, against +398 ps at W = 32 (OpenSTA on a Yosys
netlist of intake and core alone, SS, 35 ps uncertainty, 5% derate).

The planned size is therefore corrected to the measured count. The units that
the plan describes come to about 38,000 synthesized cells at W = 48, and no
logic is added to reach 48,000.

Not checked here: placed timing at W = 16, where only the cell count was
taken.

# Bergelmir-WP

Bergelmir-WP is the tessellation control-point wave packer of a GPU hull stage.
It takes patches of up to four control points from vertex fetch, gives every
distinct point of a 32-lane hull-shader wave one lane, sends each closed wave
to shader launch as four 256-bit beats, and, once shader launch returns the
wave's done, sends one 192-bit record a patch to the tessellator. Points that
neighbouring patches share take one lane. An AHB-Lite port on its own clock
holds the modes and the counters.

The block is flat, in ASAP7, on the L2 clock at 900 MHz, with eleven SRAM
macros: four `fakeram_256x128` (index list), four `fakeregfile_128x64` (slot
table), one `fakeram7_64x256` (wave buffer) and two `fakeram7_64x256` (lane
map).

![Routed design](runs/routed.png)

## Status

**A0 is signed off: SIGNOFF PASS** (run F06: `make signoff
SIGNOFF_RECORD=1` from an empty build folder, flow scripts of commit
`7525537`, sign-off script and configuration of commit `192ea92`; 28 checks
passed), and its `--release` run passed too (29 checks). One project target
is missed in A0 and listed in `signoff/pending`: the `l2_clk` skew, 121.6 ps
at SS against 80 ps (project clock check).

**B0 is signed off: SIGNOFF PASS** (run F06S: B0 on run F06, built by the
scripts of commit `44fcfb7`, whose touch-up splits high-fanout slow nets;
30 checks), with setup +10.1 ps at SS and hold +1.5 ps at FF with 10 ps of
uncertainty. Open in B0 and listed in `signoff/pending`: 2 data pins over
B0's 100 ps at SS (both 105.7 ps, project check) and the skew that it keeps
from A0. In `make signoff` itself (run F06B, before the split) B0 passed
the command too (29 checks) with 110 data pins over 100 ps. B0's
`--release` run, its other own checks and its hand-off views were not run
on run F06S. So release 1.0 is not declared.
Run F05 (the earlier A0 and B0, both signed off, records kept) cannot be
rebuilt bit for bit: its clock tree stage hung the macros in the order of
their object handles (fixed in commit `d5f75d3`).
The hand-off views of both revisions were written from run F06 (`make handoff`), B0's from the B0 before the split of high-fanout nets. The RTL
is frozen at commit `d455a7a` (`rtl/`, `macros/` and `design.json` have not
changed since).

Closed in run F05 against run F04: setup at SS (+31.4 ps, from −32.7 ps),
data-net transitions (0 pins over 150 ps at every corner, from 45 at SS) and
the register clock pins at TT (worst 54.5 ps against 60, from 78.4 ps). The
touch-up swaps the slowest paths' cells to SLVT (a swap keeps every wire),
gives each slow data net a buffer for each cluster of its loads, and moves
the clock pins' buffer to the pins. The run records (`runs/f05_touchup.rst`,
`runs/f05_b0.rst`) have the causes, the tries and the figures.

| target | limit | A0 measured | A0 run | B0 measured | B0 run |
|---|---|---|---|---|---|
| intake rate | 4 points a cycle | 4.000 | bench `test=workload`, F06 | same RTL | F06 B0 |
| wave issue | 8 cycles a wave | 8.000 | bench `test=workload`, F06 | same RTL | F06 B0 |
| wave-done to record | 5 cycles | 3 | bench `test=workload`, F06 | same RTL | F06 B0 |
| coverage | 90% of lines and branches | 100%, 100% | F06 | same RTL | F06 B0 |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 in control | F06 | same RTL | F06 B0 |
| L2 clock, setup at SS | 1.111 ns, 35 ps uncertainty | +34.8 ps (TT +176.4, FF +220.5; shift mode met) | F06 | +10.1 ps (TT +176.5, FF +221.0) | F06S |
| hold at FF | met; 5 ps uncertainty (A0), 10 ps (B0) | +1.9 ps, met in every mode and corner | F06 | +1.5 ps with 10 ps of uncertainty | F06S |
| data-net transition | 150 ps (A0), 100 ps (B0) | 0 pins over 150 ps at every corner | F06 | 2 data pins over 100 ps at SS, 105.7 ps, **open** (110 in F06B); 0 pins over 150 ps at every corner | F06S, `make b0-check-data-slew` |
| clock-pin transition at TT | 60 ps (command's limit) | 0 of 8,580 pins, worst 55.4 ps | F06 | 0 pins over 60 ps, worst 55.6 ps | F06 B0 |
| clock insertion at SS | 350 ps | 334.7 ps | F06, `make check-clock` | 334.5 ps | F06 B0 |
| clock skew at SS | 80 ps | 121.6 ps, **open** | F06, `make check-clock` | 121.0 ps, **open** (A0's tree) | F06 B0 |
| static IR drop | 3% per rail (aim 2.5%) | 1.67% VSS, 1.18% VDD, met | F06 | 1.67% VSS, 1.18% VDD, met | F06 B0 |
| routing | clean, signal layers M2 to M7 | 0 router violations, no opens or shorts, 624,492 um of wire | F06 | 0 router violations, 624,323 um of wire | F06S |
| DRC, LVS | clean | clean on the 80 of 400 windows that the deck ran on; 87,935 markers in 18 rules that the command does not judge (LVS by tracing metal to pins) | F06 | clean (the command's `drc` and `lvs` checks) | F06 B0 |
| power | at 900 MHz on the workload | 78.77 mW | F06 | 79.00 mW | F06S |
| die area | at most 36,800 um2 (54% outline) | 36,782 um2, 241.32 x 152.42 um | F06 | same outline (frozen check passed) | F06 B0 |
| utilization | 54% | 54.4% | F06 | 54.5% | F06 B0 |
| outline | 1.6:1, long edges north and south | 236.95 x 147.96 um core, aspect 1.601 | F06 | same outline | F06 B0 |
| hold buffers | under 8% of cell area | 3.35% | F06, `make check-hold` | 3.48% | F06 B0 |
| SLVT share | at most 28% of instances (aim 25%) | 2.4% | F06, `make check-vt` | 2.4% | F06 B0 |
| instances touched by B0 | at most 3% | | | 663 of 54,482 (1.22%) | F06 B0 |
| instances | about 48,000 planned | 37,763 synthesized cells, 49,111 routed standard cells without fill, taps and ties | F06 | 663 touched, 556 of them added | F06 B0 |
| synthesized cells | at most 96,000 (twice the planned size) | passes (`size` check) | F06 | same netlist | F06 B0 |

The specification plans about 48,000 instances. The cell ceiling of the limits
is twice that, because synthesis settings alone move the count by half.

The run records hold each class of violation: `runs/f02_ir_drop.rst` (the
power grid), `runs/f02_setup_loop.rst` (the allocation loop, with
`runs/loop_breakdown.txt` and `runs/loop_f01.png`), `runs/f02_clock_tree.rst`,
`runs/f02_routing.rst`, `runs/f02_shift_hold.rst`, `runs/f02_signoff.rst`, and
`runs/f03_routed_repair.rst` (run F03's stages, the routed repair and its
route, and run F03's sign-off), and `runs/f04_routed_repair.rst` (why the
router failed among kept wires, the repair back in the path, its route,
B0's ECO on it, and run F04's sign-off, excerpt in `runs/f04_signoff.txt`),
`runs/f05_touchup.rst` (the touch-up, its route among the kept wires and
A0's sign-off, excerpts in `runs/f05_signoff.txt`, `runs/f05_release_a0.txt`
and `runs/f05_handoff_a0.txt`) and `runs/f05_b0.rst` (B0's ECO, route, hold
touch-up and sign-off, excerpts in `runs/f05_b0_signoff.txt` and
`runs/f05_b0_release.txt`), and `runs/f06_rebuild.rst` (run F06, every stage
rebuilt from an empty build folder, A0 and B0 signed off, excerpts in
`runs/f06_signoff.txt`, `runs/f06_release_a0.txt` and
`runs/f06_handoff_a0.txt`). A0's figures come from run F05 (database of the
flow scripts of commit `2614957`), B0's from B0 on run F05 (scripts of
commit `b54d832`, rows marked F05 B0) and from its routed touch-up (run
F05T, scripts of commit `5851979`, rows marked F05T).

## Using the repository

The test command, which CI runs, is:

    make ci

It runs `signoff` on the lock, the design description, the bench, coverage and
mutants, and beside it the flow through placement in its own build folder
(`build/ci`) with its constraint, macro and supply checks, `signoff run
--early` on the placed database and the floorplan and scan check, then the
bench, size, placement and the locked goals on the placed database. CI places
without timing-driven placement and without the transition repair after it,
which take 20 minutes in the flow; `make signoff` runs both. On a clean
clone of commit `59ca1ce` it took about 12 minutes on 15 cores (exit 0), and
12 minutes 53 seconds for commit `0400c6d` while B0's route ran beside it.

`make signoff` rebuilds every result from a clean checkout to GDS and runs the
whole sign-off and the project's own checks on A0, then builds B0 from A0's
routed database (`make b0-gds`, `eco/b0.mk`) and runs the same on it; a miss
of an own check passes only when its key is listed in `signoff/pending`, and
`SIGNOFF_RECORD=1` renews `runs/signoff.csv`. For run F03 the flow took
about two hours from an empty build folder on 15 cores (synthesis to the
power grid 4 minutes, placement 13, the tree 5, global route with repair 18,
the detailed route 66 minutes on 12 threads, capped at five passes after the
first by `DETAIL_ROUTE_PASSES`). Run F04 added the routed repair: its
extraction (4 minutes), the repair (14 minutes, `make flow-eco`) and the
detailed route of the whole block again (58 minutes on 12 threads, `make
flow-eco-route`, at most `ECO_ROUTE_PASSES` = 10 passes). Run F05 adds the
routed touch-up: its extraction (4 minutes), the touch-up (8 minutes, `make
flow-touchup`) and its route among the kept wires (37 minutes on 12 threads,
`make flow-touchup-route`); fill, stream-out and the routed reports take
about 10 minutes. A0's sign-off run took 41 minutes on 5 cores. B0's stage
(`make b0-gds`) takes about 15 minutes for its extraction and ECO and an hour
for its route of the whole block. In run F06 `make signoff` ran as one command from an empty build folder on
a machine of 15 cores and 47 GB: A0 to its final database in 1 hour 46
minutes (detailed routes of 28, 30 and 17 minutes), A0's sign-off in 26
minutes on 4 jobs beside B0's build (about an hour), and B0's sign-off in 14
minutes, about 3 hours in all (runs/f06_rebuild.rst). `make handoff` (`flow/handoff.mk`,
or `make handoff-a0` and `make handoff-b0` alone) writes the hand-off views
of A0 and B0.

The sign-off command is `signoff`, which this project needs on the path; only
its SIGNOFF PASS verdict signs a revision off.

The project needs these tools on the path: `signoff` (the project's sign-off
command), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog,
KLayout, `jq` and GNU make, and OpenROAD-flow-scripts' ASAP7 platform under
`$FLOW_HOME`.

| folder | holds |
|---|---|
| `rtl/` | the RTL, one module per file |
| `macros/` | behavioural models of the SRAM macros |
| `model/` | the reference model |
| `tb/` | the self-checking top-level testbench |
| `constraints/` | SDC for the `func` and `shift` modes, and B0's over them |
| `flow/` | Yosys and OpenROAD scripts, one a stage, and their make rules |
| `eco/` | the B0 ECO stage on A0's routed database and its change list |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | plan, interface specification, design review |
| `runs/` | run table, run records and layout pictures |
| `tests/` | inputs that the project's checks are seen to fail on |

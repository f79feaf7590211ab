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

## Status: not signed off; release 1.1 not yet built from a clean clone

**Neither revision is signed off.** The sign-off command passes A0 and B0
(SIGNOFF PASS), but the specification signs a revision off only when every
project check passes too, and one project target is missed in both: the
`l2_clk` skew at SS, 121.6 ps in A0 (run F07) and 122.0 ps in B0, which
keeps A0's tree (run F09), against 80 ps (project clock check). It stands
in `signoff/pending` after four attempts. The fourth
(`runs/f08_clock_tail.rst`) finds that only 16 of the 8,311 sinks lie
outside the fullest 80 ps window, and that neither the tree stage nor the
global route sees the leaf net that sets the late end; its one routed trial
(run F08) read 120.3 ps and failed two of the command's checks, so A0
keeps run F07's tree.

B0's data-net target is met: 0 pins over 100 ps at SS (run F09), where
release 1.0 had 2 at 105.7 ps. B0 is now an ECO among A0's wires: its
changes are routed alone, registers and clock gates keep their sizes, and a
second routed touch-up mends the first one's new nets
(`runs/f09_release.rst`).

The figures come from two runs. A0 is run F07: `make signoff` on a clean
clone of commit `10131ab`. Every A0 stage script but the layout picture's is still that commit's,
and make rebuilt none of them for run F09. B0 is run F09: `make b0-gds`,
the B0 sign-off and B0's own checks in run F07's build folder, with the
scripts of commit `357ff0f`. The `make signoff` of release 1.1 on a clean
clone (about 3 hours 10 minutes) has not been run to its end: it was started
and stopped at A0's detailed route, for want of session time. So release
1.1 is not made yet.

| revision | whole sign-off run | `--release` run |
|---|---|---|
| A0 | run F07: SIGNOFF PASS, 27 checks (lock not applicable in that clone) | run F07: SIGNOFF PASS, 29 checks (`runs/f07_release_a0.txt`) |
| B0 | run F09: SIGNOFF PASS, 29 checks, lock compared (`runs/f09_b0_signoff.txt`) | run F09: SIGNOFF PASS, 30 checks, record compared (`runs/f09_release_b0.txt`) |

| target | limit | A0 (run F07, commit `10131ab`) | B0 (run F09, commit `357ff0f`) |
|---|---|---|---|
| intake rate | 4 points a cycle | 4.000 (bench `test=workload`) | same RTL, 4.000 |
| wave issue | 8 cycles a wave | 8.000 | same RTL, 8.000 |
| wave-done to record | 5 cycles | 3 | same RTL, 3 |
| coverage | 90% of lines and branches | 100%, 100% | same RTL, 100%, 100% |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 in control | same RTL, same result |
| L2 clock, setup at SS | 1.111 ns, 35 ps uncertainty | +34.8 ps (TT +176.4, FF +220.5) | +32.8 ps (TT +176.2, FF +220.5) |
| hold at FF | met; 5 ps uncertainty in A0, 10 ps in B0 | +1.9 ps | +2.0 ps |
| shift mode | met | setup +329.5 ps at SS, hold +1.9 ps at FF | setup +330.7 ps, hold +2.0 ps |
| data-net transition | 150 ps in A0, 100 ps in B0 | 0 pins over 150 ps at every corner | 0 pins over 100 ps at SS (`make b0-check-data-slew`) |
| clock-pin transition at TT | 60 ps (the command's limit) | worst 55.4 ps | worst 55.4 ps |
| clock insertion at SS | 350 ps | 334.7 ps (`make check-clock`) | 335.1 ps |
| clock skew at SS | 80 ps | **121.6 ps, open** (`make check-clock`) | **122.0 ps, open** (A0's tree) |
| static IR drop | 3% a rail (aim 2.5%) | 1.67% VSS, 1.18% VDD | 1.67% VSS, 1.18% VDD |
| routing | clean, signal layers M2 to M7 | 0 router violations, 624,492 um of wire | 0 router violations, 624,492 um; 1,289 nets rerouted |
| DRC, LVS | clean | the command's `drc` and `lvs` checks pass; 87,935 markers of rules that the command does not judge | the same checks pass; 88,382 such markers |
| power | at 900 MHz on the workload | 78.77 mW | 78.97 mW |
| die area | at most 36,800 um2 (54% outline) | 36,782 um2, 241.32 x 152.42 um | the same outline (`frozen` check) |
| utilization | 54% | 54.4% | the same outline, 7,562.9 um2 of cells against A0's 7,505 |
| outline | 1.6:1, long edges north and south | 236.95 x 147.96 um core, 1.601 | the same |
| hold buffers | under 8% of cell area | 3.35% (`make check-hold`) | 3.45% |
| SLVT share | at most 28% of instances (aim 25%) | 2.4% (`make check-vt`) | 2.4% |
| instances touched by B0 | at most 3% | | 584 of 54,482 (1.07%, `make b0-check-touched`) |
| instances | about 48,000 planned | 37,763 synthesized, 49,111 routed standard cells without fill, taps and ties | 49,631 routed standard cells without fill, taps and ties |
| synthesized cells | at most 96,000 | 37,763 (`size` check) | the same netlist before the ECO |

The specification plans about 48,000 instances. The cell ceiling of the
limits is twice that, because synthesis settings alone move the count by
half.

The run records under `runs/` hold each class of violation and how it was
closed: `runs/runs.rst` lists every run. The power grid
(`runs/f02_ir_drop.rst`), the allocation loop (`runs/f02_setup_loop.rst`),
the clock tree (`runs/f02_clock_tree.rst`), routing
(`runs/f02_routing.rst`), shift hold (`runs/f02_shift_hold.rst`), the routed
repair (`runs/f03_routed_repair.rst`, `runs/f04_routed_repair.rst`), the
routed touch-up (`runs/f05_touchup.rst`), B0's ECO (`runs/f05_b0.rst`),
the rebuild from an empty folder (`runs/f06_rebuild.rst`), release 1.0
(`runs/f07_release.rst`), the clock tree's tail (`runs/f08_clock_tail.rst`)
and release 1.1 with B0 among A0's wires (`runs/f09_release.rst`). Short
excerpts of the sign-off output and the hand-off reports of run F07 are in
`runs/f07_*.txt`, and `runs/signoff.csv` holds the command's recorded
figures of both revisions from run F07.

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
clone of commit `fa1d007` beside the locked limits, with an empty `HOME`,
`.ci/run` took 5 minutes 10 seconds on 15 cores (exit 0) while B0's
release run and hand-off went on beside it.

`make signoff` rebuilds every result from a clean checkout to GDS and runs the
whole sign-off and the project's own checks on A0, then builds B0 from A0's
routed database (`make b0-gds`, `eco/b0.mk`) and runs the same on it; a miss
of an own check passes only when its key is listed in `signoff/pending`, and
`SIGNOFF_RECORD=1` renews `runs/signoff.csv`. Clone the repository inside
the workspace that holds the locked limits: the sign-off command compares
them only where it finds them, and printed `N/A lock` on run F07's A0 from
a clone outside it. In run F07, on a machine of 15 cores and 47 GB, it
took 2 hours 51 minutes (peak memory 28 GB, in a detailed route): A0's
final database after 1 hour 36 minutes (synthesis to the power grid 1.5
minutes, placement 8, the tree 4, global route with repair 8, the detailed
route 25.5 on 12 threads, the routed repair with its route of the whole
block 31.5, the routed touch-up with its route among the kept wires 18),
A0's sign-off in 27 minutes on 4 jobs beside B0's build, and B0's sign-off
and checks in 17 minutes. B0's build as it now is took 57 minutes in run
F09, 51 of them in its three routes among A0's wires, and its sign-off 12
minutes on 8 jobs. The
stages have their own targets (`make flow-eco`, `make flow-touchup`, `make
b0-gds`, `make b0-signoff`), and each is rebuilt only when the content of
its inputs changes.

`make handoff` (`flow/handoff.mk`, or `make handoff-a0` and `make
handoff-b0` alone) writes the hand-off views of A0 and B0 into
`build/handoff/A0` and `build/handoff/B0`, with their timing and interface
reports and B0's cell-change list (`doc/integration.rst`, section Views).
In run F07 each revision's views took 5 to 6 minutes on 2 or 3 jobs.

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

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

**Neither revision is signed off, and release 1.0 is not declared.** A0's
third full pass, run F03, was built from synthesis to GDS by the flow scripts
of commit `162cb94` (the stages up to the detailed route unchanged since
commit `1ccd746`, the power grid with the macros' halos lifted before it is
defined) and went through the whole `signoff run` with the configuration of
that commit: SIGNOFF FAIL (24 checks passed; `ir` and `slack` failed only on pending rows that run F03 closed, which are now removed, so the same run against the renewed `signoff/pending` lists only open rows; `clocks` and `electrical` open). B0, the ECO revision, was not built on run F03's
database (the session's time went to A0's routed repair), so it has no
figures; its stage (`eco/b0.tcl`) shares the routed repair's library and its
route, which in run F03 routed the whole block again (below). No `--release`
run was made, since A0 has open rows and B0 is not built. The RTL is frozen
at commit `d455a7a` (`rtl/`, `macros/` and `design.json` have not changed
since).

Open in A0 (each row of `signoff/pending`, with its figure and cause): hold
at FF (−9.7 ps on 48 endpoints, input ports into the intake registers) and in
shift mode (−3.0 ps at FF on one scan input), data-net transitions (559 pins
over 150 ps at SS), five register clock pins over 60 ps at TT, and clock skew
(116.1 ps against 80, project check). Closed in run F03: hold at SS and TT,
and static IR drop (the grid fix of run F02's record, now built: 1.67% on VSS and 1.18% on VDD against 3%, under the 2.5% aim).

The routed repair (`flow/eco.tcl`), which would close hold, transitions,
clock pins and most of the skew, is out of the path to fill. In run F03 it
brought setup at SS to +28.4 ps, hold at FF to +5.0 ps, pins over 100 ps from
2,702 to 21 and the clock spread to 70 ps (derated) before its route, and its
route ended with 0 violations, but only by routing the whole block again: the
router crashed routing the changed nets among the kept wires. The new route
lost setup on the allocation loop (−88.0 ps at SS) and, with the balancing's
delay on the macro clocks, hold at FF (−39.2 ps). The run record
(`runs/f03_routed_repair.rst`) has the figures and what the repair needs
before it goes back into the path.

| target | limit | A0 measured (F03) | A0 run | B0 measured | B0 run |
|---|---|---|---|---|---|
| intake rate | 4 points a cycle | 4.000 | bench `test=workload`, F03 | same RTL | none |
| wave issue | 8 cycles a wave | 8.000 | bench `test=workload`, F03 | same RTL | none |
| wave-done to record | 5 cycles | 3 | bench `test=workload`, F03 | same RTL | none |
| coverage | 90% of lines and branches | 100%, 100% | F03 | same RTL | none |
| mutants | 26 of 30, 14 of 20 in control | passes (`mutants` check; two survivors named in its notes) | F03 | same RTL | none |
| L2 clock, setup at SS | 1.111 ns, 35 ps uncertainty | met in every mode and corner (flow: +5.9 ps at SS) | F03 | not built | none |
| hold at FF | met; 5 ps uncertainty (A0), 10 ps (B0) | −9.7 ps, 48 endpoints, **open** (shift −3.0 ps, 2 endpoints; SS and TT met) | F03 | not built | none |
| data-net transition | 150 ps (A0), 100 ps (B0) | 559 pins over 150 ps at SS, worst 416 ps, **open** | F03 | not built | none |
| clock-pin transition at TT | 60 ps (command's limit) | 5 pins, worst 135.1 ps, **open** | F03 | not built | none |
| clock insertion at SS | 350 ps | 330.7 ps | F03, `make check-clock` | not built | none |
| clock skew at SS | 80 ps | 116.1 ps, **open** | F03, `make check-clock` | not built | none |
| static IR drop | 3% per rail (aim 2.5%) | 1.67% VSS, 1.18% VDD, met | F03 | not built | none |
| routing | clean, signal layers M2 to M7 | 0 router violations, no opens or shorts, 633,084 um of wire | F03 | not built | none |
| DRC, LVS | clean | clean on the 80 of 400 windows that the deck ran on; 86,634 markers in 18 rules that the command does not judge (LVS by tracing metal to pins) | F03 | not built | none |
| power | at 900 MHz on the workload | 78.5 mW | F03 | not built | none |
| die area | at most 36,800 um2 (54% outline) | 36,782 um2, 241.32 x 152.42 um | F03 | same outline | none |
| utilization | 54% | 54.0% (project check) | F03 | not built | none |
| outline | 1.6:1, long edges north and south | 236.95 x 147.96 um core, aspect 1.601 | F03 | same outline | none |
| hold buffers | under 8% of cell area | 3.21% | F03 | not built | none |
| SLVT share | at most 28% of instances (aim 25%) | 2.2% | F03 | not built | none |
| instances touched by B0 | at most 3% | none | | not built | none |
| instances | about 48,000 planned | 37,774 synthesized cells at W = 48, 48,583 routed standard cells | R01, F03 | not built | none |
| synthesized cells | at most 96,000 (twice the planned size) | passes (`size` check) | F03 | same netlist | none |

The specification plans about 48,000 instances. The cell ceiling of the limits
is twice that, because synthesis settings alone move the count by half.

The run records hold each class of violation: `runs/f02_ir_drop.rst` (the
power grid), `runs/f02_setup_loop.rst` (the allocation loop, with
`runs/loop_breakdown.txt` and `runs/loop_f01.png`), `runs/f02_clock_tree.rst`,
`runs/f02_routing.rst`, `runs/f02_shift_hold.rst`, `runs/f02_signoff.rst`, and
`runs/f03_routed_repair.rst` (run F03's stages, the routed repair and its
route, and run F03's sign-off).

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
clone of commit `1ccd746` (the CI inputs are unchanged since) it took 12
minutes 13 seconds on 15 cores, beside run F03's flow.

`make signoff` rebuilds every result from a clean checkout to GDS and runs the
whole sign-off and the project's own checks on A0, then builds B0 from A0's
routed database (`make b0-gds`, `eco/b0.mk`) and runs the same on it; a miss
of an own check passes only when its key is listed in `signoff/pending`, and
`SIGNOFF_RECORD=1` renews `runs/signoff.csv`. For run F03 the flow took
about two hours from an empty build folder on 15 cores (synthesis to the
power grid 4 minutes, placement 13, the tree 5, global route with repair 18,
the detailed route 66 minutes on 12 threads, capped at five passes after the
first by `DETAIL_ROUTE_PASSES`), and the sign-off run 29 minutes.
`make signoff` was not run as one command in this state: run F03's stages were
run through `make flow-final` in an empty build folder, and the command and
the own checks were run by hand as `scripts/signoff_all.sh` runs them for A0;
B0's stage has not completed on any database since run F01's. `make handoff` (`flow/handoff.mk`) writes the hand-off views of A0
and B0; it needs B0 and was not run.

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

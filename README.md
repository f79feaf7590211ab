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

![Placed design](runs/placed.png)

## Status

This revision (A0) is **not signed off**, and the RTL is not frozen yet. The
RTL passes every bench run against the reference model, with full line and
branch coverage and the mutant bars met. The design is placed with setup met
at SS. The first clock tree misses its insertion and skew limits, and routing,
GDS and the full sign-off run are open. The open items are listed in
`signoff/pending`. Figures are from commit `693e5e6` or earlier, as each
run record in `runs/` states.

| target | limit | measured | run |
|---|---|---|---|
| intake rate | 4 points a cycle | 4.000 | bench `test=workload` |
| wave issue | 8 cycles a wave | 8.000 | bench `test=workload` |
| wave-done to record | 5 cycles | 3 | bench `test=workload` |
| coverage | 90% of lines and branches | 100%, 100% | `make coverage` |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | `make mutants` |
| L2 clock, setup at SS | 1.111 ns, 35 ps uncertainty | WNS +121 ps placed | P03 |
| allocation loop at SS | within 5% of the period | +246 ps slack placed | P03 |
| data-net transition | 100 ps (B0), 150 ps (A0) | 100.7 ps worst placed | P03 |
| utilization | 54% | 52.2% placed | P03 |
| outline | 1.6:1, long edges north and south | 237 x 148.1 um core | P03 |
| cells | about 48,000 planned | 37,774 synthesized, 42,722 placed | R01, P03 |
| size check | 1.5 times the locked 96,000 | 34,228 logic cells, passes | `signoff --only size` |
| clock insertion at SS | 350 ps | 401 ps, **open** | C01 |
| clock skew at SS | 80 ps | 127 ps, **open** | C01 |
| hold buffers | under 8% of cell area | 5.6% | C01 |
| SLVT share | 28% of instances | 3.5% | C01 |
| hold at FF | met | −1.1 ps after the tree, **open** | C01 |
| static IR drop | 3% per rail | not run | |
| DRC, LVS | clean | not run | |

The planned size of 48,000 instances was corrected to the measured count
(run R01): the described units come to about 38,000 synthesized cells at the
largest window, and no logic is added to reach a size. The locked limits give
the planned size as 96,000 cells, twice the specification's figure; this is
listed as a fault of the locked file, not changed here.

## Using the repository

The test command, which CI runs, is:

    make ci

It runs `signoff` on the lock, the design description, the bench, coverage,
mutants and the locked goals, and beside it the flow through placement with its
constraint, macro and supply checks, `signoff run --early` on the placed
database, and the floorplan and scan check. It took 23 minutes on 15
cores. `make signoff` rebuilds every result from a clean checkout to GDS and
runs the whole sign-off and the project's own checks (`make checks`); a miss of
an own check passes only when its key is listed in `signoff/pending`.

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
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one a stage, and their make rules |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | plan, interface specification, design review |
| `runs/` | run table, run records and layout pictures |
| `tests/` | inputs that the project's checks are seen to fail on |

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

This revision (A0) is **not signed off**. The RTL passes every bench run
against the reference model, and the design is placed with timing met at SS.
Clock tree, routing, GDS and the full sign-off run are open.

| target | limit | measured | run |
|---|---|---|---|
| intake rate | 4 points a cycle | 4.000 | bench `test=workload` (P02) |
| wave issue | 8 cycles a wave | 8.000 | bench `test=workload` (P02) |
| wave-done to record | 5 cycles | 3 | bench `test=workload` (P02) |
| L2 clock, setup at SS placed | 1.111 ns, 35 ps uncertainty | WNS +112 ps | P02 |
| allocation loop at SS placed | within 5% of the period | +272 ps slack | P02 |
| data-net transition | 100 ps (B0), 150 ps (A0) | 95 ps worst | P02 |
| utilization | 54% | 54.9% placed | P02 |
| outline | 1.6:1, long edges north and south | see runs/ | P02 |
| cells | about 48,000 planned | 37,774 synthesized, 42,795 placed | R01, P02 |
| clock insertion, skew | 350 ps, 80 ps | open | |
| hold at FF, hold buffers | met, under 8% of cell area | open | |
| SLVT share | 28% of instances | open | |
| static IR drop | 3% per rail | open | |
| DRC, LVS | clean | open | |

Figures come from the runs named in `runs/`; each record there names its
commit.

## Using the repository

The test command, which CI runs, is:

    make ci

It runs `signoff` on the lock, the design description, the bench, coverage
and mutants, then the flow through placement with its constraint, macro and
supply checks, `signoff run --early` on the placed database, and the
floorplan and scan check. `make signoff` rebuilds every result from a clean
checkout and runs the whole sign-off.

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

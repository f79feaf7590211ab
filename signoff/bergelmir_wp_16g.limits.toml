# Bergelmir-WP 16 Gb/s grade sign-off limits, from the specification
kind = "block"
kit = "asap7"
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# the macro powers at 900 MHz scaled to 1.000 GHz, rounded up
macro_mw.fakeram_256x128 = 1.556
macro_mw.fakeregfile_128x64 = 1.000
macro_mw.fakeram7_64x256 = 1.334

[timing]
max_slew_ns = 0.150
max_delay_ns = 1.0

# functional mode
[[timing.clock]]
name = "l2_clk"
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.005, 0.120]

# scan shift mode
[[timing.clock]]
name = "l2_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "cfg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.120]

# west edge: intake and wave-done
[[timing.port]]
name = "vf_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "wd_*"
modes = ["func"]
input_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# north edge: wave beats
[[timing.port]]
name = "sl_*"
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# east edge: patch records
[[timing.port]]
name = "ts_*"
modes = ["func"]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# south edge: AHB-Lite
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# scan ports in shift
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# clock ports
[[timing.port]]
name = "*_clk"
driver = "BUFx4_ASAP7_75t_L"

# every other port and mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[goal]]
figure = "bench_points_per_cycle"
min = 4.0

[[goal]]
figure = "bench_cycles_per_wave"
max = 8.0

[[goal]]
figure = "bench_done_to_record_cycles"
max = 5

# A0's outline: 1.6:1 at 54% utilization of the routed cells, taps and macros
[[goal]]
figure = "die_area_um2"
max = 36800

# Bergelmir-WP 16 Gb/s grade: the frozen RTL with l2_clk at 1.000 GHz
include = ["signoff/bergelmir_wp_16g.limits.toml", "signoff/power_sources.toml"]
design = "design_16g.json"
# The flat design has 45,000 to 50,000 cells, so every tool gets three times its time-out.
patience = 3

# The grade's build folder and the database judged
# CI places in its own folder and judges the placed database. The grade's power grid is A0's, from the
# same script, so it takes A0's supply feed points.
[vars]
flow = "build/g16"
database = "build/g16/final.odb"

[files]
synth = "$flow/synth.v"
odb = "$database"
gds = "$flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/g16_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/g16_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[crossing]]
scheme = "reset"
from = ["l2_rst_n"]
modes = ["func"]
reason = "the shader engine's L2 reset, asserted asynchronously and released through the reset synchronizer"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched into chains after placement"

[[crossing]]
scheme = "synchroniser"
from = ["link_request", "link_acknowledge", "cfg_reset_q"]
reason = "the configuration link's request and acknowledge, and the registered configuration reset, each cross through a two-stage synchronizer (names as the flattened netlist gives the registers)"

[[crossing]]
scheme = "qualified"
from = ["link_word*", "u_config_l2.word_*", "snapshot_taken", "snapshot_counters*"]
reason = "the link word is held while the request is high, and the returned snapshot while the acknowledge is high, so each is read only under its synchronized handshake"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave tells NONSEQ and SEQ apart from IDLE and BUSY by bit 1 alone"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from cfg_clk to l2_clk, transparent while the clock is low, added by scan stitching"

# Scan ports in the functional mode
# The specification gives the scan ports no budget, since scan_en holds every flop on D in this
# mode. The chains' ends are still timed like the other south-edge ports, half the period outside,
# 0.500 ns at the grade's 1.000 GHz.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.500]
load_ff = 4

# Tap and end cells

source flow/platform.tcl
read_db $build/pins.odb

# Insert taps every 25 um
# The kit wants every cell within 30 um of a tap along both wells. The 2 um halo cuts the rows
# back from the macro edges, which is the keep-out that placement then sees.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 2.16 -halo_width_y 2.16

write_stage taps

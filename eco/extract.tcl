# Parasitic extraction

source flow/platform.tcl
source flow/finish.tcl
read_db $::env(EXTRACT_DB)

# Name nets apart from instances, as the routed repair does before it reads the SPEF
# The extraction's internal nodes of a net named like an instance read back as that instance's
# pins (STA-1652 on the clock stage's delay nets), which loses their wires. A final database is
# named apart already.
puts "extract: [name_nets_apart] nets renamed apart from instances"

# Extract with the platform's rules
# This runs in a session of its own and writes no database, because extract_parasitics drops the
# router's patches from the database it reads.
define_process_corner -ext_model_index 0 $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file mkdir [file dirname $::env(EXTRACT_SPEF)]
write_spef $::env(EXTRACT_SPEF).part
file rename -force $::env(EXTRACT_SPEF).part $::env(EXTRACT_SPEF)
puts "extract: $::env(EXTRACT_SPEF)"

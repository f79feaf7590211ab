# Floating supply pin for the CI checks

read_db $::env(FLOOR_DB)
set block [ord::get_db_block]

# Disconnect the supply of the first buffer
foreach inst [$block getInsts] {
    if {[string match BUF* [[$inst getMaster] getName]]} {
        [$inst findITerm VDD] disconnect
        puts "disconnected [$inst getName]/VDD"
        break
    }
}

write_db $::env(BAD_DB)

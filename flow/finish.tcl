# Fill and net names of a routed layout, shared by the flow's fill stage and the B0 stage

# Fill the rows
# Plain fillers only, since decap cells placed after routing can break spacing to the wires. Each
# threshold flavour has its own fillers, so that a gap beside an SLVT or RVT cell keeps its implant.
proc fill_rows {} {
    filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
        FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
    global_connect
    check_placement -verbose
}

# Name nets apart from instances
# The clock stage names each delay buffer and its output net alike, which a netlist reader takes
# as one name for a cell and a wire. Such nets get a _net suffix. Gives the count renamed.
proc name_nets_apart {} {
    set block [ord::get_db_block]
    set renamed 0
    foreach net [$block getNets] {
        if {[$block findInst [$net getName]] ne "NULL"} {
            $net rename "[$net getName]_net"
            incr renamed
        }
    }
    return $renamed
}

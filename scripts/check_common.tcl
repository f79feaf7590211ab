# Common steps of the layout checks

set check_failures {}

# Print one judged item
proc check_result {key ok message} {
    global check_failures
    if {$ok} {
        puts "pass  $key: $message"
    } else {
        puts "FAIL  $key: $message"
        lappend check_failures $key
    }
}

# Print the verdict and leave
proc check_finish {name} {
    global check_failures
    if {[llength $check_failures]} {
        puts "$name: FAIL ([join [lsort -unique $check_failures] {, }])"
        exit 1
    }
    puts "$name: PASS"
    exit 0
}

# Read the database that CHECK_DB names
proc check_read_database {name keys} {
    if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
        set path [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "(CHECK_DB unset)"}]
        foreach key $keys {
            check_result $key 0 "database $path is missing"
        }
        check_finish $name
    }
    puts "reading $::env(CHECK_DB)"
    read_db $::env(CHECK_DB)
    return [ord::get_db_block]
}

# Tell fill, decap and tap cells from the rest
# ASAP7 gives FILLER and DECAP cells the LEF class CORE SPACER and TAPCELL the class CORE WELLTAP.
proc check_is_spacer {master} {
    expr {[$master getType] eq "CORE_SPACER"}
}
proc check_is_tap {master} {
    expr {[$master getType] eq "CORE_WELLTAP"}
}

# Give a master's area in um2
proc check_area {master} {
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

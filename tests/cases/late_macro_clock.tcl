# Database with one macro clocked late for the clock tree check

read_db $::env(BASE_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set buffer [$db findMaster BUFx2_ASAP7_75t_L]
set stages 8

# Find the first macro clock pin
set target ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk rclk}} {
            set target $iterm
            break
        }
    }
    if {$target ne ""} {
        break
    }
}
if {$target eq ""} {
    error "no macro clock pin found"
}

# Put a string of buffers in front of it
# Eight small buffers add well over 80 ps at the slow corner.
set inst [$target getInst]
lassign [$inst getLocation] x y
set net [$target getNet]
$target disconnect
for {set stage 0} {$stage < $stages} {incr stage} {
    set cell [odb::dbInst_create $block $buffer late_clock_$stage]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block late_clock_net_$stage]
    [$cell findITerm Y] connect $net
}
$target connect $net
puts "late macro clock: $stages buffers in front of [$inst getName]/[[$target getMTerm] getName]"

write_db $::env(BAD_DB)

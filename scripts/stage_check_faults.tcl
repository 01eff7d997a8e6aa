# Stage checks on planted faults

source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] .. flow checks.tcl]

set faults $::env(FAULT_FOLDER)
set good_sdc $::env(SDC_FILE)
set missed 0

# Run one check on a fault, which must stop it with the expected message
proc expect_stop {name pattern body} {
    global missed
    if {[catch {uplevel 1 $body} message]} {
        if {[regexp $pattern $message]} {
            puts "stage_check: $name caught, $message"
        } else {
            puts "stage_check: $name stopped for another reason, $message"
            incr missed
        }
    } else {
        puts "stage_check: $name passed"
        incr missed
    }
}

# Output left without a delay, read first because constraints only add up
set ::env(SDC_FILE) [file join $faults stage_untimed.sdc]
expect_stop untimed_output {untimed: .*apb_p} read_checked_constraints

# Constraint that names a missing port
set ::env(SDC_FILE) [file join $faults stage_unmatched.sdc]
expect_stop unmatched_constraint {matches nothing} read_checked_constraints

# Good constraints, macros and supplies, so that each fault is the only change
set ::env(SDC_FILE) $good_sdc
read_checked_constraints
check_macros
check_supplies

# Macro turned, then macro moved onto another of its size
set block [ord::get_db_block]
set first ""
set second ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach other [$block getInsts] {
        if {$other ne $inst && [$other getMaster] eq [$inst getMaster]} {
            set first $inst
            set second $other
        }
    }
    if {$first ne ""} break
}
set orient [$first getOrient]
set status [$first getPlacementStatus]
$first setPlacementStatus PLACED
$first setOrient R90
$first setPlacementStatus $status
expect_stop turned_macro {rotated} check_macros
$first setPlacementStatus PLACED
$first setOrient $orient
lassign [$first getOrigin] x y
$first setOrigin {*}[$second getOrigin]
$first setPlacementStatus $status
expect_stop overlapping_macro {overlaps} check_macros
$first setPlacementStatus PLACED
$first setOrigin $x $y
$first setPlacementStatus $status
check_macros

# Supply pin of one cell cut from its net
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cut {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "POWER" && [$iterm getNet] ne "NULL"} {
            set cut $iterm
            break
        }
    }
    if {$cut ne ""} break
}
set supply [$cut getNet]
$cut disconnect
expect_stop cut_supply {unconnected} check_supplies
$cut connect $supply

# Spare flop held by a tie cell, which the constraint check leaves out and counts, then the same flop with
# its clock pin on the clock net, which must stop it
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] spare_fault_tielo]
set flop [odb::dbInst_create $block [[ord::get_db] findMaster $scan_master] spare_fault_flop]
set low [odb::dbNet_create $block spare_fault_low]
[$tie findITerm L_LO] connect $low
foreach iterm [$flop getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm connect $low
    }
}
tee -variable spare_log read_checked_constraints
if {![regexp {check: 1 spare flops left untimed} $spare_log]} {
    puts "stage_check: held_spare_flop was not counted"
    incr missed
} else {
    puts "stage_check: held_spare_flop passed and was counted"
}
set clock_pin [$flop findITerm CLK]
$clock_pin disconnect
$clock_pin connect [[$block findBTerm clk] getNet]
expect_stop clocked_spare_flop {spare flop spare_fault_flop has its clock pin on net clk} read_checked_constraints
odb::dbInst_destroy $flop
odb::dbInst_destroy $tie
odb::dbNet_destroy $low
read_checked_constraints

# Verdict
if {$missed} {
    puts "stage_check: FAIL, $missed planted faults not caught"
    exit 1
}
puts "stage_check: PASS, every planted fault caught"

# Aquifer-DCF fixed 125 MHz revision: timing round

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] fix125_common.tcl]
hold_frozen_cells
read_input_parasitics
report_corner_slack

# Take the fill out, so that new and larger cells find room beside their nets
remove_fillers

# Repair setup on the slow corner's extracted wires, then hold on the fast corner's, by sizing and buffering,
# as release 1.0's round does
foreach {corner eco_skip_hold} {slow 1 fast 0} {
    set eco_rules $::env(ECO_RULES_STEM)_$corner.rules
    source $::env(ECO_REPAIR_HOOK)
}
extract_parasitics -ext_model_file $::env(ECO_RULES_STEM)_slow.rules

# Sign-off reads the allocator's paths into the slot marks about 0.055 ns worse than the flow's extraction
# (0.0205 against 0.075 ns on the 125 MHz layout), so the repair above, which aims at 0.05 ns on the flow's
# wires, leaves them while they decide sign-off's worst slack, and the patch's new wires beside them cost
# 1.4 ps there. Size up each gate of the worst such path where that gains on those paths and loses nowhere
# else.
set mark_ends [get_pins u_window.u_allocator.slot_mark*/D]
proc worst_slack {scene side args} {
    set paths [find_timing_paths -scenes $scene -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
    expr {[llength $paths] ? [[lindex $paths 0] slack] * 1e9 : 1e9}
}
proc worst_setup {args} {
    worst_slack slow max {*}$args
}
proc worst_hold {} {
    worst_slack fast min
}
set mark_worst [worst_setup -to $mark_ends]
set other_worst [worst_setup]
set hold_worst [worst_hold]
puts [format "fix125: slot marks %.4f ns, design %.4f ns, hold %.4f ns before sizing" $mark_worst $other_worst $hold_worst]

# Cells of each row, so that a larger gate is taken only where it fits in its place beside its neighbours:
# a gate that has to move for its size loses on its new wires what it gains
set row_cells [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM}} {
        continue
    }
    set box [$inst getBBox]
    dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
proc fits_in_place {inst master} {
    set box [$inst getBBox]
    set right [expr {[$box xMin] + [[[ord::get_db] findMaster $master] getWidth]}]
    foreach other [dict get $::row_cells [$box yMin]] {
        lassign $other left other_right neighbour
        if {$neighbour ne $inst && $left < $right && $other_right > [$box xMin]} {
            return 0
        }
    }
    expr {$right <= [[[ord::get_db_block] getCoreArea] xMax]}
}

set sizes [dict create]
foreach point [[lindex [find_timing_paths -scenes slow -path_delay max -to $mark_ends] 0] points] {
    set pin [$point pin]
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
        continue
    }
    set cell [$pin instance]
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if {[$inst isDoNotTouch] || ![regexp {^(sg13g2_\w+)_(\d+)$} [[$inst getMaster] getName] -> family drive]} {
        continue
    }
    set kept ${family}_$drive
    set larger_cells [lsort -unique -dictionary [lmap lib_cell [get_lib_cells */${family}_*] {get_property $lib_cell name}]]
    foreach larger $larger_cells {
        if {![regexp "^${family}_(\\d+)\$" $larger -> larger_drive] || $larger_drive <= $drive || ![fits_in_place $inst $larger]} {
            continue
        }
        replace_cell $cell [lindex [get_lib_cells */$larger] 0]
        set mark [worst_setup -to $mark_ends]
        if {$mark > $mark_worst && min($mark, [worst_setup]) >= min($mark_worst, $other_worst) && [worst_hold] >= min($hold_worst, 0.05)} {
            set mark_worst $mark
            set kept $larger
        }
    }
    replace_cell $cell [lindex [get_lib_cells */$kept] 0]
    if {$kept ne "${family}_$drive"} {
        dict set sizes [$inst getName] [list ${family}_$drive $kept]
    }
}
puts [format "fix125: slot marks %.4f ns, design %.4f ns after sizing %d gates" $mark_worst [worst_setup] [dict size $sizes]]

# Size the chosen gates again with the global router following, legalize them with every other cell held,
# and route their nets again
dict for {name change} $sizes {
    replace_cell [get_cells $name] [lindex [get_lib_cells */[lindex $change 0]] 0]
}
if {[dict size $sizes]} {
    start_incremental_route
    set resized {}
    set nets {}
    dict for {name change} $sizes {
        replace_cell [get_cells $name] [lindex [get_lib_cells */[lindex $change 1]] 0]
        puts "fix125: $name sized from [lindex $change 0] to [lindex $change 1]"
        set inst [[ord::get_db_block] findInst $name]
        lappend resized $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
    legalize_alone $resized
    route_again [lsort -unique $nets] round1
}
check_antennas -report_file $::env(FLOW_REPORTS)/fix125_round1_antenna.rpt

write_round $::env(STAGE_OUTPUT)

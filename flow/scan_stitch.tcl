# Aquifer-DCF scan stitch

source [file join [file dirname [info script]] load.tcl]
set block [ord::get_db_block]

# Follow a clock pin back through clock gates and buffers to its port
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set inputs {}
            foreach candidate [$inst getITerms] {
                if {[$candidate isInputSignal]} {
                    lappend inputs $candidate
                }
            }
            if {[llength $inputs] != 1} {
                return ""
            }
            set input [lindex $inputs 0]
        }
        set net [$input getNet]
    }
    return ""
}

# Remove a net that nothing reads, with the cells that drove only it
proc remove_unread {net} {
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        set drivers {}
        set read 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            } else {
                set read 1
            }
        }
        if {$read} continue
        foreach inst $drivers {
            set outputs 0
            set inputs {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    incr outputs
                } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend inputs [$iterm getNet]
                }
            }
            if {$outputs > 1} continue
            odb::dbInst_destroy $inst
            lappend pending {*}$inputs
        }
        if {[llength [$net getITerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
}

# Tell a synchronizer's first stage by its name
proc synchronizer_stage {inst} {
    foreach pattern $::synchronizer_first_stages {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

# Sort the flops of each clock by domain
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $scan_master} continue
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $scan_chains $port]} {
        error "[$inst getName] is clocked from '$port', which has no scan chain"
    }
    dict lappend flops $port $inst
}

# Order each domain's flops in strips across the die, then cut the order into its chains
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set report [open $::env(FLOW_REPORTS)/scan_chains.rpt w]
dict for {port chains} $scan_chains {
    if {![dict exists $flops $port]} {
        error "no flop is clocked from $port"
    }
    set keyed {}
    foreach inst [dict get $flops $port] {
        lassign [$inst getLocation] x y
        set strip [expr {int($y / ($scan_strip * $dbu))}]
        set along [expr {$strip % 2 ? -$x : $x}]
        lappend keyed [list $strip $along $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    set count [llength $ordered]
    set chain_count [llength $chains]
    for {set index 0} {$index < $chain_count} {incr index} {
        set chain [lindex $chains $index]
        set first [expr {$index * $count / $chain_count}]
        set last [expr {($index + 1) * $count / $chain_count - 1}]
        set members [lrange $ordered $first $last]

        # Move the last flop that is no synchronizer's first stage to the chain's end, past any that are
        set end [expr {[llength $members] - 1}]
        set last $end
        while {$last > 0 && [synchronizer_stage [lindex $members $last]]} {
            incr last -1
        }
        if {$last < $end} {
            set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]
        }
        foreach pattern $synchronizer_first_stages {
            if {[string match $pattern [[lindex $members end] getName]]} {
                error "scan chain $chain ends on the synchronizer stage [[lindex $members end] getName]"
            }
        }

        # Connect scan_in, flop to flop, and scan_out
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
            error "scan ports of chain $chain are missing"
        }
        set previous [$scan_in getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
            $scan_in connect $previous
        }
        foreach inst $members {
            set data [$inst findITerm SCD]
            $data disconnect
            $data connect $previous
            set previous [[$inst findITerm Q] getNet]
        }

        # Move scan_out from its tie-off to the chain's end, and remove the tie-off
        set tied [$scan_out getNet]
        $scan_out disconnect
        $scan_out connect $previous
        remove_unread $tied

        puts $report [format "chain %d clock %s flops %d first %s last %s" $chain $port [llength $members] \
            [[lindex $members 0] getName] [[lindex $members end] getName]]
        puts [format "scan: chain %d on %s, %d flops" $chain $port [llength $members]]
    }
}
close $report

# Save
write_db $::env(STAGE_OUTPUT)

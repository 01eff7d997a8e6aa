# Aquifer-DCF hand-off budgets against the block's own constraints

proc fail {message} {
    puts "handoff_budgets: FAIL $message"
    exit 1
}

foreach name {HANDOFF_LOAD HANDOFF_CORNER HANDOFF_DATABASE HANDOFF_SPEF HANDOFF_SDC HANDOFF_MODE_SDC HANDOFF_PERIOD HANDOFF_TOLERANCE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach name {HANDOFF_LOAD HANDOFF_DATABASE HANDOFF_SPEF HANDOFF_SDC HANDOFF_MODE_SDC} {
    if {![file readable $::env($name)]} {
        fail "cannot read $name $::env($name)"
    }
}
source $::env(HANDOFF_LOAD)
read_db $::env(HANDOFF_DATABASE)
read_spef $::env(HANDOFF_SPEF)
set mode [file rootname [file tail $::env(HANDOFF_MODE_SDC)]]
set tolerance $::env(HANDOFF_TOLERANCE)

# Worst setup and hold slack at every port that is not a clock, as "port setup hold"
proc port_slacks {} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set slacks {}
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        if {$name ni $clock_ports} {
            dict set slacks $name [list [get_property $port slack_max] [get_property $port slack_min]]
        }
    }
    return $slacks
}

# Time the hand-off constraints first, then the block's own, whose port delays count from a register's clock pin
read_sdc $::env(HANDOFF_SDC)
set handoff [port_slacks]
set clk_period $::env(HANDOFF_PERIOD)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
set_propagated_clock [all_clocks]
set own [port_slacks]

# The hand-off budgets may show less slack than the block's own, by the tolerance at most, because taken from
# the clock port they lose the credit for the clock tree that a path shares with the reference register. They
# may show more only by the rounding of their delays and the reference register's distance from the mean.
set allowance 0.005
set faults {}
set below {setup {0.0 -} hold {0.0 -}}
set above {setup {0.0 -} hold {0.0 -}}
set count 0
dict for {port figures} $own {
    if {![dict exists $handoff $port]} {
        lappend faults "$port is not timed with the hand-off constraints"
        continue
    }
    foreach side {setup hold} own_value $figures handoff_value [dict get $handoff $port] {
        if {$own_value eq "INF" || $handoff_value eq "INF"} {
            if {$own_value ne $handoff_value} {
                lappend faults "$port $side slack $handoff_value with the hand-off constraints, $own_value with the block's own"
            }
            continue
        }
        set difference [expr {$handoff_value - $own_value}]
        if {$difference > $allowance || $difference < -$tolerance} {
            lappend faults [format "%s %s slack %.3f ns with the hand-off constraints, %.3f ns with the block's own" $port $side $handoff_value $own_value]
        }
        if {$difference < [lindex [dict get $below $side] 0]} {
            dict set below $side [list $difference $port]
        }
        if {$difference > [lindex [dict get $above $side] 0]} {
            dict set above $side [list $difference $port]
        }
    }
    incr count
}
set corner_name $handoff_corner_name
foreach side {setup hold} {
    lassign [dict get $below $side] lower lower_port
    lassign [dict get $above $side] higher higher_port
    set text [format "handoff_budgets: %s %s: %s slack down to %.3f ns below the block's own at %s" $mode $corner_name $side [expr {-$lower}] $lower_port]
    if {$higher_port ne "-"} {
        append text [format ", up to %.3f ns above at %s" $higher $higher_port]
    }
    puts $text
}
if {[llength $faults]} {
    foreach fault $faults {
        puts "handoff_budgets: FAIL $mode $corner_name: $fault"
    }
    puts "handoff_budgets: FAIL $mode $corner_name: [llength $faults] port figures outside $tolerance ns below to $allowance ns above the block's own"
    exit 1
}
puts "handoff_budgets: PASS $mode $corner_name: $count ports within $tolerance ns below to $allowance ns above the block's own slack"

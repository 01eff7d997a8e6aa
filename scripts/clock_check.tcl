# Aquifer-DCF clock insertion and skew check

proc fail {message} {
    puts "clock_check: FAIL $message"
    exit 1
}

# Read the settings and the views of the corner
foreach name {CLOCK_SETTINGS CLOCK_DEF CLOCK_SDC CLOCK_CORNER CLOCK_NAME CLOCK_INSERTION_LIMIT CLOCK_SKEW_LIMIT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach name {CLOCK_SETTINGS CLOCK_DEF CLOCK_SDC} {
    if {![file readable $::env($name)]} {
        fail "cannot read $name $::env($name)"
    }
}
source $::env(CLOCK_SETTINGS)
set corner_name $::env(CLOCK_CORNER)
switch $corner_name {
    slow {
        set liberties [list $cell_liberty {*}$macro_liberties]
    }
    typical {
        set liberties [list $typical_cell_liberty {*}$typical_macro_liberties]
    }
    fast {
        set liberties [list $fast_cell_liberty {*}$fast_macro_liberties]
    }
    default {
        fail "unknown corner $corner_name"
    }
}
foreach liberty $liberties {
    read_liberty $liberty
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(CLOCK_DEF)
if {[ord::get_db_block] eq "NULL"} {
    fail "no design in $::env(CLOCK_DEF)"
}

# Time the built tree from extracted or estimated wires
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    if {![file readable $::env(CLOCK_SPEF)]} {
        fail "cannot read CLOCK_SPEF $::env(CLOCK_SPEF)"
    }
    read_spef $::env(CLOCK_SPEF)
    set wires "extracted wires of [file tail $::env(CLOCK_SPEF)]"
} else {
    source $rc_settings
    estimate_parasitics -placement
    set wires "wires estimated from the placement"
}
puts "clock_check: $corner_name: [file tail $::env(CLOCK_DEF)], $wires"
report_worst_slack -max -digits 3

# Take each sink's arrival midway between its early and late arrival, so that the derates cancel
set clock [get_clocks $::env(CLOCK_NAME)]
if {[llength $clock] != 1} {
    fail "no clock $::env(CLOCK_NAME)"
}
set sinks [all_registers -clock_pins -rise_clock $clock]
if {[llength $sinks] == 0} {
    fail "clock $::env(CLOCK_NAME) reaches no sink"
}
set count 0
set macro_count 0
set latest -1e9
set earliest 1e9
foreach pin $sinks {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
        fail "no clock arrival at [get_full_name $pin]"
    }
    set arrival [expr {($late + $early) / 2.0}]
    if {$arrival > $latest} {
        set latest $arrival
        set latest_pin [get_full_name $pin]
    }
    if {$arrival < $earliest} {
        set earliest $arrival
        set earliest_pin [get_full_name $pin]
    }
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
        puts [format "clock_check: %s: macro clock pin %s at %.3f ns" $corner_name [get_full_name $pin] $arrival]
        incr macro_count
    }
    incr count
}
set skew [expr {$latest - $earliest}]
puts [format "clock_check: %s: %d sinks of %s, %d of them macro clock pins" $corner_name $count $::env(CLOCK_NAME) $macro_count]
puts [format "clock_check: %s: latest %.3f ns at %s" $corner_name $latest $latest_pin]
puts [format "clock_check: %s: earliest %.3f ns at %s" $corner_name $earliest $earliest_pin]

# Hold insertion to its limit at the slow corner, and skew at every corner
set failures 0
if {$corner_name eq "slow"} {
    if {$latest > $::env(CLOCK_INSERTION_LIMIT)} {
        puts [format "clock_check: FAIL %s: insertion %.3f ns over %.3f ns" $corner_name $latest $::env(CLOCK_INSERTION_LIMIT)]
        incr failures
    } else {
        puts [format "clock_check: ok   %s: insertion %.3f ns within %.3f ns" $corner_name $latest $::env(CLOCK_INSERTION_LIMIT)]
    }
}
if {$skew > $::env(CLOCK_SKEW_LIMIT)} {
    puts [format "clock_check: FAIL %s: skew %.3f ns over %.3f ns" $corner_name $skew $::env(CLOCK_SKEW_LIMIT)]
    incr failures
} else {
    puts [format "clock_check: ok   %s: skew %.3f ns within %.3f ns" $corner_name $skew $::env(CLOCK_SKEW_LIMIT)]
}
if {$failures} {
    exit 1
}
puts "clock_check: PASS $corner_name"

# Scan chain trace of a flat netlist

# usage: tclsh scan_chains.tcl NETLIST CHAINS SCAN_CELL LENGTHS_OUT ORDER_OUT [STITCH_REPORT]
lassign $argv netlist chain_count scan_cell lengths_file order_file stitch_report
set output_pins {Q Q_N X Y GCLK L_HI L_LO A_DOUT}

# Strip the escape of a name
proc net_name {text} {
    set text [string trim $text]
    if {[string index $text 0] eq "\\"} {
        set text [string range $text 1 end]
    }
    return $text
}

# Read every instance and assignment, with the driver and loads of each net
set file [open $netlist r]
set text [read $file]
close $file
puts "scan_chains: read $netlist"
regsub -all {/\*.*?\*/} $text {} text
regsub -all {//[^\n]*} $text {} text
set instances 0
foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[regexp {^(module|input|output|inout|wire|endmodule)\M} $statement]} continue
    if {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> target source]} {
        set target [net_name $target]
        set source [net_name $source]
        set driver($target) [list assign $target]
        lappend loads($source) [list assign $target A]
        continue
    }
    if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> cell name connections]} continue
    set name [net_name $name]
    set cell_of($name) $cell
    incr instances
    foreach {match pin net} [regexp -all -inline {\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)} $connections] {
        set net [net_name $net]
        if {$net eq ""} continue
        set pin_net($name,$pin) $net
        if {[lsearch -exact $output_pins $pin] >= 0} {
            set driver($net) [list $name $pin]
        } else {
            lappend loads($net) [list $name $cell $pin]
        }
    }
}
puts "scan_chains: $instances instances"

# Follow a net through buffers, inverters and assignments to the next scan input or the scan output
proc next_links {net port} {
    global loads pin_net
    set found {}
    set pending [list [list $net 0]]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net inversions
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        if {$net eq $port} {
            lappend found [list port $port $inversions]
        }
        if {![info exists loads($net)]} continue
        foreach load $loads($net) {
            lassign $load name cell pin
            if {$name eq "assign"} {
                lappend pending [list $cell $inversions]
            } elseif {$pin eq "SCD"} {
                lappend found [list flop $name $inversions]
            } elseif {[regexp {^sg13g2_(buf|inv)_} $cell -> kind] && [info exists pin_net($name,Y)]} {
                lappend pending [list $pin_net($name,Y) [expr {$inversions + ($kind eq "inv")}]]
            } elseif {[regexp {^sg13g2_(buf|dlygate)} $cell] && [info exists pin_net($name,X)]} {
                lappend pending [list $pin_net($name,X) $inversions]
            }
        }
    }
    return $found
}

# Take the lengths that the stitch reported, if it did
set reported {}
if {$stitch_report ne ""} {
    set file [open $stitch_report r]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^chain (\d+) clock \S+ flops (\d+)} $line -> chain length]} {
            dict set reported $chain $length
        }
    }
    close $file
    puts "scan_chains: [dict size $reported] chains in $stitch_report"
}

# Walk each chain from scan_in to scan_out
set failures 0
set chained 0
set lengths [open $lengths_file w]
set order [open $order_file w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net "scan_in\[$chain\]"
    set port "scan_out\[$chain\]"
    set length 0
    set inversions 0
    set first ""
    set last ""
    set status ""
    while {1} {
        set links [next_links $net $port]
        if {[llength $links] == 0} {
            set status "ends after [expr {$last eq "" ? "scan_in" : $last}] without reaching $port"
            break
        }
        if {[llength $links] > 1} {
            set status "forks after [expr {$last eq "" ? "scan_in" : $last}] into [llength $links] branches"
            break
        }
        lassign [lindex $links 0] kind name link_inversions
        incr inversions $link_inversions
        if {$kind eq "port"} {
            break
        }
        if {$cell_of($name) ne $scan_cell} {
            set status "reaches $name, a $cell_of($name)"
            break
        }
        if {[string match spare_* $name]} {
            set status "reaches the spare flop $name"
            break
        }
        incr length
        if {$length > $instances} {
            set status "loops"
            break
        }
        puts $order "$chain $length $name $pin_net($name,SCD)"
        if {$first eq ""} {
            set first $name
        }
        set last $name
        set net $pin_net($name,Q)
    }

    # The simulation expects the reported length, else the traced one
    set expected $length
    if {[dict exists $reported $chain]} {
        set expected [dict get $reported $chain]
    } elseif {$stitch_report ne ""} {
        puts "scan_chains: FAIL chain $chain is not in $stitch_report"
        incr failures
    }
    puts $lengths "+length$chain=$expected"
    puts $lengths "+inverted$chain=[expr {$inversions % 2}]"

    if {$status ne ""} {
        puts "scan_chains: FAIL chain $chain $status"
        incr failures
        continue
    }
    incr chained $length
    puts "scan_chains: chain $chain: $length flops, [expr {$inversions % 2 ? "inverted" : "not inverted"}], from $first to $last"
    if {$length != $expected} {
        puts "scan_chains: FAIL chain $chain has $length flops in the netlist and $expected in the stitch report"
        incr failures
    }
}
close $lengths
close $order

# Every flop must be a scan flop on a chain, spare flops with a tied clock pin aside
set scan_flops 0
set spare_flops 0
set other_flops {}
foreach name [array names cell_of] {
    if {$cell_of($name) eq $scan_cell && [string match spare_* $name]} {
        if {![info exists pin_net($name,CLK)]} {
            puts "scan_chains: FAIL spare flop $name has an open clock pin, not tied"
            incr failures
        } elseif {[info exists driver($pin_net($name,CLK))] && [lindex $driver($pin_net($name,CLK)) 1] in {L_LO L_HI}} {
            incr spare_flops
            continue
        } else {
            puts "scan_chains: FAIL spare flop $name has its clock pin on $pin_net($name,CLK), which no tie cell drives"
            incr failures
        }
    }
    if {$cell_of($name) eq $scan_cell} {
        incr scan_flops
    } elseif {[regexp {^sg13g2_s?df} $cell_of($name)]} {
        lappend other_flops $name
    }
}
puts "scan_chains: exempt $spare_flops spare flops, clock pins tied"
if {[llength $other_flops]} {
    puts "scan_chains: FAIL [llength $other_flops] flops are not scan flops, such as [lindex $other_flops 0]"
    incr failures
}
if {$chained != $scan_flops} {
    puts "scan_chains: FAIL $chained of $scan_flops scan flops are on the chains"
    incr failures
}

if {$failures} {
    puts "scan_chains: FAIL $failures faults"
    exit 1
}
puts "scan_chains: PASS $chain_count chains hold all $scan_flops functional flops"

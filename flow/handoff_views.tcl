# Aquifer-DCF abstract and netlists of the final layout

source [file join [file dirname [info script]] settings.tcl]
read_db $::env(HANDOFF_DATABASE)
set block [ord::get_db_block]

# Above the signal layers the block holds only its supply straps, which are its supply pins. Stop if any
# shape there lies outside a pin of its net, because the abstract leaves that layer open to the chip.
set strays 0
set shapes_above 0
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    set pins {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            lappend pins {*}[$bpin getBoxes]
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set shapes [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}]
            foreach shape $shapes {
                set layer [$shape getTechLayer]
                if {[$layer getType] ne "ROUTING" || [$layer getName] in $track_layers} {
                    continue
                }
                incr shapes_above
                set inside 0
                foreach pin $pins {
                    if {[$pin getTechLayer] eq $layer && [$pin xMin] <= [$shape xMin] && [$pin yMin] <= [$shape yMin]
                        && [$pin xMax] >= [$shape xMax] && [$pin yMax] >= [$shape yMax]} {
                        set inside 1
                        break
                    }
                }
                if {!$inside} {
                    incr strays
                }
            }
        }
    }
}
if {$strays} {
    error "$strays of $shapes_above shapes of the supply nets above the signal layers lie outside the supply pins"
}
puts "handoff: $shapes_above shapes of the supply nets above the signal layers, all inside the supply pins"

# Write the abstract with the signal layers closed over the whole block, and keep obstructions on those
# layers only
set abstract $::env(HANDOFF_LEF).full
write_abstract_lef -bloat_occupied_layers $abstract
set input [open $abstract]
set lines [split [read $input] "\n"]
close $input
set kept {}
set obstructions 0
set keep 1
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set obstructions 1
    } elseif {$obstructions && [regexp {^\s*END\s*$} $line]} {
        set obstructions 0
        set keep 1
    } elseif {$obstructions && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        set keep [expr {$layer in $track_layers}]
    }
    if {$keep} {
        lappend kept $line
    }
}
set output [open $::env(HANDOFF_LEF) w]
puts -nonewline $output [join $kept "\n"]
close $output
file delete $abstract
puts "handoff: abstract $::env(HANDOFF_LEF), obstructions on $track_layers"

# Write the netlist without physical-only cells, and the whole one, which the parasitics match
write_verilog -remove_cells [list {*}$fill_cells $antenna_diode] $::env(HANDOFF_NETLIST)
write_verilog $::env(HANDOFF_PHYSICAL_NETLIST)
puts "handoff: netlists $::env(HANDOFF_NETLIST) and $::env(HANDOFF_PHYSICAL_NETLIST)"

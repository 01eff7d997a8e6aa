# Routing trial floorplan

source [file join [file dirname [info script]] trial_load.tcl]

# Read the netlist
read_verilog $::env(TRIAL_NETLIST)
link_design $::env(TRIAL_TOP)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Find the block instance
set macro ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        if {$macro ne ""} {
            error "more than one block instance: [$macro getName] and [$inst getName]"
        }
        set macro $inst
    }
}
if {$macro eq ""} {
    error "no block instance in $::env(TRIAL_TOP)"
}
set master [$macro getMaster]
set block_width [expr {[$master getWidth] / double($dbu)}]
set block_height [expr {[$master getHeight] / double($dbu)}]

# Size the die: the margin on the track pitches, so that the block's pins stay on the top's tracks
set margin_x [expr {ceil($trial_margin / $track_pitch_x) * $track_pitch_x}]
set margin_y [expr {ceil($trial_margin / $track_pitch_y) * $track_pitch_y}]
set die_width [expr {$block_width + 2 * $margin_x}]
set die_height [expr {$block_height + 2 * $margin_y}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $trial_core_space_x $trial_core_space_y \
        [expr {$die_width - $trial_core_space_x}] [expr {$die_height - $trial_core_space_y}]]
puts [format "trial: die %.2f x %.2f um, block %.2f x %.2f um at (%.2f, %.2f)" \
    $die_width $die_height $block_width $block_height $margin_x $margin_y]

# Make the tracks as in the block
foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks $supply_layer -x_offset $supply_track_offset -x_pitch $supply_track_pitch -y_offset $supply_track_offset -y_pitch $supply_track_pitch
set_routing_layers -signal $trial_signal_layers

# Place the block fixed (FIRM is DEF's FIXED), and keep the rows clear of it
$macro setOrient R0
$macro setLocation [expr {round($margin_x * $dbu)}] [expr {round($margin_y * $dbu)}]
$macro setPlacementStatus FIRM
cut_rows -halo_width_x $trial_row_halo -halo_width_y $trial_row_halo
puts "trial: [llength [$block getRows]] rows after the cut around [$macro getName]"

# Put each top pin on the die edge facing its block pin, which its cell leads to, at the same place along
# the edge, on the same layer and with the same size
set pins 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set block_pin ""
    foreach iterm [$net getITerms] {
        foreach other [[$iterm getInst] getITerms] {
            if {[$other getNet] eq "NULL" || [$other isInputSignal] == [$iterm isInputSignal]} continue
            foreach far [[$other getNet] getITerms] {
                if {[$far getInst] eq $macro} {
                    set block_pin [$far getMTerm]
                }
            }
        }
    }
    if {$block_pin eq ""} {
        error "port [$bterm getName] reaches no block pin"
    }
    set shapes [[lindex [$block_pin getMPins] 0] getGeometry]
    if {[llength [$block_pin getMPins]] != 1 || [llength $shapes] != 1} {
        error "block pin [$block_pin getName] has more than one shape"
    }
    set shape [lindex $shapes 0]
    set layer [[$shape getTechLayer] getName]
    set x_low [expr {[$shape xMin] / double($dbu)}]
    set y_low [expr {[$shape yMin] / double($dbu)}]
    set x_high [expr {[$shape xMax] / double($dbu)}]
    set y_high [expr {[$shape yMax] / double($dbu)}]
    set size [list [expr {$x_high - $x_low}] [expr {$y_high - $y_low}]]
    set along_x [expr {$margin_x + ($x_low + $x_high) / 2.0}]
    set along_y [expr {$margin_y + ($y_low + $y_high) / 2.0}]
    set half_x [expr {[lindex $size 0] / 2.0}]
    set half_y [expr {[lindex $size 1] / 2.0}]
    if {$x_low == 0} {
        set location [list $half_x $along_y]
    } elseif {abs($x_high - $block_width) < 1e-6} {
        set location [list [expr {$die_width - $half_x}] $along_y]
    } elseif {$y_low == 0} {
        set location [list $along_x $half_y]
    } elseif {abs($y_high - $block_height) < 1e-6} {
        set location [list $along_x [expr {$die_height - $half_y}]]
    } else {
        error "block pin [$block_pin getName] is not on the block's edge"
    }
    place_pin -pin_name [$bterm getName] -layer $layer -location $location -pin_size $size
    incr pins
}
puts "trial: $pins top pins placed opposite their block pins"

# Save
write_def $::env(TRIAL_OUTPUT)

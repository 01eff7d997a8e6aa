# Aquifer-DCF layout picture

source [file join [file dirname [info script]] settings.tcl]

# Read the layout
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]

# Hide every wire, and shade the standard cells by placement density
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Misc/Labels" visible true
gui::set_heatmap Placement GridX 60
gui::set_heatmap Placement GridY 60
gui::set_heatmap Placement Alpha 40
gui::set_display_controls "Heat Maps/Placement Density" visible true

# Fill the SRAMs and name them, in two lines where "|" splits a name
set macro_names {
    u_window.u_main_ram.* "window main"
    u_window.u_side_ram.* "window|side"
    u_tree.u_level5_ram.* "tree level 5"
    u_tree.u_level6_ram.* "tree level 6"
    u_tree.u_level7_ram.* "tree level 7"
    u_tree.u_level8_ram.* "tree level 8"
    u_outbuf.u_main_ram.* "output main"
    u_outbuf.u_side_ram.* "output|side"
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    gui::highlight_inst [$inst getName] 4
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    foreach {pattern name} $macro_names {
        if {[string match $pattern [$inst getName]]} {
            set lines [split $name "|"]
            set line_y [expr {$y + 22.0 * ([llength $lines] - 1)}]
            foreach line $lines {
                gui::add_label $x $line_y $line "center" "white" 7
                set line_y [expr {$line_y - 44.0}]
            }
        }
    }
}

# Draw each clock tree from its port down to the leaf buffers or inverters, without the nets that reach the registers
proc draw_clock_tree {block port group} {
    set pending [list [[$block findBTerm $port] getNet]]
    set drawn 0
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set buffers {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
                lappend buffers $inst
            }
        }
        if {![llength $buffers]} continue
        gui::highlight_net [$net getName] $group
        incr drawn
        foreach inst $buffers {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend pending [$iterm getNet]
                }
            }
        }
    }
    puts "picture: $drawn nets of the $port tree"
}
draw_clock_tree $block clk 2
draw_clock_tree $block pclk 0

# Mark each signal pin on its edge
set pin_marks [dict create \
    west [list \u25b6 "left center"] \
    east [list \u25c0 "right center"] \
    north [list \u25bc "top center"] \
    south [list \u25b2 "bottom center"]]
set spans [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set distances [list [list west $x] [list east [expr {$width - $x}]] [list south $y] [list north [expr {$height - $y}]]]
    set edge [lindex [lsort -real -index 1 $distances] 0 0]
    switch $edge {
        west { set x 0.0 ; dict lappend spans west $y }
        east { set x $width ; dict lappend spans east $y }
        south { set y 0.0 ; dict lappend spans south $x }
        north { set y $height ; dict lappend spans north $x }
    }
    gui::add_label $x $y {*}[dict get $pin_marks $edge] "yellow" 6
}

# Name the pin groups beside the middle of their spans
set inset 60.0
set group_names [dict create west "shot input" east "shot output" north "APB, violations" south "clocks, resets, scan"]
dict for {edge places} $spans {
    set middle [expr {([tcl::mathfunc::min {*}$places] + [tcl::mathfunc::max {*}$places]) / 2.0}]
    switch $edge {
        west { gui::add_label $inset $middle [dict get $group_names west] "left center" "yellow" 8 }
        east { gui::add_label [expr {$width - $inset}] $middle [dict get $group_names east] "right center" "yellow" 8 }
        north { gui::add_label $middle [expr {$height - $inset}] [dict get $group_names north] "top center" "yellow" 8 }
        south { gui::add_label $middle $inset [dict get $group_names south] "bottom center" "yellow" 8 }
    }
    puts [format "picture: %d pins on the %s edge" [llength $places] $edge]
}

# Save the whole die at a fixed width, with a key below it
set key_height 80.0
set key {
    0.01 red "SRAM"
    0.16 "#b0a040" "cell density"
    0.37 cyan "clk tree to its last buffers"
    0.67 lime "pclk tree"
    0.86 yellow "\u25b6 pins"
}
foreach {fraction color text} $key {
    gui::add_label [expr {$fraction * $width}] [expr {-$key_height / 2.0}] $text "left center" $color 8
}
save_image -area [list 0 [expr {-$key_height}] $width $height] -resolution [expr {$width / $::env(PICTURE_WIDTH)}] $::env(PICTURE)

# Routing trial settings

# Margin between the block and the die on every side, and the core's inset from the die
set trial_margin 250.0
set trial_core_space_x 4.8
set trial_core_space_y 3.78

# Rows stay this far from the block, clear of its Metal1 obstruction
set trial_row_halo 4.8

# Distance from a top pin to its cell, and from a block pin to the diode of a block input
set trial_cell_distance 6.0
set trial_diode_distance 6.0

# Grid of the margins: TopMetal1 straps down to the Metal1 rails
set trial_strap_layer TopMetal1
set trial_strap_width 2.2
set trial_strap_pitch 75.6
set trial_strap_offset 13.6

# The chip's TopMetal2 straps, continued over the margins at their pitch
source [file join [file dirname [info script]] chip_feed.tcl]

# Routing
set trial_signal_layers Metal2-Metal5
set trial_antenna_margin 10

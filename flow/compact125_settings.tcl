# Aquifer-DCF derivative in a smaller outline

source [file join [file dirname [info script]] settings.tcl]

# Kit
# The derivative is laid out at 125 MHz from the floorplan on
set clk_period 8.0

# Floorplan
# The chip's slot fixes the core, 5,210 sites by 413 rows, and the utilization follows from it. The
# floorplan stops if the cells would fill more than utilization_most of the core outside the macros. The
# word cache and the passed slots fill 63.4% of it.
set core_size {2500.80 1561.14}
set utilization 0.597
set utilization_most 0.64
set die_area_most 4000000.0

# Pins keep the edges and order that they have in the released layout, whose DEF make names
set pin_order_layout [expr {[info exists ::env(PIN_ORDER_LAYOUT)] ? $::env(PIN_ORDER_LAYOUT) : ""}]

# The REVISION tie cells and their gates stay for a later metal change
set held_cells revision_*

# Global placement
# A few points above the utilization with the halos counted. At 63.4% a density of 0.69 left the allocator's
# spare group no room within the reach, and 0.67 spreads the cells enough.
set place_density 0.67

# Spares
# Legalization among the dense cells moves a spare up to 150 um from its point and leaves a logic cell up to
# 142 um from its group, so holes are filled to 5 um inside the reach. At 10 um or more inside, the hole
# filling finds no place for its last groups.
set spare_reach_margin 5.0

# Detailed placement
# Sign-off extracts the allocator's paths about 0.055 ns worse than the flow, so repair keeps a margin
set setup_margin 0.05

# Clock tree
set cts_repair_setup_margin 0.05

# Routing
set route_setup_margin 0.05

# Finish
set routed_setup_margin 0.10

# Even out the routed clock tree on extracted wires, to this skew. The tree is built on estimates that cross
# the SRAMs, but the router takes a clock net from one side of a macro to the other round the macro's end.
# Nets from the channel between the level-7 and level-8 SRAMs ran 1.4 to 2.3 mm round the level-7 SRAM's
# east end, and 12 flops came 0.13 ns after all others, 0.73 ns of skew at the slow corner.
set routed_clock_max_skew 0.3

# Aquifer-DCF flow settings

# Kit
set corner slow_1p08V_125C
set site CoreSite
set scan_master sg13g2_sdfrbpq_1

# Keep repairs off every flop but the scan flop, and off latches, clock gates and three-state cells
set dont_use {
    sg13g2_sdfrbpq_2 sg13g2_sdfrbp_* sg13g2_sdfbbp_1 sg13g2_dfrbp*
    sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
    sg13g2_ebufn_* sg13g2_einvn_*
}
set macro_masters {
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_512x16_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_256x16_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
}

# Take the views that sign-off reads, from the layout platform, and the two 16-bit SRAMs, which it lacks, from the kit
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set rc_settings $platform/setRC.tcl
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set cell_liberty $platform/lib/sg13g2_stdcell_$corner.lib
set macro_lefs {}
set macro_views {}
foreach master $macro_masters {
    if {[file exists $platform/lef/$master.lef]} {
        lappend macro_lefs $platform/lef/$master.lef
        lappend macro_views $platform/lib/${master}_$corner.lib
    } else {
        lappend macro_lefs $kit/sg13g2_sram/lef/$master.lef
        lappend macro_views $kit/sg13g2_sram/lib/${master}_$corner.lib
    }
}

# Give repair the SRAM outputs' load limit in picofarads. The layout platform's 64-bit SRAM views quote it in
# farads ("6.4e-14"), which reads as no load at all, so repair passed over every SRAM output while sign-off
# holds them to 64 fF. Corrected copies of those views go under the build folder.
proc view_with_load_limit_in_pf {liberty} {
    set input [open $liberty]
    set text [read $input]
    close $input
    if {![regsub -all {(max_capacitance\s*:\s*)"6\.4e-14"} $text {\10.064} corrected]} {
        return $liberty
    }
    set folder [file join [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}] flow views]
    file mkdir $folder
    set copy [file join $folder [file tail $liberty]]
    set output [open $copy w]
    puts -nonewline $output $corrected
    close $output
    return $copy
}
set macro_liberties [lmap liberty $macro_views {view_with_load_limit_in_pf $liberty}]

# Floorplan
set utilization 0.52
set aspect_least 1.55
set aspect_most 1.65
set aspect_target 1.60
set middle_gap 130.0
set channel 80.0
set core_space_x 10.08
set core_space_y 11.34
set macro_halo 4.8

# A partial blockage of 60% in the channels made legalization push the SRAM read flops up to 250 um away from
# their macros' pins, so the channels stay open until routing shows them congested
set channel_density 100

# Macro places: instance pattern, master, corner, place in the corner's stack, orientation
set macro_plan {
    {u_tree.u_level8_ram.*u_macro   RM_IHPSG13_1P_256x64_c2_bm_bist north_west edge  R0}
    {u_tree.u_level7_ram.*u_macro   RM_IHPSG13_1P_256x64_c2_bm_bist north_west inner MX}
    {u_tree.u_level6_ram.*u_macro   RM_IHPSG13_1P_64x64_c2_bm_bist  north_east edge  R0}
    {u_tree.u_level5_ram.*u_macro   RM_IHPSG13_1P_64x64_c2_bm_bist  north_east inner MX}
    {u_window.u_main_ram.*u_macro   RM_IHPSG13_1P_512x64_c2_bm_bist south_west edge  MX}
    {u_window.u_side_ram.*u_macro   RM_IHPSG13_1P_512x16_c2_bm_bist south_west inner R0}
    {u_outbuf.u_main_ram.*u_macro   RM_IHPSG13_1P_256x64_c2_bm_bist south_east edge  MX}
    {u_outbuf.u_side_ram.*u_macro   RM_IHPSG13_1P_256x16_c2_bm_bist south_east inner R0}
}

# Pins by edge
set pin_plan {
    {west  {in_*}}
    {east  {out_*}}
    {north {apb_* viol_* pclk presetn}}
    {south {clk rst_n scan_* test_mode}}
}
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4
set pin_margin 5.0

# Tracks on the cells' grid, and routing layers
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5

# Scan
set flop_masters {sg13g2_dfrbpq_1 sg13g2_dfrbpq_2}
set clock_gate_masters {sg13g2_slgcp_1 sg13g2_lgcp_1}
set scan_enable_port scan_en
set scan_chains {
    clk  {0 1 2 3 4 5 6}
    pclk {7}
}
set synchronizer_first_stages {*.stage_first*}
set scan_strip 40.0

# Power grid
set rail_width 0.44
set strap_layer Metal5
set strap_width 2.2
set strap_pitch 75.6
# Metal5 straps lie midway between two rails, so that the via stacks from the rails to TopMetal1 pass beside them
set strap_offset 20.79
set supply_layer TopMetal1
set supply_width 2.2
set supply_pitch 75.6
set supply_offset 13.6
set supply_track_offset 1.46
set supply_track_pitch 2.28
set macro_strap_width 1.6
set macro_strap_pitch 12.6
set macro_strap_offset 3.15

# The SRAM grid stops inside the rows' keep-out, so that the rails beside a macro still reach a TopMetal1 strap
set grid_halo 1.0

# Global placement
set place_density 0.62
set timing_driven 1

# Place without the ports. The placer then leaves its timing and routability aims off too, so timing_driven
# has no effect while this is set.
set place_skip_io 1

# Legalize after global placement, and take the channel blockages off first, where a settings file asks
set place_legalize 0
set place_release_channels 0

# Spare groups are added until every logic cell lies within the reach less this margin, in um
set spare_reach_margin 0.0

# Detailed placement
set max_wire_length 400
set slew_margin 10
set cap_margin 10
set repair_setup 1
set setup_margin 0.0
set repair_tns 100

# Repair keeps the synthesized logic and only sizes and buffers, so that equivalence stays quick. Rebuilding
# logic gained 0.07 ns of worst slack on the first full netlist, and left scan paths behind shared inverters.
set keep_logic 1
set path_count 20

# Corners
set fast_corner fast_1p32V_m40C
set fast_macro_corner fast_1p32V_m55C
set fast_cell_liberty $platform/lib/sg13g2_stdcell_$fast_corner.lib
set fast_macro_liberties {}
foreach liberty $macro_views {
    lappend fast_macro_liberties [view_with_load_limit_in_pf [string map [list $corner $fast_macro_corner] $liberty]]
}
set typical_corner typ_1p20V_25C
set typical_cell_liberty $platform/lib/sg13g2_stdcell_$typical_corner.lib
set typical_macro_liberties {}
foreach liberty $macro_views {
    lappend typical_macro_liberties [view_with_load_limit_in_pf [string map [list $corner $typical_corner] $liberty]]
}

# Clock tree
set cts_cluster_size 8

# The tree may spend skew on timing unless it is bounded. Half of the 0.6 ns limit stays for routing and repair.
set cts_max_skew 0.3
set cts_ndr half

# The 120 MHz layout is the base of the 125 MHz ECO, which may only size and buffer, so the tree and route
# stages repair setup 0.3 ns past the period, nearly the 0.333 ns that the raise takes
set cts_repair_setup_margin 0.3

# Hold into this kit's SRAMs has needed 0.1 ns of margin, which then holds at every endpoint
set cts_hold_margin 0.1

# Routing
# Metal2 and Metal3 keep most of their tracks for pin access and detours around the SRAMs
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 10
set route_setup_margin 0.3
set route_hold_margin 0.05
set route_time_limit 3600

# Rounds of global routing against overflow, where 0 leaves the router's own limit
set route_congestion_iterations 0

# Finish
# Sign-off extracts the slow corner with the rules' capacitance times 1.12 and the fast corner times 0.88, so
# the repair on extracted wires and the SPEF files of those corners use rules scaled alike
set rc_scale {slow 1.12 typical 1.0 fast 0.88}
set routed_setup_margin 0.05
set routed_hold_margin 0.05
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set rcx_rules $platform/rcx_patterns.rules
set layer_map $platform/sg13g2.map
set cell_gds $platform/gds/sg13g2_stdcell.gds
set macro_gds {}
foreach lef $macro_lefs {
    lappend macro_gds [string map {/lef/ /gds/ .lef .gds} $lef]
}
set signoff_corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}

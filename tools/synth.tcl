# Aquifer-DCF synthesis
#
# gatesyn tools/synth.tcl OUTPUT_FOLDER TOP SDC SOURCE...

lassign $argv output top sdc
set sources [lrange $argv 3 end]
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner slow_1p08V_125C

# Pin threads
set_thread_count 8

# Read the slow cells, then the five SRAM views, from the views that the layout uses
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
foreach macro {512x64 512x16 256x64 256x16 64x64} {
    set liberty $platform/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_$corner.lib
    if {![file exists $liberty]} {
        set liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_$corner.lib
    }
    read_liberty $liberty
}

# Estimate wires from the technology instead of a wire load model
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef

# Keep every flop swappable to sg13g2_sdfrbpq_1 and keep logic cells out of test and delay use
set_dont_use {sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlygate* sg13g2_antennanp}

# Keep registers as written, so that the sign-off register match can follow them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
read_rtl -top $top -language 1364-2005 $sources
link_design

# Keep clock gates that are always enabled
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

# Constraints of the functional mode
read_sdc -read_dir /opt/signoff $sdc

# Synthesize
synthesize -stages $output/stages
report_results > $output/results.rpt
report_cell_usage -flat > $output/cells.rpt
report_checks -path_count 20 > $output/paths.rpt
write_netlist -flat $output/$top.v

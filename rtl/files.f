rtl/sync_bit.v
rtl/reset_sync.v
rtl/clock_gate.v
rtl/sram_single_port.v
rtl/apb_registers.v
rtl/config_crossing.v
rtl/shot_input.v
rtl/rule_checker.v
rtl/slot_allocator.v
rtl/expiry_scanner.v
rtl/window_manager.v
rtl/tree_node_list.v
rtl/tree_flop_level.v
rtl/tree_sram_level.v
rtl/interval_tree.v
rtl/neighbor_cache.v
rtl/overlap_lane.v
rtl/cut_table.v
rtl/dose_checker.v
rtl/cut_planner.v
rtl/refracture.v
rtl/output_buffer.v
rtl/violation_stream.v
rtl/aquifer_dcf.v

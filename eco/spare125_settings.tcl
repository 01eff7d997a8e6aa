# Aquifer-DCF spare cell settings

# Group grid
# The grid's pitch is the target; the script divides the core into equal columns and rows no wider than it.
# A group at the middle of each cell of the grid is then within half a diagonal of every logic cell there,
# and groups are added where that fails, until every logic cell has one within the reach.
set spare_pitch 200.0
set spare_reach 150.0

# Extra groups, by register name prefix and count, beside the logic where a late fix is likeliest
set spare_extra_groups {
    u_registers. 3
    u_window.u_allocator. 2
    u_window. 2
}
set spare_extra_spread 40.0

# Keep-out
# A tie wire beside a path that meets 8.0 ns by less than the slack bound can take its margin, so no spare
# is placed within the distance of a cell on such a path.
set spare_slack_bound 0.1
set spare_keepout 10.0

# Group content: master and name in the group
set spare_group_cells {
    sg13g2_nand2_1   nand2_0
    sg13g2_nand2_1   nand2_1
    sg13g2_nor2_1    nor2_0
    sg13g2_nor2_1    nor2_1
    sg13g2_inv_1     inv_0
    sg13g2_inv_1     inv_1
    sg13g2_a21oi_1   a21oi
    sg13g2_o21ai_1   o21ai
    sg13g2_mux2_1    mux2
    sg13g2_buf_2     buf
    sg13g2_sdfrbpq_1 flop
    sg13g2_antennanp diode_0
    sg13g2_antennanp diode_1
    sg13g2_tielo     tielo
    sg13g2_tiehi     tiehi
}
set spare_low_master sg13g2_tielo
set spare_high_master sg13g2_tiehi

# Spares against the base's 112,002 standard cells
set spare_base_cells 112002
set spare_least_percent 1.0
set spare_most_percent 2.0

s/ ( u_window\.u_main_ram\.g_512x64\.u_macro A_CLK )//
s/^\(    - clk ( PIN clk )\)/\1 ( u_window.u_main_ram.g_512x64.u_macro A_CLK )/

# A late derate of 300 puts the clk synchronizer's first-stage clear-to-output near 45 ns, so the evt_clk reset clears its later stages before the clk domain is in reset.
set_timing_derate -late -cell_delay 300 [get_cells u_core/u_reset_sync_clk/stage1_q*]

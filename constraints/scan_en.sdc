# Read by the scan enable check alone, where scan_en is not held. Every mode
# holds it by case analysis, and there this bound would match no path.

# The first stage of the synchronizer samples at edge F + 1 ns for a change
# of the internal scan enable at F + 3 ns, and the tester keeps scan_en
# stable from that edge. A change launched one core_clk cycle earlier must
# therefore reach the first stage within the period, so the bound is
# 1000 ps, derived from that rule.
set_input_delay 0 -clock core_clk [get_ports scan_en]
set_max_delay 1000 -ignore_clock_latency -from [get_ports scan_en] -to [get_pins u_test_clock.u_scan_en_sync.u_stage_1/D]
set_false_path -hold -from [get_ports scan_en]

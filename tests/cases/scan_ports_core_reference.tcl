# Case for check_scan_ports: the func reference of the scan ports before
# the fix, when every stitched scan port counted from core_clk whatever
# register ended its chain. Read after the func constraints.
foreach port [get_ports scan_in*] {
  unset_input_delay $port
  set_input_delay -clock core_clk -max 2000 $port
  set_input_delay -clock core_clk -min 0 $port
}
foreach port [get_ports scan_out*] {
  unset_output_delay $port
  set_output_delay -clock core_clk -max 2000 $port
  set_output_delay -clock core_clk -min 0 $port
}

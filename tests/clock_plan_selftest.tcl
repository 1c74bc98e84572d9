# Self-test of the clock plan file reader: a well-formed file gives every
# net and segment, and a file with a short segment line fails.
source flow/clock_plan_procs.tcl
set plan [read_plan tests/cases/clock_plan_good.segs]
if {[dict size $plan] != 2 || [llength [dict get $plan clknet_0_clk]] != 3
    || [llength [dict get $plan {\u_key.stage\[0\]}]] != 1} {
  puts "clock plan reader: wrong reading of tests/cases/clock_plan_good.segs: $plan"
  exit 1
}
if {![catch {read_plan tests/cases/clock_plan_unparsed.segs} message]} {
  puts "clock plan reader: tests/cases/clock_plan_unparsed.segs was read without an error"
  exit 1
}
puts "clock plan reader: good file read (2 nets, 4 segments), bad file rejected: $message"

source scripts/flat_design.tcl

# Skew and insertion are figures of the tree itself, so they are measured
# without the 5% derates, which would add their spread to the skew.
unset_timing_derate

set result [open $::env(FLAT_RESULT) w]

# LATENCY AT THE REGISTERS
# Source latency is zero, so the latency from the block's port is the
# insertion delay. Every register is clocked on the rising edge.
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    continue
  }
  set name [get_name $clock]
  with_output_to_variable text { report_clock_latency -clock $clock }
  set rising [string range $text [string first "rise -> rise" $text] end]
  if {![regexp {\n\s*([-0-9.]+)\s+([-0-9.]+)\s+latency\s*\n\s*([-0-9.]+)\s+skew} $rising -> early late skew]} {
    error "clock targets: no rising latency for $name in '$text'"
  }
  set sinks [regexp -all -inline {network latency (\S+)} $rising]
  set early_pin [lindex $sinks 1]
  set late_pin [lindex $sinks 3]
  puts $result [format "clock %s %s %.3f %.3f %.3f %s %s" $corner $name $early $late $skew $early_pin $late_pin]
}

puts $result "complete $corner"
close $result

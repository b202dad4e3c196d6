# Register power with the clock alone toggling, on a sign-off power run's
# layout, parasitics and activity. Each register's data, scan and reset pins
# are set still, so what is left of its internal power is the clock pin's.

set run $::env(POWER_RUN)
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $run/layout/final.odb

set spef $run/parasitics/typ_1p20V_25C.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc
# The activity file keeps its table in a namespace of its own.
namespace eval ::so {}
source $run/activity/activity.tcl

# REGISTERS
set registers {}
foreach inst [sta::network_leaf_instances] {
  # Flip-flops of the kit, scan flops included; the clock gates' latches are not registers.
  if {![regexp {^sg13g2_s?df} [get_property $inst ref_name]]} {
    continue
  }
  lappend registers $inst
}

# STILL DATA
foreach inst $registers {
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [get_property $pin is_clock]} {
      continue
    }
    # Asking for a pin's activity here would make the timer propagate it again for every pin.
    set name [string map {\\ {} / .} [get_full_name $pin]]
    set duty 0.5
    if {[info exists ::so::activity($name)]} {
      set duty [lindex $::so::activity($name) 1]
    }
    sta::set_power_pin_activity $pin 0 $duty
  }
}

set table [open $::env(POWER_OUT) w]
puts $table "instance\tcell\tclock_internal_w\tclock_activity"
foreach inst $registers {
  set clock_activity 0
  set name [string map {\\ {} / .} [get_full_name $inst]].CLK
  if {[info exists ::so::activity($name)]} {
    set clock_activity [lindex $::so::activity($name) 0]
  }
  set power [sta::instance_power $inst [sta::cmd_scene]]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] [lindex $power 0] $clock_activity] \t]
}
close $table
puts "REGISTERS [llength $registers]"

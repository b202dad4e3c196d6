set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set top $::env(FLAT_TOP)
set instances $::env(FLAT_INSTANCES)

foreach name {FLAT_TOP_NETLIST FLAT_BLOCK_NETLIST FLAT_SDC FLAT_LIMITS} {
  if {![file readable $::env($name)]} {
    error "flat design: $name ($::env($name)) is missing"
  }
}

# Sign-off names each parasitics file by its corner's conditions
# (slow_1p08V_125C.spef), so each level's file is found by pattern.
foreach {name level} {FLAT_TOP_SPEF top FLAT_BLOCK_SPEF block} {
  set found [glob -nocomplain $::env($name)]
  if {[llength $found] != 1} {
    error "flat design: $name ($::env($name)) matches [llength $found] files"
  }
  set spef($level) [lindex $found 0]
}

# LIBRARIES
# One corner a session, so that generated clocks take only this corner's latency.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner_views {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_views $corner] cell_view macro_view
read_liberty $platform/lib/$cell_view.lib
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_liberty $sram_views/${master}_$macro_view.lib
}

# NETLISTS
# The top's netlist holds the partitions as instances of the block's module,
# which the block's own netlist defines.
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_BLOCK_NETLIST)
link_design $top

# PARASITICS
read_spef $spef(top)
foreach instance $instances {
  read_spef -path $instance $spef(block)
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# UNCERTAINTY FROM THE LIMITS
# The first [[timing.clock]] entry whose name and modes match a clock binds it.
proc limit_entries {path} {
  set entries {}
  set entry {}
  set inside 0
  set file [open $path]
  foreach line [split [read $file] \n] {
    set line [regsub {#.*$} $line ""]
    if {[regexp {^\s*\[\[timing\.clock\]\]} $line]} {
      if {$inside} {
        lappend entries $entry
      }
      set entry {names * modes {}}
      set inside 1
    } elseif {[regexp {^\s*\[} $line]} {
      if {$inside} {
        lappend entries $entry
      }
      set inside 0
    } elseif {$inside && [regexp {^\s*(\w+)\s*=\s*(.+?)\s*$} $line -> key value]} {
      set words [regexp -all -inline {"[^"]*"|[-0-9.]+} $value]
      set words [lmap word $words {string trim $word \"}]
      switch $key {
        name { dict set entry names $words }
        modes { dict set entry modes $words }
        uncertainty_ns { dict set entry uncertainty $words }
        period_ns { dict set entry period [lindex $words 0] }
      }
    }
  }
  if {$inside} {
    lappend entries $entry
  }
  close $file
  return $entries
}

set limits [limit_entries $::env(FLAT_LIMITS)]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set bound 0
  foreach entry $limits {
    if {[dict get $entry modes] ne {} && $mode ni [dict get $entry modes]} {
      continue
    }
    if {![dict exists $entry uncertainty]} {
      continue
    }
    foreach pattern [dict get $entry names] {
      if {[string match $pattern $name]} {
        lassign [dict get $entry uncertainty] hold setup
        set_clock_uncertainty -setup $setup $clock
        set_clock_uncertainty -hold $hold $clock
        set bound 1
        break
      }
    }
    if {$bound} {
      break
    }
  }
  if {!$bound} {
    error "flat design: no uncertainty in $::env(FLAT_LIMITS) for clock $name in mode $mode"
  }
}

# PARTITION EXCEPTIONS IN FLAT SCOPE
# Each partition bounds the crossings between its own clocks by the faster
# period, without a hold check, as the top does between its clocks. Flat,
# those crossings run between the top's clocks, so the same rule is applied
# to every pair of source clocks, in both modes as the partition's own
# constraints do.
if {$mode in {func shift}} {
  set sources {}
  foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} {
      lappend sources $clock
    }
  }
  foreach from $sources {
    foreach to $sources {
      if {$from eq $to} {
        continue
      }
      set bound [expr {min([get_property $from period], [get_property $to period])}]
      set_max_delay -ignore_clock_latency $bound -from $from -to $to
      set_false_path -hold -from $from -to $to
    }
  }

  # The ring's reset also clears each configuration load's answer
  # synchronizer in the partitions' other domains. The partition gives that
  # path 26.8 ns (22.8 ns outside, 4 ns of wire) and no removal check.
  foreach instance $instances {
    set through [get_pins $instance/ring_rst_n]
    set domains [get_clocks {core_clk tx_clk r*_rx_clk}]
    set_max_delay -ignore_clock_latency 26.8 -from [get_clocks ring_clk] -through $through -to $domains
    set_false_path -hold -from [get_clocks ring_clk] -through $through -to $domains
  }
}

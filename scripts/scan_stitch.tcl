set block_db [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set output_pins {X Y Q Q_N GCLK}

# CLOCK DOMAIN
# The clock port behind a clock pin, through any buffers, inverters and
# clock gates.
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] in $::output_pins} {
        set driver [$iterm getInst]
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
          set input [$driver findITerm CLK]
        }
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set next [$input getNet]
        }
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

foreach {port index} $scan_chains {
  set members($index) {}
}
foreach inst [$block_db getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set root [expr {$clock_net eq "NULL" ? "" : [clock_root $clock_net]}]
  if {![dict exists $scan_chains $root]} {
    error "scan stitch: [$inst getName] is clocked from '$root', which has no chain"
  }
  lassign [$inst getLocation] x y
  set column [expr {int($x / ($scan_band * $dbu))}]
  set rise [expr {$column % 2 ? -$y : $y}]
  lappend members([dict get $scan_chains $root]) [list $column $rise [$inst getName] $inst]
}

# ORDER
# Each chain runs through columns $scan_band wide from west to east, up one
# column and down the next. A synchronizer's first stage must not end a
# chain, since the scan output would then read a metastable flop in
# functional mode.
proc first_stage {inst} {
  string match *stage1_q* [$inst getName]
}

proc port_term {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  return $bterm
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]__scan_q]
    $iterm connect $net
  }
  return $net
}

# Removes a net that nothing reads, with its tie, buffer and inverter drivers,
# and then each of their input nets that is left without a load.
proc remove_unloaded {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[llength [$net getBTerms]]} {
      continue
    }
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads} {
      continue
    }
    foreach inst $drivers {
      if {![regexp {^sg13g2_(buf|inv|tielo|tiehi)} [[$inst getMaster] getName]]} {
        error "scan stitch: [$inst getName] drives the tied scan output"
      }
    }
    foreach inst $drivers {
      foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {[$iterm isInputSignal] && $input ne "NULL" && $input ni $nets} {
          lappend nets $input
        }
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
  }
}

set order [open $scan_order_file w]
puts $order "chain\tposition\tinstance\tclock\tx_um\ty_um"
foreach {port index} $scan_chains {
  set chain [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $members($index)]]] {lindex $entry 3}]
  if {![llength $chain]} {
    error "scan stitch: chain $index ($port) has no flops"
  }
  set last [expr {[llength $chain] - 1}]
  for {set back $last} {$back >= 0 && [first_stage [lindex $chain $back]]} {incr back -1} {}
  if {$back < 0} {
    error "scan stitch: chain $index holds only synchronizer first stages"
  }
  if {$back != $last} {
    set moved [lindex $chain $back]
    set chain [linsert [lreplace $chain $back $back] end $moved]
  }

  # WIRING
  set in_port [port_term scan_in\[$index\]]
  set source [$in_port getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block_db scan_in_$index]
    $in_port connect $source
  }
  set position 0
  foreach inst $chain {
    set data [$inst findITerm SCD]
    $data disconnect
    $data connect $source
    set source [output_net $inst]
    lassign [$inst getLocation] x y
    puts $order [format "%d\t%d\t%s\t%s\t%.2f\t%.2f" $index $position [$inst getName] $port \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr position
  }

  # The RTL ties the scan output low: drop the tie and the buffers that
  # synthesis put after it, and drive the port from the chain.
  set out_port [port_term scan_out\[$index\]]
  set tied [$out_port getNet]
  if {$tied ne "NULL"} {
    $out_port disconnect
    remove_unloaded $tied
  }
  $out_port connect $source
  puts "scan stitch: chain $index ($port) holds [llength $chain] flops"
}
close $order

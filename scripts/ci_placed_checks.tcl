set block $::env(CHECK_BLOCK)
set stage $::env(CHECK_STAGE)
set build build/$block
source flow/lib/procs.tcl
source flow/$block/setup.tcl

# DESIGN
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib [concat $cell_libs(slow) $macro_libs(slow)] {
  read_liberty $lib
}
set database $build/$stage.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
read_db $database
read_sdc $func_sdc
source $platform/setRC.tcl

set failures 0
proc failure {text} {
  global failures
  puts "placed checks: FAIL $text"
  incr failures
}

# MACROS
# Every macro is fixed, on the manufacturing grid, inside the die and clear
# of every other macro.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set grid [expr {max(1, [[ord::get_db_tech] getManufacturingGrid])}]
set die [[ord::get_db_block] getDieArea]
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    failure "macro $name is [$inst getPlacementStatus], not fixed"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    failure "macro $name is off the manufacturing grid"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    failure "macro $name reaches outside the die"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      failure "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# SUPPLY PINS
# Every supply pin of every instance is on a supply net that the grid
# carries.
set open 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial] || ![llength [$net getSWires]]} {
      incr open
      if {$open <= 10} {
        puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$open} {
  failure "$open supply pins are open"
}

# SPARE CELLS
# Every region holds spares of each kind of the kit. Gates and their tie
# cells are dont_touch, flops are not, every input sits on a tie cell and no
# output drives anything.
set kinds {}
foreach {master count} $spare_kit {
  regsub {^sg13g2_(.*)_[0-9]+$} $master {\1} kind
  dict set kinds $kind $master
}
foreach region $spare_regions {
  foreach kind [dict keys $kinds] {
    set spare_count($region,$kind) 0
  }
}
foreach fault {stranger flop_touch gate_free tie_free open_input loaded_output} {
  set spare_faults($fault) {}
}
set spares 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name] || [string match *_tie $name]} {
    continue
  }
  incr spares
  if {![regexp {^spare_([a-z]+)_[0-9]+_([a-z0-9]+)$} $name -> region kind] \
    || ![info exists spare_count($region,$kind)]} {
    lappend spare_faults(stranger) $name
    continue
  }
  incr spare_count($region,$kind)
  if {[[$inst getMaster] isSequential]} {
    if {[$inst isDoNotTouch]} {
      lappend spare_faults(flop_touch) $name
    }
  } elseif {![$inst isDoNotTouch]} {
    lappend spare_faults(gate_free) $name
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "INPUT"} {
      set tie ""
      if {$net ne "NULL"} {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
            set tie [$other getInst]
          }
        }
      }
      if {$tie eq ""} {
        lappend spare_faults(open_input) "$name/[$mterm getName]"
      } elseif {![$tie isDoNotTouch]} {
        lappend spare_faults(tie_free) [$tie getName]
      }
    } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend spare_faults(loaded_output) "$name/[$mterm getName]"
    }
  }
}

set texts {
  stranger "spares name no region or kind of the kit"
  flop_touch "spare flops are dont_touch, which stops the tree builder"
  gate_free "spare gates are not dont_touch"
  tie_free "spare tie cells are not dont_touch"
  open_input "spare inputs are not on a tie cell"
  loaded_output "spare outputs drive a load"
}
foreach {fault text} $texts {
  if {[llength $spare_faults($fault)]} {
    failure "spares: [llength $spare_faults($fault)] $text, first [lindex $spare_faults($fault) 0]"
  }
}
if {!$spares} {
  failure "spares: none in the layout"
}
foreach region $spare_regions {
  set line {}
  set missing {}
  set total 0
  foreach kind [dict keys $kinds] {
    lappend line "$spare_count($region,$kind) $kind"
    incr total $spare_count($region,$kind)
    if {!$spare_count($region,$kind)} {
      lappend missing $kind
    }
  }
  puts "placed checks: spares in $region: [join $line {, }]"
  if {!$total} {
    failure "spares: region $region has none"
  } elseif {[llength $missing]} {
    failure "spares: region $region has no [join $missing {, }]"
  }
}

if {$failures} {
  puts "placed checks: $failures failed"
} else {
  puts "placed checks: pass"
}

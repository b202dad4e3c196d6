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
read_db $build/$stage.odb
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

if {$failures} {
  puts "placed checks: $failures failed"
} else {
  puts "placed checks: pass"
}

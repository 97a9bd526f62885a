source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set failures {}

proc fail {message} {
  global failures
  puts "FAIL: $message"
  lappend failures $message
}

# CONSTRAINTS AS WRITTEN
# The committed SDC is read again on the placed netlist, where every name it uses must match something.
if {[catch { tee -quiet -variable sdc_log "read_sdc $::env(SDC_FILE)" } message]} {
  fail "the SDC stops with: $message"
  set sdc_log ""
}
foreach line [split $sdc_log "\n"] {
  if {[string match {*WARNING STA*} $line] || [string match {*ERROR*} $line]} { fail "SDC: $line" }
}

# CONSTRAINED ENDPOINTS
tee -quiet -variable setup_log { check_setup -verbose }
if {[string trim $setup_log] ne ""} {
  foreach line [split [string trim $setup_log] "\n"] { puts "  $line" }
  fail "check_setup reports unconstrained or unclocked objects"
}

# SUPPLIES
# Every supply pin of every instance must sit on a supply net of its kind, and each net must pass the grid check.
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      if {$floating < 10} { puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net" }
      incr floating
    }
  }
}
if {$floating} { fail "$floating supply pins are not on a supply net" }
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {[catch { check_power_grid -net [$net getName] } message]} {
    fail "supply net [$net getName] does not pass the grid check: $message"
  }
}

# MACROS
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "macro $name is not fixed ([$inst getPlacementStatus])" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} { fail "macro $name is off the manufacturing grid at ($x, $y)" }
  set symmetry [list [[$inst getMaster] getSymmetryX] [[$inst getMaster] getSymmetryY]]
  set orient [$inst getOrient]
  if {($orient in {MX R180} && ![lindex $symmetry 0]) || ($orient in {MY R180} && ![lindex $symmetry 1])} {
    fail "macro $name is placed $orient, which its LEF does not allow"
  }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
  set a [[lindex $macros $first] getBBox]
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set b [[lindex $macros $second] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $first] getName] and [[lindex $macros $second] getName] overlap"
    }
  }
}
if {[catch { check_placement -verbose } message]} { fail "placement is not legal: $message" }

# PLACED SLACK
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

if {[llength $failures]} {
  puts "PLACE CHECK FAIL: [llength $failures] problems"
  exit 1
}
puts "PLACE CHECK PASS"

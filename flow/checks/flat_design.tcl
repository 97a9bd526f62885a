set kit_libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $work
suppress_msg 1212

# INPUTS
# An empty parasitics name leaves that level without parasitics, for a look before routing. The verdict says so.
foreach name {TOP_NETLIST TILE_NETLIST TOP_SPEF TILE_SPEF} {
  if {$::env($name) ne "" && ![file readable $::env($name)]} {
    puts "$check_label FAIL: $name is $::env($name), which cannot be read"
    exit 1
  }
}

# LIBERTY
# The kit's clock gates carry a condition on their falling arc that leaves a gate held open without a rising edge.
# The sequential libraries are read from a copy without it, as sign-off reads them.
foreach vt {LVT RVT SLVT} {
  foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                  OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
    read_liberty $kit_libs/asap7sc7p5t_$name
  }
  set name asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  set source [open $kit_libs/$name]
  set text [read $source]
  close $source
  regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
  set copy [open $work/$name w]
  puts -nonewline $copy $text
  close $copy
  read_liberty $work/$name
}
# The SRAMs have a typical view only, which both corners read.
foreach name {fakeram_256x128 fakeram_256x64 fakeram7_256x34} {
  read_liberty $kit_libs/$name.lib
}

# NETLISTS
# The tile is linked as a module of the top, never by its Liberty view, so that its paths are timed cell by cell.
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(TILE_NETLIST)
link_design trona_bru
# The flow names tie cells after the instance they feed, so the tiles are found by their master.
set tiles [lsort [lmap cell [get_cells -filter "ref_name == bru_tile" u_tile_*] { get_full_name $cell }]]
if {[llength $tiles] != 8} {
  puts "$check_label FAIL: [llength $tiles] tile instances found, not 8"
  exit 1
}

# PARASITICS
set notes {}
if {$::env(TOP_SPEF) eq ""} {
  lappend notes "no top parasitics"
} else {
  read_spef $::env(TOP_SPEF)
}
if {$::env(TILE_SPEF) eq ""} {
  lappend notes "no tile parasitics"
} else {
  foreach tile $tiles {
    read_spef -path $tile $::env(TILE_SPEF)
  }
}

# CONSTRAINTS
set ::clock_tree_built 1
source $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation

# Static IR drop at placement, or of a later stage's database named by
# IR_STAGE (for example 6_final)

source $::env(SCRIPTS_DIR)/load.tcl
set ir_stage [expr {[env_var_exists_and_non_empty IR_STAGE] ? $::env(IR_STAGE) : "3_place"}]
load_design $ir_stage.odb $ir_stage.sdc

# The platform gives M8 and M9 no resistance; these are the extraction
# rules' figures, in the units of setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Macro power at full read rate, from the specification's limits
set block [ord::get_db_block]
set macro_mw {fakeram7_64x256 5.0 fakeram7_256x32 2.0}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_mw $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_mw $master] * 1e-3}]
  }
}

# Cell power at the slow corner with every net toggling every other cycle,
# as random payload does at full rate. Propagating the inputs' activity
# instead sums it through the CRC and scrambler trees to several toggles a
# cycle, glitches that sign-off does not count either.
estimate_parasitics -placement
set_power_activity -global -activity 0.5 -duty 0.5
report_power -corner slow

# Feed points: the chip's pads are 16 um squares on the M9 straps, each
# rail's pads on a 50 um grid, VSS offset from VDD by half a pitch in both
# directions. Each pad feeds every strap of its net that it covers, at the
# pad's centre.
set pitch 50.0
set pad 16.0
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set x0 [expr {[$core xMin] / double($dbu)}]
set y0 [expr {[$core yMin] / double($dbu)}]
set x1 [expr {[$core xMax] / double($dbu)}]
set y1 [expr {[$core yMax] / double($dbu)}]
set voltage [expr {[lindex $::env(PWR_NETS_VOLTAGES) 1] + 0.0}]
if {[info exists ::env(IR_VOLTAGE)]} {
  set voltage $::env(IR_VOLTAGE)
}

set sources [open $::env(REPORTS_DIR)/ir_sources.toml w]
foreach net_name {VDD VSS} offset {0.0 0.5} {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getName] eq "M9"} {
        lappend straps [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
      }
    }
  }
  set straps [lsort -unique -real $straps]
  set points {}
  for {set column 0} {$x0 + ($column + $offset) * $pitch < $x1} {incr column} {
    set x [expr {$x0 + ($column + $offset) * $pitch + $pitch / 4.0}]
    for {set row 0} {$y0 + ($row + $offset) * $pitch < $y1} {incr row} {
      set y [expr {$y0 + ($row + $offset) * $pitch + $pitch / 4.0}]
      # A pad feeds the straps under its centre wherever that centre lies
      # on the core, which the M9 straps span from edge to edge. VSS's top
      # row stands 0.1 um inside the core's north edge (239.66 um from the die's
      # south-west corner); up to R26 a rule that kept centres 1 um inside
      # left it out, so that VSS was fed 50 um short of that edge.
      if {$y > $y1} {
        continue
      }
      foreach strap $straps {
        if {abs($strap - $x) <= $pad / 2.0} {
          lappend points [list $strap $y]
        }
      }
    }
  }
  set vsrc_file $::env(OBJECTS_DIR)/ir_$net_name.vsrc
  set vsrc [open $vsrc_file w]
  set net_volts [expr {$net_name eq "VDD" ? $voltage : 0.0}]
  foreach point $points {
    puts $vsrc [format "%.3f, %.3f, 0.5, %.3f" {*}$point $net_volts]
  }
  close $vsrc
  puts $sources "sources.$net_name = \[[join [lmap point $points { format {["M9", %.3f, %.3f]} {*}$point }] {, }]\]"
  puts "$net_name: [llength $points] feed points on [llength $straps] M9 straps"

  analyze_power_grid -net $net_name -corner slow -vsrc $vsrc_file \
    -voltage_file $::env(REPORTS_DIR)/ir_$net_name.csv \
    -error_file $::env(REPORTS_DIR)/ir_$net_name.rpt
}
close $sources

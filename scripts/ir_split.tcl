# ============================================================================
# ir_split.tcl  Where the static drop sits: one solve with some layers ideal
# ============================================================================
#
# A diagnostic, not a sign-off check: it solves one supply net of a final
# database at the instance powers that sign-off's power check wrote, with
# the resistance of the layers in IR_IDEAL set near zero. The drop that a
# layer group takes is the worst drop less the drop with that group ideal;
# scripts/ir_split.py runs one solve a group and writes the table.
#
# Environment:
#   IR_ODB      final database
#   IR_NET      VDD or VSS
#   IR_VOLTS    the supply in volts
#   IR_POWER    instance, total watts a line (tab-separated, with a header)
#   IR_SOURCES  feed boxes, "LAYER XMIN YMIN XMAX YMAX" in um a line;
#               empty: the net's own pins feed it
#   IR_MACRO    MASTER WATTS pairs: the power of each instance of a hardened
#               block, which the power file gives as zero
#   IR_OHMS     LAYER OHMS pairs: the kit's resistance of each layer, which
#               sign-off uses whatever the database holds (the flow's
#               database has 0.336 and 0.356 ohm on M8 and M9)
#   IR_IDEAL    routing and cut layers whose resistance is set near zero,
#               or LAYER*F to scale a layer's resistance by F
#   IR_OUT      voltage file to write

proc need {name} {
  if {![info exists ::env($name)]} {
    utl::error FLW 1 "ir_split.tcl: $name is not set"
  }
  return $::env($name)
}

set out [need IR_OUT]
set net_name [need IR_NET]

read_db [need IR_ODB]
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set net   [$block findNet $net_name]
if {$net eq "NULL"} {
  utl::error FLW 2 "ir_split.tcl: no net $net_name"
}

foreach {layer ohms} [need IR_OHMS] {
  set tech_layer [$tech findLayer $layer]
  if {$tech_layer eq "NULL"} {
    utl::error FLW 8 "ir_split.tcl: no layer $layer"
  }
  $tech_layer setResistance $ohms
}

# A layer named alone is made ideal; LAYER*F scales its resistance by F,
# which stands for a layer with 1/F times its metal.
foreach item [need IR_IDEAL] {
  lassign [split $item *] layer factor
  set tech_layer [$tech findLayer $layer]
  if {$tech_layer eq "NULL"} {
    utl::error FLW 6 "ir_split.tcl: no layer $layer"
  }
  if {$factor eq ""} {
    $tech_layer setResistance 1e-6
  } elseif {[string is double -strict $factor] && $factor > 0} {
    $tech_layer setResistance [expr {[$tech_layer getResistance] * $factor}]
  } else {
    utl::error FLW 7 "ir_split.tcl: unreadable factor in $item"
  }
}

foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage [need IR_VOLTS]
  } elseif {[$other getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage 0
  }
}

# ----------------------------------------------------------------------------
# Instance powers
# ----------------------------------------------------------------------------

# The power file names instances as sign-off prints them, without the
# database's escapes.
set stream [open [need IR_POWER]]
gets $stream header
set watts_of [dict create]
while {[gets $stream line] >= 0} {
  set fields [split $line "\t"]
  if {[llength $fields] < 2 || ![string is double -strict [lindex $fields end]]} {
    utl::error FLW 3 "ir_split.tcl: unreadable power line: $line"
  }
  dict set watts_of [lindex $fields 0] [lindex $fields end]
}
close $stream
set macro_watts [need IR_MACRO]
set powered 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_watts $master]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $macro_watts $master]
    dict unset watts_of $name
    incr powered
  } elseif {[dict exists $watts_of $name]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts_of $name]
    dict unset watts_of $name
    incr powered
  }
}
set missing [dict size $watts_of]
puts "ir_split: $powered instances powered, $missing names not in the database"
if {$missing > 0} {
  utl::error FLW 4 "ir_split.tcl: $missing instances of the power file are not in the database, such as [lindex [dict keys $watts_of] 0]"
}

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------

# The solver feeds a net over its pins. With feed boxes given, the pins
# become plain wires and the boxes become the only pin.
set sources [need IR_SOURCES]
if {$sources ne ""} {
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  set pin  [odb::dbBPin_create $port]
  set stream [open $sources]
  set boxes 0
  while {[gets $stream line] >= 0} {
    if {[llength $line] != 5} {
      utl::error FLW 5 "ir_split.tcl: unreadable feed line: $line"
    }
    lassign $line layer x0 y0 x1 y1
    odb::dbBox_create $pin [$tech findLayer $layer] \
      [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    incr boxes
  }
  close $stream
  $pin setPlacementStatus FIRM
  puts "ir_split: $net_name fed at $boxes boxes"
}

analyze_power_grid -net $net_name -voltage_file $out
puts "ir_split: done"

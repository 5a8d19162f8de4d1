# ============================================================================
# flat_timing.tcl  Flat timing of top and tiles, one corner
# ============================================================================

set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report $::env(FLAT_REPORT)
set failures {}

proc fail {reason} {
  lappend ::failures $reason
}

proc ps {value} {
  return [format %.1f [sta::time_sta_ui $value]]
}

proc names {objects} {
  return [lmap object $objects {get_full_name $object}]
}

proc captured {script} {
  sta::redirect_string_begin
  uplevel 1 $script
  return [sta::redirect_string_end]
}

foreach name {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_TILE_NETLIST FLAT_TILE_SPEF FLAT_SDC} {
  if {![file readable $::env($name)]} {
    error "flat_timing: no file $::env($name) ($name)"
  }
}

# ============================================================================
# Design
# ============================================================================

foreach lib $::env(FLAT_LIBERTY) {
  read_liberty $lib
}

# The tile's Liberty view is not read, so the tile links as its netlist.
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design vre_top

set tiles [lsort -dictionary [names [get_cells -filter "ref_name == vre_tile" *]]]
if {[llength $tiles] != $::env(FLAT_TILES)} {
  error "flat_timing: [llength $tiles] tile instances, expected $::env(FLAT_TILES)"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

read_spef $::env(FLAT_TOP_SPEF)
foreach tile $tiles {
  read_spef -path $tile $::env(FLAT_TILE_SPEF)
}

set annotation [captured {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "flat_timing: report_parasitic_annotation gave no counts"
}
# A driver whose net reaches no load (an unused input bit, a tree's dummy
# load) has no wire to extract and no delay that counts, so it is listed
# but not held against the annotation.
# A top port reaches its net through its terminal.
proc has_loads {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [[[sta::get_port_pin [get_ports $name]] term] net]
  }
  if {$net eq "" || $net eq "NULL"} {
    return 0
  }
  foreach other [get_pins -quiet -of_objects $net] {
    if {[get_property $other direction] eq "input"} {
      return 1
    }
  }
  return [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
}

set listed [lindex [regexp -inline {unannotated drivers\.\n(.*?)(?:Found|$)} $annotation] 1]
set loadless {}
foreach name $listed {
  if {[catch {has_loads $name} loaded] == 0 && !$loaded} {
    lappend loadless $name
  }
}
set unannotated [expr {$unannotated - [llength $loadless]}]
if {$unannotated > 0 || $partial > 0} {
  fail "parasitics: $unannotated drivers with loads unannotated, $partial partially"
}

# ============================================================================
# Constraints
# ============================================================================

# Every port gets the sign-off driver and load before the SDC is read,
# because a load set after timing has run is timed wrongly until the
# parasitics are read again.
set_driving_cell -lib_cell $::env(FLAT_PORT_DRIVER) [all_inputs]
set_load $::env(FLAT_PORT_LOAD) [all_outputs]

# The port budgets count from the built tree.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

# The tile's own modes add nothing here. Their clock, margins and derates
# equal the top's, their case analysis arrives from the top's scan_en and
# test_mode pins, and their port budgets are replaced by the top's paths.

# ----------------------------------------------------------------------------
# Constraints against the limits
# ----------------------------------------------------------------------------

# The constraints as read are written out and held to the limits, since
# OpenSTA has no query for uncertainty, derate or driving cell.
write_sdc -no_timestamp $::env(FLAT_SDC_OUT)
set handle [open $::env(FLAT_SDC_OUT)]
set written [read $handle]
close $handle

foreach {clock period setup hold} $::env(FLAT_CLOCKS) {
  if {![regexp "create_clock -name $clock -period (\[0-9.\]+)" $written -> actual]} {
    fail "constraints: no clock $clock"
    continue
  }
  if {$actual > $period} {
    fail "constraints: $clock period $actual ps, limit $period"
  }
  foreach {side limit} [list setup $setup hold $hold] {
    if {![regexp "set_clock_uncertainty -$side (\[0-9.\]+) $clock\n" $written -> actual]
        || $actual < $limit} {
      fail "constraints: $clock $side uncertainty below $limit ps"
    }
  }
}

# write_sdc merges equal cell and net derates into one line without a kind.
foreach {side limit} {early 0.95 late 1.05} {
  foreach kind {cell_delay net_delay} {
    if {![regexp "set_timing_derate -$kind -$side (\[0-9.\]+)" $written -> actual]
        && ![regexp "set_timing_derate -$side (\[0-9.\]+)" $written -> actual]} {
      set actual 1.0
    }
    if {($side eq "early" && $actual > $limit) || ($side eq "late" && $actual < $limit)} {
      fail "constraints: $side $kind derate short of $limit"
    }
  }
}

set driven {}
foreach {match cell port} [regexp -all -inline {set_driving_cell -lib_cell (\S+) [^\n]*\[get_ports \{([^\}]+)\}\]} $written] {
  dict set driven $port $cell
}
foreach port [names [all_inputs]] {
  if {![dict exists $driven $port] || [dict get $driven $port] ne $::env(FLAT_PORT_DRIVER)} {
    fail "constraints: input $port not driven by $::env(FLAT_PORT_DRIVER)"
  }
}
set loaded {}
foreach {match load port} [regexp -all -inline {set_load -pin_load ([0-9.]+) \[get_ports \{([^\}]+)\}\]} $written] {
  dict set loaded $port $load
}
foreach port [names [all_outputs]] {
  if {![dict exists $loaded $port] || [dict get $loaded $port] != $::env(FLAT_PORT_LOAD)} {
    fail "constraints: output $port load is not $::env(FLAT_PORT_LOAD) fF"
  }
}

# ----------------------------------------------------------------------------
# Clock gates held open
# ----------------------------------------------------------------------------

# OpenSTA drops the unconditioned CLK to GCLK arc of an ASAP7 ICG once a
# conditioned arc is known to be on, so a gate whose ENA or SE is held at 1
# passes only the falling edge, and every flop behind it goes unclocked.
# Such a pin is set to an unknown value instead. The gate then passes both
# edges with the same delay tables, and its flops are timed.
# The pins are collected first and set in one command, because each
# command propagates the constants through the whole design again.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
set held_pins {}
foreach pin [get_pins -of_objects $gates -filter "name == ENA || name == SE"] {
  if {[sta::pin_sim_logic_value $pin] eq "1"} {
    lappend held_pins $pin
  }
}
set held_open [llength $held_pins]
suppress_msg 1521
if {$held_open} {
  set_logic_dc $held_pins
}

# ============================================================================
# Slack
# ============================================================================

set setup_wns [sta::worst_slack_cmd max]
set hold_wns  [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_tns  [sta::total_negative_slack_cmd min]
foreach {label value} [list setup $setup_wns hold $hold_wns] {
  if {$value < 0} {
    fail "$label: worst slack [ps $value] ps"
  }
}

# ----------------------------------------------------------------------------
# Unclocked and unconstrained endpoints
# ----------------------------------------------------------------------------

set registers [all_registers -clock_pins]
set unclocked {}
foreach pin $registers {
  foreach side {max min} {
    if {[sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side] == "NULL"} {
      lappend unclocked [get_full_name $pin]
      break
    }
  }
}
if {[llength $unclocked]} {
  fail "clocks: [llength $unclocked] register clock pins without a clock arrival"
}

set setup_check [captured {
  check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks
}]
if {[string trim $setup_check] ne ""} {
  fail "check_setup: not clean"
}

# The test enables set unknown above carry a constant from case analysis,
# so they have no arrival and are the only endpoints allowed to go
# unconstrained.
set endpoint_check [captured {check_setup -verbose -unconstrained_endpoints}]
set held_names {}
foreach pin $held_pins {
  dict set held_names [get_full_name $pin] 1
}
set unconstrained {}
foreach line [lrange [split $endpoint_check "\n"] 1 end] {
  set name [string trim $line]
  if {$name ne "" && ![dict exists $held_names $name]} {
    lappend unconstrained $name
  }
}
if {[llength $unconstrained]} {
  fail "check_setup: [llength $unconstrained] unconstrained endpoints"
}

# ============================================================================
# Report
# ============================================================================

sta::redirect_file_begin $report.partial
sta::report_line "Flat timing of vre_top with [llength $tiles] vre_tile netlists, $mode mode, $corner corner"
sta::report_line ""
sta::report_line "top netlist       $::env(FLAT_TOP_NETLIST)"
sta::report_line "top parasitics    $::env(FLAT_TOP_SPEF)"
sta::report_line "tile netlist      $::env(FLAT_TILE_NETLIST)"
sta::report_line "tile parasitics   $::env(FLAT_TILE_SPEF)"
sta::report_line "constraints       $::env(FLAT_SDC)"
sta::report_line ""
sta::report_line "setup_wns_ps      [ps $setup_wns]"
sta::report_line "setup_tns_ps      [ps $setup_tns]"
sta::report_line "setup_failing     [sta::endpoint_violation_count max]"
sta::report_line "hold_wns_ps       [ps $hold_wns]"
sta::report_line "hold_tns_ps       [ps $hold_tns]"
sta::report_line "hold_failing      [sta::endpoint_violation_count min]"
sta::report_line "unconstrained     [llength $unconstrained]"
sta::report_line "unclocked         [llength $unclocked]"
sta::report_line "register_pins     [llength $registers]"
sta::report_line "gates_held_open   $held_open"
sta::report_line "unannotated       $unannotated"
sta::report_line "loadless_drivers  [llength $loadless]"
sta::report_line "partly_annotated  $partial"
sta::report_line ""

if {[string trim $setup_check] ne ""} {
  sta::report_line "check_setup"
  foreach line [lrange [split $setup_check "\n"] 0 40] {
    sta::report_line "  $line"
  }
  sta::report_line ""
}
foreach name [lrange $unconstrained 0 19] {
  sta::report_line "unconstrained $name"
}
if {$unannotated > 0 || $partial > 0} {
  sta::report_line "Parasitic annotation"
  foreach line [lrange [split $annotation "\n"] 0 40] {
    sta::report_line "  $line"
  }
  sta::report_line ""
}
foreach pin [lrange $unclocked 0 19] {
  sta::report_line "unclocked $pin"
}

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1

foreach reason $failures {
  sta::report_line "FAIL $reason"
}
sta::report_line "FLAT TIMING [expr {[llength $failures] ? "FAIL" : "PASS"}]"
sta::redirect_file_end
file rename -force $report.partial $report

# ----------------------------------------------------------------------------
# Failing endpoints
# ----------------------------------------------------------------------------

# Every endpoint that fails setup or hold, with its worst path's startpoint,
# for sorting by class.
sta::redirect_file_begin $::env(FLAT_ENDPOINTS).partial
sta::report_line "failing endpoints, setup"
report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 \
  -format summary -digits 1
sta::report_line "failing endpoints, hold"
report_checks -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 \
  -format summary -digits 1
sta::report_line "end of failing endpoints"
sta::redirect_file_end
file rename -force $::env(FLAT_ENDPOINTS).partial $::env(FLAT_ENDPOINTS)

if {$::env(FLAT_BUDGET_REPORT) ne ""} {
  source scripts/tile_budgets.tcl
}

# ============================================================================
# Clock insertion over both levels
# ============================================================================

# Insertion is read in the functional mode only, where every gate follows
# its enable as in operation.
if {$::env(FLAT_CLOCK_REPORT) eq ""} {
  exit 0
}

# The requirements cap the core clock at 595 ps from the block pin to every
# flop and at 100 ps of skew across all tile flops. clk_apb is reported
# against no limit.
set insertion_limit 595.0
set skew_limit      100.0
set clock_failures  {}

proc arrival {pin side} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
  if {$path == "NULL"} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

# Flops only: clock gates count as registers and are left out.
proc flop_arrivals {clock} {
  set found {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[string match ICG* [[[$pin instance] cell] name]]} {
      continue
    }
    set early [arrival $pin min]
    set late  [arrival $pin max]
    if {$early eq "" || $late eq ""} {
      continue
    }
    lappend found [list [get_full_name $pin] $early $late [expr {($early + $late) / 2}]]
  }
  return $found
}

proc extremes {rows index} {
  set sorted [lsort -real -index $index $rows]
  return [list [lindex $sorted 0] [lindex $sorted end]]
}

proc group_line {label rows origin} {
  lassign [extremes $rows 1] earliest
  lassign [extremes $rows 2] - latest
  lassign [extremes $rows 3] low high
  return [format "  %-22s %6d %8.1f %8.1f %8.1f" $label [llength $rows] \
    [expr {[lindex $earliest 1] - $origin}] [expr {[lindex $latest 2] - $origin}] \
    [expr {[lindex $high 3] - [lindex $low 3]}]]
}

set clock_report $::env(FLAT_CLOCK_REPORT)
sta::redirect_file_begin $clock_report.partial
sta::report_line "Clock insertion over vre_top and [llength $tiles] vre_tile netlists, $mode mode, $corner corner"
sta::report_line "Rise edge with OCV derates, in ps from each clock pin. Skew is the spread of"
sta::report_line "the flops' arrivals midway between early and late."

foreach clock {clk_core clk_apb} {
  set source [sta::get_port_pin [get_ports $clock]]
  set origin_late  [arrival $source max]
  set origin_early [arrival $source min]
  if {$origin_late eq ""} {
    lappend clock_failures "$clock: no arrival at its pin"
    continue
  }
  set origin [expr {($origin_early + $origin_late) / 2}]
  set rows [flop_arrivals $clock]
  set tile_rows {}
  set top_rows  {}
  foreach row $rows {
    set in_tile 0
    foreach tile $tiles {
      if {[string first "$tile/" [lindex $row 0]] == 0} {
        set in_tile 1
        break
      }
    }
    if {$in_tile} {
      lappend tile_rows $row
    } else {
      lappend top_rows $row
    }
  }

  sta::report_line ""
  sta::report_line [format "%s, driver delay at the pin %.1f ps" $clock $origin]
  sta::report_line [format "  %-22s %6s %8s %8s %8s" "" flops earliest latest skew]
  if {![llength $rows]} {
    sta::report_line "  no flops"
    lappend clock_failures "$clock: no flops found"
    continue
  }
  foreach {label group} [list "top flops" $top_rows "tile flops" $tile_rows "all flops" $rows] {
    if {[llength $group]} {
      sta::report_line [group_line $label $group $origin]
    }
  }

  lassign [extremes $rows 1] earliest
  lassign [extremes $rows 2] - latest
  sta::report_line ""
  sta::report_line [format "  earliest  %8.1f  %s" [expr {[lindex $earliest 1] - $origin}] [lindex $earliest 0]]
  sta::report_line [format "  latest    %8.1f  %s" [expr {[lindex $latest 2] - $origin}] [lindex $latest 0]]

  # The mean of the top's own registers, midway between early and late, is
  # the arrival that the cluster balances its neighbouring registers to.
  if {[llength $top_rows]} {
    set total 0.0
    foreach row $top_rows {
      set total [expr {$total + [lindex $row 3]}]
    }
    sta::report_line [format "  mean, top flops  %8.1f" [expr {$total / [llength $top_rows] - $origin}]]
  }

  if {$clock ne "clk_core"} {
    continue
  }
  if {![llength $tile_rows]} {
    lappend clock_failures "clk_core: no tile flops found"
    continue
  }
  lassign [extremes $tile_rows 3] low high
  sta::report_line [format "  tile low  %8.1f  %s" [expr {[lindex $low 3] - $origin}] [lindex $low 0]]
  sta::report_line [format "  tile high %8.1f  %s" [expr {[lindex $high 3] - $origin}] [lindex $high 0]]

  set insertion [expr {[lindex $latest 2] - $origin}]
  set skew      [expr {[lindex $high 3] - [lindex $low 3]}]
  sta::report_line ""
  foreach {label value limit} [list "insertion, every flop" $insertion $insertion_limit \
                                    "skew, tile flops" $skew $skew_limit] {
    set verdict [expr {$value <= $limit ? "pass" : "FAIL"}]
    sta::report_line [format "  %-22s %8.1f limit %5.1f  %s" $label $value $limit $verdict]
    if {$verdict ne "pass"} {
      lappend clock_failures [format "%s %.1f ps, limit %.1f" $label $value $limit]
    }
  }
}

# Insertion read through incomplete parasitics or unclocked flops is no measurement.
foreach reason $failures {
  if {[string match parasitics:* $reason] || [string match clocks:* $reason]} {
    lappend clock_failures $reason
  }
}

sta::report_line ""
foreach reason $clock_failures {
  sta::report_line "FAIL $reason"
}
sta::report_line "CLOCK INSERTION [expr {[llength $clock_failures] ? "FAIL" : "PASS"}]"
sta::redirect_file_end
file rename -force $clock_report.partial $clock_report

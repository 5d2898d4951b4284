# Timing correlation against sign-off

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "correlate: FAIL, $message"
  exit 1
}

proc need_file {path what} {
  if {$path eq "" || ![file readable $path]} {
    fail "$what '$path' cannot be read"
  }
}

# Read the settings
set database [setting CORR_DB]
need_file $database database
set corners [setting CORR_CORNERS "slow fast"]
set modes [setting CORR_MODES]
set sdc [setting CORR_SDC]
set count [setting CORR_COUNT 20]
set label [setting CORR_LABEL flow]
set prefix [expr {$modes eq "" ? "" : "[lindex $modes 0]_"}]
foreach corner $corners {
  if {$corner ni {slow fast}} {
    fail "corner $corner is neither slow nor fast"
  }
}
puts "correlate: $label on $database, corners $corners"

# Load the libraries, one timing corner each
define_corners {*}[lmap corner $corners { string cat $prefix $corner }]
foreach corner $corners {
  foreach lib [setting CORR_LIBS_[string toupper $corner]] {
    need_file $lib "Liberty of corner $corner"
    read_liberty -corner $prefix$corner $lib
  }
}
read_db $database
source [setting CORR_RC_TCL]
foreach script [setting CORR_POST_RC_TCL] {
  source $script
}

# Set the constraints, as the final report does from the written SDC, or as
# the ECO does with one mode a time
if {$modes eq ""} {
  need_file $sdc SDC
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set report_mode ""
} else {
  set report_mode [lindex $modes 0]
  foreach {mode mode_sdc} $modes {
    set_mode $mode
    if {$mode ne $report_mode} {
      foreach corner $corners {
        define_scene ${mode}_$corner -mode $mode -liberty [setting CORR_LIBS_[string toupper $corner]]
      }
    }
  }
}

# Read the parasitics, a SPEF for each corner when one is given, else from the
# router's extraction of the routed wires
set spef_out [setting CORR_SPEF_OUT [file rootname $database].corr.spef]
set given 0
foreach corner $corners {
  if {[setting CORR_SPEF_[string toupper $corner]] ne ""} {
    incr given
  }
}
if {$given && $given != [llength $corners]} {
  fail "a SPEF is given for some corners only"
}
set estimate [setting CORR_ESTIMATE]
if {$estimate ne ""} {
  if {$given} {
    fail "CORR_ESTIMATE and a SPEF are both given"
  }
  if {$estimate eq "global_routing"} {
    global_route
  } elseif {$estimate ne "placement"} {
    fail "CORR_ESTIMATE is $estimate, neither placement nor global_routing"
  }
  puts "correlate: estimating parasitics from $estimate"
  estimate_parasitics -$estimate
} elseif {$given} {
  foreach corner $corners {
    set spef [setting CORR_SPEF_[string toupper $corner]]
    need_file $spef "SPEF of corner $corner"
    puts "correlate: reading $spef for corner $corner"
    read_spef -corner $prefix$corner $spef
  }
} elseif {[setting CORRELATED_RC 0] eq "1"} {
  source [file join [file dirname [file normalize [info script]]] .. flow correlated_rc.tcl]
  extract_correlated $spef_out
  read_spef $spef_out
} else {
  set rules [setting CORR_RCX_RULES]
  need_file $rules "extraction rules"
  foreach {layer ohms} [setting CORR_CUT_RESISTANCE] {
    set cut [[ord::get_db_tech] findLayer $layer]
    if {$cut eq "NULL"} {
      fail "no cut layer $layer"
    }
    $cut setResistance $ohms
  }
  puts "correlate: extracting with $rules, cut resistances '[setting CORR_CUT_RESISTANCE]'"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $spef_out
  read_spef $spef_out
}

# Read each mode's constraints after the parasitics, since the port budgets
# count from the registers' mean clock arrival
if {$modes ne ""} {
  set ::clock_tree_built 1
  foreach {mode mode_sdc} $modes {
    need_file $mode_sdc "SDC of mode $mode"
    read_sdc -mode $mode $mode_sdc
  }
}

# Change one factor at a time
if {[setting CORR_DERATE on] eq "off"} {
  puts "correlate: derates off"
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set_timing_derate -cell_delay -early 1.0 [get_lib_cells */fakeram_256x128]
  set_timing_derate -cell_delay -late 1.0 [get_lib_cells */fakeram_256x128]
}
if {[setting CORR_SRAM_DERATE on] eq "off"} {
  puts "correlate: SRAM at the design's derate"
  set_timing_derate -cell_delay -early 0.95 [get_lib_cells */fakeram_256x128]
  set_timing_derate -cell_delay -late 1.05 [get_lib_cells */fakeram_256x128]
}
if {[setting CORR_CRPR on] eq "off"} {
  puts "correlate: clock reconvergence pessimism kept"
  sta::set_crpr_enabled 0
}
if {[setting CORR_CLOCKS propagated] eq "ideal"} {
  puts "correlate: ideal clocks"
  unset_propagated_clock [all_clocks]
}

# Read sign-off's worst endpoints of one check
proc reference_endpoints {file side count} {
  need_file $file "sign-off slacks"
  set rows {}
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "slack" && [lindex $fields 1] eq $side} {
      lappend rows [list [expr {[lindex $fields 4] * 1000.0}] [lindex $fields 5]]
    }
  }
  close $stream
  if {[llength $rows] < $count} {
    fail "$file holds [llength $rows] $side slacks, fewer than $count"
  }
  return [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]]
}

# Time each endpoint in the scene of its corner
proc endpoint_slack {name side scene} {
  set pins [get_pins -quiet $name]
  if {[llength $pins] != 1} {
    fail "endpoint $name matches [llength $pins] pins"
  }
  set ends [find_timing_paths -to $pins -path_delay $side -scenes $scene \
    -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] != 1} {
    fail "no $side path ends at $name in scene $scene"
  }
  return [get_property [lindex $ends 0] slack]
}

set table [setting CORR_TABLE]
if {$table ne ""} {
  file mkdir [file dirname $table]
  set output [open $table w]
}
set failures 0
set optimism_limit [setting CORR_OPTIMISM_LIMIT]
foreach {side corner reference_name} {max slow CORR_SETUP_REFERENCE min fast CORR_HOLD_REFERENCE} {
  if {$corner ni $corners || [setting $reference_name] eq ""} {
    continue
  }
  set scene $prefix$corner
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  puts "correlate: $check at $scene against [setting $reference_name]"
  puts [format "correlate: %-4s %-60s %10s %10s %9s" $check endpoint sign-off $label difference]
  set worst_optimism -1e9
  set worst_pessimism 1e9
  foreach row [reference_endpoints [setting $reference_name] $side $count] {
    lassign $row reference name
    set slack [endpoint_slack $name $side $scene]
    set difference [expr {$slack - $reference}]
    set worst_optimism [expr {max($worst_optimism, $difference)}]
    set worst_pessimism [expr {min($worst_pessimism, $difference)}]
    puts [format "correlate: %-4s %-60s %10.2f %10.2f %+9.2f" $check $name $reference $slack $difference]
    if {$table ne ""} {
      puts $output [join [list $label $check $name [format %.2f $reference] [format %.2f $slack] [format %.2f $difference]] \t]
    }
  }
  puts [format "correlate: %s, most optimistic %+.2f ps, most pessimistic %+.2f ps" $check $worst_optimism $worst_pessimism]
  if {$optimism_limit ne "" && $worst_optimism > $optimism_limit} {
    puts "correlate: $check is $worst_optimism ps more optimistic than sign-off somewhere, over the limit $optimism_limit ps"
    incr failures
  }
  puts [format "correlate: worst %s of the whole block %.2f ps" $check [worst_slack -$side -scene $scene]]
}
if {$table ne ""} {
  close $output
}
if {$failures} {
  fail "$failures checks over the optimism limit"
}
puts "correlate: PASS, $label"

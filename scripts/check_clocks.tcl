# Clock tree check

# Limits in ps, at each corner, on the late clock arrival at the registers.
# Skew may take 10% of the 1176 ps period (118 ps), the usual share for a tree that
# the budgets' uncertainty does not already cover.
# Insertion delay stops at 350 ps, because the 5% derate on each side costs 10% of it on
# paths that split near the root, and that must stay within the 35 ps setup uncertainty.
# A bank gate's branch must sit within 54 ps of the ungated registers on average, since
# its offset moves every path between the bank and the crossbars, and 54 ps is the 5%
# OCV margin on the 1085 ps register-to-register budget.
# The mean may move by 10 ps from a reference layout's, when one is given, so that
# a chip balanced to that layout can take this one.
set limits [dict create skew 118 insertion 350 branch_offset 54 mean_shift 10]

# Apply tightened limits given as name=value words in CLOCK_LIMITS
if {[info exists ::env(CLOCK_LIMITS)]} {
  foreach word $::env(CLOCK_LIMITS) {
    lassign [split $word =] name value
    if {![dict exists $limits $name] || ![string is double -strict $value]} {
      puts "check_clocks: FAIL unknown limit $word"
      exit 1
    }
    dict set limits $name $value
  }
}

set corner $::env(CLOCK_CORNER)
puts "check_clocks: corner $corner, limits $limits"

# Read the layout, the corner's Liberty, the constraints behind the tree and the parasitics
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FINAL_DEF)
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)

# Estimate the wires of a layout that is not routed yet, as the flow does after the tree
if {$::env(FINAL_SPEF) eq "estimate"} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layers {M5 M6}
  estimate_parasitics -placement
  puts "check_clocks: parasitics estimated from placement"
} elseif {![file exists $::env(FINAL_SPEF)]} {
  puts "check_clocks: FAIL no parasitics in $::env(FINAL_SPEF)"
  exit 1
} else {
  read_spef $::env(FINAL_SPEF)
}

set block [ord::get_db_block]
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "check_clocks: FAIL $message"
}

proc pass {message} {
  puts "check_clocks: pass $message"
}

# Late clock arrival at every register and SRAM, in ps
set arrival [dict create]
set gate_clock [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set value [get_property $pin arrival_max_rise]
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  if {![string is double -strict $value]} {
    fail "no clock arrival at $name"
    continue
  }
  dict set arrival $name $value
}

# Clock pin of each gate
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "direction == input"] {
  if {[get_property $pin lib_pin_name] eq "CLK"} {
    dict set gate_clock [get_full_name [get_cells -of_objects $pin]] [get_property $pin arrival_max_rise]
  }
}

# Registers and SRAMs behind each bank clock gate, through the tree's buffers and inverters
proc behind_gate {net found} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal] && ![string equal [[$iterm getMTerm] getSigType] CLOCK]} {
      continue
    }
    if {[regexp {^(BUF|HB|INV|CKINV|CKBUF)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] != "NULL"} {
          set found [behind_gate [$out getNet] $found]
        }
      }
    } elseif {[string tolower [[$iterm getMTerm] getName]] eq "clk" && ![string match ICG* $master]} {
      dict set found [string map {\\ {}} [$inst getName]] 1
    }
  }
  return $found
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set expected_gates [expr {[info exists ::env(CLOCK_GATES)] && $::env(CLOCK_GATES) ne "" ? $::env(CLOCK_GATES) : 8}]
if {[llength $gates] != $expected_gates} {
  fail "[llength $gates] clock gates found, $expected_gates expected"
}

set gated [dict create]
set branches [dict create]
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
  set net [[$gate findITerm GCLK] getNet]
  if {$net == "NULL"} {
    fail "clock gate [$gate getName] drives nothing"
    continue
  }
  set registers [dict keys [behind_gate $net [dict create]]]
  dict set branches [string map {\\ {}} [$gate getName]] $registers
  foreach name $registers {
    dict set gated $name 1
  }
}

# Split the registers into gated and ungated
set all_arrivals {}
set ungated_arrivals {}
dict for {name value} $arrival {
  lappend all_arrivals $value
  if {![dict exists $gated $name]} {
    lappend ungated_arrivals $value
  }
}
if {[llength $all_arrivals] == 0 || [llength $ungated_arrivals] == 0} {
  fail "no register clock arrivals to judge"
  puts "check_clocks: $failures checks failed"
  exit 1
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Insertion delay and skew over every register
set earliest [tcl::mathfunc::min {*}$all_arrivals]
set latest [tcl::mathfunc::max {*}$all_arrivals]
set skew [expr {$latest - $earliest}]
set summary [format "%d registers and SRAMs, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
  [llength $all_arrivals] $earliest $latest [mean $all_arrivals] $skew]
if {$latest > [dict get $limits insertion]} {
  fail "$summary: insertion over [dict get $limits insertion] ps"
} elseif {$skew > [dict get $limits skew]} {
  fail "$summary: skew over [dict get $limits skew] ps"
} else {
  pass $summary
}

# Port registers: the first behind the request inputs and the last ahead of the outputs
set port_names {}
foreach pin [get_fanout -from [get_ports {req*_valid req*_data[*]}] -endpoints_only -flat] {
  lappend port_names [get_full_name [get_cells -of_objects $pin]]
}
foreach pin [get_fanin -to [get_ports {gnt*_valid gnt*_data[*] req*_ready}] -startpoints_only -flat] {
  if {[get_property $pin is_port]} {
    continue
  }
  lappend port_names [get_full_name [get_cells -of_objects $pin]]
}
set port_arrivals {}
foreach name [lsort -unique $port_names] {
  if {[dict exists $arrival $name]} {
    lappend port_arrivals [dict get $arrival $name]
  }
}
if {[llength $port_arrivals] == 0} {
  fail "no port register found"
} else {
  puts [format "check_clocks: %d port registers, mean %.1f ps, %.1f to %.1f ps" [llength $port_arrivals] \
    [mean $port_arrivals] [tcl::mathfunc::min {*}$port_arrivals] [tcl::mathfunc::max {*}$port_arrivals]]
}

# Hold the mean arrival near the reference layout's, since the port budgets count from it
# With CLOCK_MEAN_SCOPE=ports the port registers' mean is held and every register's only reported.
set scope [expr {[info exists ::env(CLOCK_MEAN_SCOPE)] && $::env(CLOCK_MEAN_SCOPE) ne "" ? $::env(CLOCK_MEAN_SCOPE) : "all"}]
if {$scope ni {all ports}} {
  fail "unknown mean scope '$scope'"
}
proc compare_mean {what value reference held} {
  global limits
  if {![string is double -strict $reference]} {
    fail [string map {"  " " "} "reference $what mean '$reference' is not a number"]
    return
  }
  set shift [expr {$value - $reference}]
  set line [string trim [format "%s mean %.1f ps, %+.1f ps from the reference layout's %.1f ps" $what $value $shift $reference]]
  if {!$held} {
    puts "check_clocks: reported $line"
  } elseif {abs($shift) > [dict get $limits mean_shift]} {
    fail "$line: over [dict get $limits mean_shift] ps"
  } else {
    pass $line
  }
}
if {[info exists ::env(CLOCK_MEAN_REFERENCE)] && $::env(CLOCK_MEAN_REFERENCE) ne ""} {
  compare_mean "" [mean $all_arrivals] $::env(CLOCK_MEAN_REFERENCE) [expr {$scope eq "all"}]
}
if {[info exists ::env(CLOCK_PORT_REFERENCE)] && $::env(CLOCK_PORT_REFERENCE) ne "" && [llength $port_arrivals] > 0} {
  compare_mean "port register" [mean $port_arrivals] $::env(CLOCK_PORT_REFERENCE) [expr {$scope eq "ports"}]
} elseif {$scope eq "ports"} {
  fail "the port registers' mean is to be held, but no reference mean was given"
}

# Report the SRAM clock pins against the registers, since an offset there is useful skew
set sram_offsets {}
set register_arrivals {}
dict for {name value} $arrival {
  if {[string match fakeram* [get_property [get_cells $name] ref_name]]} {
    lappend sram_offsets $value
  } else {
    lappend register_arrivals $value
  }
}
if {[llength $sram_offsets] > 0} {
  set register_mean [mean $register_arrivals]
  set sram_offsets [lmap value $sram_offsets { expr {$value - $register_mean} }]
  puts [format "check_clocks: %d SRAM clock pins, %+.1f to %+.1f ps from the registers' mean of %.1f ps" \
    [llength $sram_offsets] [tcl::mathfunc::min {*}$sram_offsets] [tcl::mathfunc::max {*}$sram_offsets] $register_mean]
}

# Each gated branch against the ungated registers
set ungated_mean [mean $ungated_arrivals]
puts [format "check_clocks: %d ungated registers, mean %.1f ps, %.1f to %.1f ps" [llength $ungated_arrivals] \
  $ungated_mean [tcl::mathfunc::min {*}$ungated_arrivals] [tcl::mathfunc::max {*}$ungated_arrivals]]
dict for {gate registers} $branches {
  set values {}
  foreach name $registers {
    if {![dict exists $arrival $name]} {
      fail "register $name behind $gate has no clock arrival"
      continue
    }
    lappend values [dict get $arrival $name]
  }
  if {[llength $values] == 0} {
    fail "clock gate $gate has no register behind it"
    continue
  }
  if {![dict exists $gate_clock $gate]} {
    fail "clock gate $gate has no clock arrival"
    continue
  }
  set gate_arrival [dict get $gate_clock $gate]
  set offset [expr {[mean $values] - $ungated_mean}]
  set line [format "%s: %d registers, %.1f to %.1f ps, mean %+.1f ps from the ungated registers, gate clock pin at %.1f ps" \
    $gate [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $offset $gate_arrival]
  if {abs($offset) > [dict get $limits branch_offset]} {
    fail "$line: offset over [dict get $limits branch_offset] ps"
  } else {
    pass $line
  }
}

# Clock gating checks: setup at the gates' enables at the slow corner, hold at the fast one
set kind [expr {$corner eq "ff" ? "min" : "max"}]
set worst ""
set worst_pin ""
set gate_cells [get_cells -hierarchical -filter "ref_name =~ ICG*"]
foreach cell $gate_cells {
  set pin [get_pins -of_objects $cell -filter "lib_pin_name == ENA"]
  if {[llength $pin] != 1} {
    fail "clock gate [get_full_name $cell] has no enable pin"
    continue
  }
  set slack [get_property $pin slack_$kind]
  if {![string is double -strict $slack]} {
    fail "no $kind slack at [get_full_name $pin]"
    continue
  }
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
    set worst_pin [get_full_name $pin]
  }
}
if {$worst ne ""} {
  set line [format "clock gating %s slack at %d gate enables, worst %.1f ps at %s" \
    [expr {$kind eq "min" ? "hold" : "setup"}] [llength $gate_cells] $worst $worst_pin]
  if {$worst < 0} {
    fail $line
  } else {
    pass $line
  }
}

if {$failures > 0} {
  puts "check_clocks: $failures checks failed at $corner"
  exit 1
}
puts "check_clocks: all checks passed at $corner"

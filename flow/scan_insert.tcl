# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the enable net
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port == "NULL"} {
  error "scan_insert: no scan_en port"
}
set scan_en_net [$scan_en_port getNet]
if {$scan_en_net == "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en_net
}

# Swap every DFFHQN for the SDFH of the same drive and threshold.
# SDFH has only QN, as DFFHQN, so the function stays and the chains invert at each stage.
set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF} $master_name]} {
    continue
  }
  if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $master_name -> drive suffix]} {
    lappend refused "[$inst getName] ($master_name)"
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_$suffix]
  if {$scan_master == "NULL"} {
    lappend refused "[$inst getName] ($master_name has no SDFHx${drive}_$suffix)"
    continue
  }

  # Rebuild the instance under its own name, on the same nets
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    set iterm [$inst findITerm $pin]
    dict set nets $pin [$iterm getNet]
  }
  set scan_flop [odb::dbInst_create $block $scan_master ${name}__scan]
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  dict for {pin net} $nets {
    if {$net != "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_en_net
  incr swapped
}

if {[llength $refused] > 0} {
  error "scan_insert: [llength $refused] flops have no scan twin: [lrange $refused 0 9]"
}
if {$swapped == 0} {
  error "scan_insert: no DFFHQN flop found"
}
puts "scan_insert: $swapped flops swapped for SDFH, SE on [$scan_en_net getName]"

# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set scan_en_port [$block findBTerm scan_en]
if { $scan_en_port == "NULL" } {
  error "scan_swap: the design has no scan_en port"
}
set scan_en_net [$scan_en_port getNet]
if { $scan_en_net == "NULL" } {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en_net
}

# Collect flops by master
set plain_flops {}
set other_sequential {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^DFFHQNx[1-3]_ASAP7_75t_(L|R|SL)$} $master_name] } {
    lappend plain_flops $inst
  } elseif { [regexp {^(DFF|DHL|DLL|SDFL)} $master_name] } {
    lappend other_sequential "[$inst getName] ($master_name)"
  }
}

# Refuse registers without a scan twin, since a chain cannot pass them
if { [llength $other_sequential] > 0 } {
  foreach name [lrange $other_sequential 0 19] {
    puts "scan_swap: no scan twin for $name"
  }
  error "scan_swap: [llength $other_sequential] registers have no scan twin; keep them out of synthesis with DONT_USE_CELLS"
}
puts "scan_swap: [llength $plain_flops] DFFHQN flops to swap"

# Swap each flop for its SDFH twin
set swapped 0
foreach inst $plain_flops {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  regsub {^DFFHQN} $master_name SDFH scan_master_name
  set scan_master [$db findMaster $scan_master_name]
  if { $scan_master == "NULL" } {
    error "scan_swap: the libraries have no $scan_master_name"
  }

  set connections {}
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if { $net == "NULL" } {
      error "scan_swap: $name/$pin is unconnected"
    }
    lappend connections $pin $net
  }

  set scan_inst [odb::dbInst_create $block $scan_master "${name}__scan"]
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_en_net
  incr swapped
}

# Report what remains unscanned
set scan_flops 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    incr scan_flops
  }
}
puts "scan_swap: swapped $swapped flops, $scan_flops scan flops in the design, SE on [$scan_en_net getName]"

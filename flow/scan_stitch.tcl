# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core_chains 7
set host_chain 7

# Trace a pin back through buffers, inverters and clock gates
proc trace_source { iterm through_gates } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      return [list none ""]
    }
    foreach port [$net getBTerms] {
      if { [$port getIoType] == "INPUT" } {
        return [list port [$port getName]]
      }
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return [list none ""]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { $through_gates && [string match ICG* $master] } {
      set iterm [$inst findITerm CLK]
    } elseif { [regexp {^(BUF|INV|HB[0-9])} $master] } {
      set iterm [$inst findITerm A]
    } else {
      return [list inst [$inst getName]]
    }
  }
  return [list none ""]
}

# Find the scan flops and their clock domains
set flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lappend flops $inst
  }
}
if { [llength $flops] == 0 } {
  error "scan_stitch: no scan flops; the swap after the floorplan has not run"
}

set core_flops {}
set host_flops {}
foreach inst $flops {
  if { ![$inst isPlaced] } {
    error "scan_stitch: [$inst getName] is not placed; stitch after global placement"
  }
  lassign [trace_source [$inst findITerm CLK] 1] kind root
  if { $kind == "port" && $root == "clk_core" } {
    lappend core_flops $inst
    set domain([$inst getName]) core
  } elseif { $kind == "port" && $root == "hclk" } {
    lappend host_flops $inst
    set domain([$inst getName]) host
  } else {
    error "scan_stitch: [$inst getName] is clocked from neither clk_core nor hclk ($kind $root)"
  }
}
puts "scan_stitch: [llength $core_flops] clk_core flops, [llength $host_flops] hclk flops"

# Mark first synchronizer stages
# A flop counts as a first stage when its D input comes, through buffers alone, from another domain's flop, from
# rst_core_n, or from an AHB input into the core domain.
foreach inst $flops {
  set name [$inst getName]
  set first_stage($name) 0
  lassign [trace_source [$inst findITerm D] 0] kind source
  if { $kind == "inst" && [info exists domain($source)] && $domain($source) != $domain($name) } {
    set first_stage($name) 1
  } elseif { $kind == "port" && $source == "rst_core_n" } {
    set first_stage($name) 1
  } elseif { $kind == "port" && [string match h* $source] && $domain($name) == "core" } {
    set first_stage($name) 1
  }
}

# Order flops down one half of their area and back up the other
proc serpentine { flops dbu } {
  set band [expr { 5.4 * $dbu }]
  set points {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend points [list $x $y $inst]
  }
  set points [lsort -integer -index 0 $points]
  set half [expr { [llength $points] / 2 }]
  set left [lrange $points 0 [expr { $half - 1 }]]
  set right [lrange $points $half end]

  set ordered {}
  foreach side [list $left $right] direction {down up} {
    set rows [dict create]
    foreach point $side {
      set row [expr { int([lindex $point 1] / $band) }]
      dict lappend rows $row $point
    }
    set row_keys [lsort -integer [dict keys $rows]]
    if { $direction == "down" } {
      set row_keys [lreverse $row_keys]
    }
    set flip 0
    foreach row $row_keys {
      set row_points [lsort -integer -index 0 [dict get $rows $row]]
      if { $flip } {
        set row_points [lreverse $row_points]
      }
      foreach point $row_points {
        lappend ordered [lindex $point 2]
      }
      set flip [expr { !$flip }]
    }
  }
  return $ordered
}

# Split the core flops into balanced strips west to east
set core_points {}
foreach inst $core_flops {
  lappend core_points [list [lindex [$inst getLocation] 0] $inst]
}
set core_points [lsort -integer -index 0 $core_points]
set core_count [llength $core_points]
set chains {}
set start 0
for { set chain 0 } { $chain < $core_chains } { incr chain } {
  set length [expr { $core_count / $core_chains + ($chain < $core_count % $core_chains ? 1 : 0) }]
  set strip {}
  foreach point [lrange $core_points $start [expr { $start + $length - 1 }]] {
    lappend strip [lindex $point 1]
  }
  lappend chains [serpentine $strip $dbu]
  incr start $length
}
lappend chains [serpentine $host_flops $dbu]

# Keep a first synchronizer stage off the end of each chain
# Its output would reach scan_out, which the crossing check does not allow on a first stage.
set fixed_chains {}
foreach chain $chains {
  set last [expr { [llength $chain] - 1 }]
  if { $last >= 0 && $first_stage([[lindex $chain end] getName]) } {
    for { set index $last } { $index >= 0 } { incr index -1 } {
      if { !$first_stage([[lindex $chain $index] getName]) } {
        break
      }
    }
    if { $index < 0 } {
      error "scan_stitch: a chain holds only first synchronizer stages"
    }
    set tail [lindex $chain $index]
    set chain [linsert [lreplace $chain $index $index] end $tail]
  }
  lappend fixed_chains $chain
}
set chains $fixed_chains

# Pick the buffer cell in the flops' threshold flavour
regexp {_ASAP7_75t_([A-Z]+)$} [[[lindex $flops 0] getMaster] getName] -> flavour
set buffer_master [$db findMaster BUFx4_ASAP7_75t_$flavour]
set small_buffer_master [$db findMaster BUFx2_ASAP7_75t_$flavour]

# Place a new cell at a point
proc place_at { inst x y } {
  $inst setLocation [expr { int($x) }] [expr { int($y) }]
  $inst setPlacementStatus PLACED
}

# Find the net that an input port drives, past a port buffer
# A scan input drives nothing before stitching, so the flow's port buffering passes it by. A buffer is added
# at the pin here, because sign-off wants a buffer between every switching port and the logic.
proc port_net { block name {chain 0} {small_buffer_master NULL} } {
  set port [$block findBTerm $name]
  if { $port == "NULL" } {
    error "scan_stitch: the design has no port $name"
  }
  set net [$port getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  set loads [$net getITerms]
  if { [llength $loads] == 1 } {
    set inst [[lindex $loads 0] getInst]
    if { [string match BUF* [[$inst getMaster] getName]] } {
      return [[$inst findITerm Y] getNet]
    }
  }
  if { [llength $loads] != 0 } {
    return $net
  }
  set buffer [odb::dbInst_create $block $small_buffer_master "scan_in_buffer_$chain"]
  set buffered [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  set pin [$port getBBox]
  place_at $buffer [$pin xMin] [$pin yMin]
  return $buffered
}

# Drive a scan output from the end of its chain
# The port is tied low before stitching, directly or through a port buffer: the tie goes and a buffer takes over.
# A new buffer is named by its chain: read_spef found no instance named scan_out[0]_driver in the extracted parasitics.
proc drive_scan_out { block name chain source_net tail small_buffer_master } {
  set port [$block findBTerm $name]
  if { $port == "NULL" } {
    error "scan_stitch: the design has no port $name"
  }
  set net [$port getNet]
  set driver [$net getFirstOutput]
  set buffer "NULL"
  set tie_net "NULL"
  if { $driver != "NULL" } {
    set driver_inst [$driver getInst]
    set driver_master [[$driver_inst getMaster] getName]
    if { [string match TIE* $driver_master] } {
      $driver disconnect
      set tie_net $net
    } elseif { [string match BUF* $driver_master] } {
      set input [$driver_inst findITerm A]
      set tie_net [$input getNet]
      set tie_driver [$tie_net getFirstOutput]
      if { $tie_driver == "NULL" || ![string match TIE* [[[$tie_driver getInst] getMaster] getName]] } {
        error "scan_stitch: $name is driven by logic, not by a tie"
      }
      $input disconnect
      $input connect $source_net
      set buffer $driver_inst
    } else {
      error "scan_stitch: $name is driven by $driver_master, not by a tie"
    }
  }
  if { $buffer == "NULL" } {
    set buffer [odb::dbInst_create $block $small_buffer_master "scan_out_driver_$chain"]
    [$buffer findITerm A] connect $source_net
    [$buffer findITerm Y] connect $net
    lassign [$tail getLocation] x y
    place_at $buffer $x $y
  }

  # Remove a tie cell left without loads
  if { $tie_net != "NULL" } {
    set tie_driver [$tie_net getFirstOutput]
    if { $tie_driver != "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0 } {
      odb::dbInst_destroy [$tie_driver getInst]
      odb::dbNet_destroy $tie_net
    }
  }
}

# Connect each chain
set chain_index 0
foreach chain $chains {
  if { [llength $chain] == 0 } {
    error "scan_stitch: chain $chain_index is empty"
  }
  set previous [port_net $block "scan_in\[$chain_index\]" $chain_index $small_buffer_master]
  foreach inst $chain {
    set scan_input [$inst findITerm SI]
    if { [$scan_input getNet] != "NULL" } {
      $scan_input disconnect
    }
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $previous
    }
  }
  drive_scan_out $block "scan_out\[$chain_index\]" $chain_index $previous [lindex $chain end] $small_buffer_master

  set domain_name [expr { $chain_index == $host_chain ? "hclk" : "clk_core" }]
  puts [format "scan_stitch: chain %d %-8s %5d flops, %s to %s" $chain_index $domain_name [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr chain_index
}

# Buffer one level of the scan enable tree
# Sinks are grouped in square tiles, and each group of at most max_fanout sinks gets a buffer at its centre.
proc buffer_level { block sinks tile max_fanout prefix master } {
  set groups [dict create]
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    set key "[expr { int($x / $tile) }],[expr { int($y / $tile) }]"
    dict lappend groups $key $sink
  }

  set inputs {}
  set count 0
  foreach key [lsort [dict keys $groups]] {
    set members [dict get $groups $key]
    for { set first 0 } { $first < [llength $members] } { incr first $max_fanout } {
      set group [lrange $members $first [expr { $first + $max_fanout - 1 }]]
      set net [odb::dbNet_create $block "${prefix}_net_$count"]
      set buffer [odb::dbInst_create $block $master "${prefix}_$count"]
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        lassign [[$sink getInst] getLocation] x y
        set sum_x [expr { $sum_x + $x }]
        set sum_y [expr { $sum_y + $y }]
        $sink disconnect
        $sink connect $net
      }
      [$buffer findITerm Y] connect $net
      place_at $buffer [expr { $sum_x / [llength $group] }] [expr { $sum_y / [llength $group] }]
      lappend inputs [$buffer findITerm A]
      incr count
    }
  }
  return $inputs
}

# Collect the scan enable sinks behind any buffers and inverter pairs placed so far
proc enable_sinks { net inverted sinks_name old_name } {
  upvar $sinks_name sinks
  upvar $old_name old_buffers
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(BUF|INV)} $master] } {
      lappend old_buffers $inst
      set next [expr { [string match INV* $master] ? !$inverted : $inverted }]
      enable_sinks [[$inst findITerm Y] getNet] $next sinks old_buffers
    } elseif { $inverted } {
      error "scan_stitch: [$inst getName] gets scan_en inverted"
    } else {
      lappend sinks $iterm
    }
  }
}

# Build the scan enable tree
# Buffers that placement or an earlier repair put on the net are replaced by a tree that follows the tiles. Its
# buffers and nets are marked dont_touch, because repair_design otherwise merges them into leaves of 80 pins and more.
# The root net stays free, so that repair can size the port's drive across the die.
set scan_en_net [port_net $block scan_en]
set sinks {}
set old_buffers {}
enable_sinks $scan_en_net 0 sinks old_buffers
set inputs [buffer_level $block $sinks [expr { 20 * $dbu }] 24 scan_en_leaf $buffer_master]
set tree_inputs $inputs
set levels [list "[llength $inputs] leaf"]
set tile 60
foreach level {branch trunk} {
  if { [llength $inputs] <= 12 } {
    break
  }
  set inputs [buffer_level $block $inputs [expr { $tile * $dbu }] 12 scan_en_$level $buffer_master]
  set tree_inputs [concat $tree_inputs $inputs]
  lappend levels "[llength $inputs] $level"
  set tile [expr { $tile * 3 }]
}
foreach inst $old_buffers {
  set old_net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $old_net
}
foreach iterm $inputs {
  $iterm connect $scan_en_net
}
foreach iterm $tree_inputs {
  set buffer [$iterm getInst]
  [[$buffer findITerm Y] getNet] setDoNotTouch 1
  $buffer setDoNotTouch 1
}
puts "scan_stitch: scan_en tree of [join [lreverse $levels] {, }] buffers drives [llength $sinks] pins,\
  [llength $old_buffers] earlier buffers and inverters removed"

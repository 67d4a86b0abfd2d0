# Scan chain stitching by location

# Follow a clock net up through buffers, inverters and clock gates to its root (a port or another cell's output)
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return "undriven:[$net getName]"
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    set input ""
    if {[regexp {^(BUF|INV|HB|CKINV)} $master_name]} {
      set input [$inst findITerm A]
    } elseif {[regexp {^ICG} $master_name]} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "" || $input eq "NULL" || [$input getNet] eq "NULL"} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [$input getNet]
  }
  error "clock trace of [$net getName] does not end"
}

# Tell whether a net carries a constant from a tie cell, through buffers, or has no driver at all
proc is_constant_net {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [expr {[llength [$net getBTerms]] == 1}]
    }
    set master_name [[[$driver getInst] getMaster] getName]
    if {[string match TIE* $master_name]} {
      return 1
    }
    if {![string match BUF* $master_name]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return 1
    }
  }
  return 0
}

# Tell whether a net has no load among the cells
proc has_no_cell_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  return 1
}

# Return the net on a port, making one if the port has none
proc port_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

# Return the net on an output pin, making one if the pin has none
proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# Centre of an instance in um
proc inst_centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Order one stripe of flops as a U, up its west half and down its east half, to keep both ends near the pins
proc u_order {flops} {
  set by_x [lsort -real -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -real -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -real -decreasing -index 2 [lrange $by_x $half end]]
  return [concat $up $down]
}

# Stitch every open scan port pair to chains of flops, grouped by clock root and cut into stripes by x
proc stitch_scan_chains {limit exclude_patterns first_stage_patterns} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  # Collect scan flops and their clock roots
  set flops {}
  set groups {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SE] eq "NULL" || [$master findMTerm SI] eq "NULL"} {
      continue
    }
    set name [$inst getName]
    set skip 0
    foreach pattern $exclude_patterns {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    if {$skip} {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
      error "scan flop $name has no clock"
    }
    set root [clock_root $clock_net]
    dict set flops $name [list $inst $root]
    lassign [inst_centre $inst] x y
    dict lappend groups $root [list $name $x $y]
  }

  # Mark synchroniser first stages by name, or by a D pin driven straight from a flop of another clock root
  set first_stages {}
  dict for {name entry} $flops {
    lassign $entry inst root
    foreach pattern $first_stage_patterns {
      if {[string match $pattern $name]} {
        dict set first_stages $name 1
      }
    }
    set data_net [[$inst findITerm D] getNet]
    if {$data_net eq "NULL"} {
      continue
    }
    foreach iterm [$data_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [[$iterm getInst] getName]
        if {[dict exists $flops $source] && [lindex [dict get $flops $source] 1] ne $root} {
          dict set first_stages $name 1
        }
      }
    }
  }

  # Find the open port pairs, with scan_in unloaded and scan_out on a constant
  set pairs {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
      continue
    }
    set out [$block findBTerm "scan_out\[$index\]"]
    if {$out eq "NULL"} {
      continue
    }
    set in_net [$bterm getNet]
    if {($in_net eq "NULL" || [has_no_cell_load $in_net]) && ([$out getNet] eq "NULL" || [is_constant_net [$out getNet]])} {
      lassign [$bterm getFirstPinLocation] placed px py
      lappend pairs [list $index [expr {$placed ? $px : $index}] $bterm $out]
    }
  }
  set pairs [lsort -real -index 1 $pairs]
  set available [llength $pairs]

  # Give each clock root its share of the chains
  set total 0
  set shares {}
  dict for {root members} $groups {
    set count [llength $members]
    incr total $count
    dict set shares $root [expr {int(ceil(double($count) / $limit))}]
  }
  set needed [tcl::mathop::+ 0 {*}[dict values $shares]]
  # Stop when the scan ports are too few for the chain limit. A trial run can set FLOW_ALLOW_LONG_CHAINS
  # to stitch longer chains anyway, so that timing can be judged while the port count is being fixed.
  if {$needed > $available} {
    set message "scan: $total flops need $needed chains of at most $limit, but only $available port pairs are open"
    if {![info exists ::env(FLOW_ALLOW_LONG_CHAINS)]} {
      error $message
    }
    puts "WARNING $message; stitching longer chains for a trial"
    dict for {root chains} $shares {
      dict set shares $root 1
    }
    set needed [dict size $shares]
  }
  while {$needed < $available} {
    set worst ""
    set worst_load 0
    dict for {root chains} $shares {
      set load [expr {double([llength [dict get $groups $root]]) / $chains}]
      if {$load > $worst_load} {
        set worst $root
        set worst_load $load
      }
    }
    dict incr shares $worst
    incr needed
  }

  # Cut each group into stripes by x and order each stripe
  set chains {}
  dict for {root members} $groups {
    set chain_count [dict get $shares $root]
    set by_x [lsort -real -index 1 $members]
    set size [llength $by_x]
    for {set k 0} {$k < $chain_count} {incr k} {
      set first [expr {$k * $size / $chain_count}]
      set last [expr {($k + 1) * $size / $chain_count - 1}]
      set ordered [u_order [lrange $by_x $first $last]]
      set names {}
      set sum_x 0.0
      foreach member $ordered {
        lappend names [lindex $member 0]
        set sum_x [expr {$sum_x + [lindex $member 1]}]
      }
      # Keep a synchroniser first stage off the end of a chain
      for {set j [expr {[llength $names] - 1}]} {$j >= 0} {incr j -1} {
        if {![dict exists $first_stages [lindex $names $j]]} {
          break
        }
      }
      if {$j < 0} {
        error "scan: chain of clock $root holds only synchroniser first stages"
      }
      set tail [lindex $names $j]
      set names [concat [lreplace $names $j $j] [list $tail]]
      lappend chains [list [expr {$sum_x / max(1, [llength $names])}] $root $names]
    }
  }
  set chains [lsort -real -index 0 $chains]

  # Wire the scan enable to every scan flop
  set enable_net [port_net [$block findBTerm scan_en]]
  dict for {name entry} $flops {
    [[lindex $entry 0] findITerm SE] connect $enable_net
  }

  # Wire each chain from its scan_in port to a buffer on its scan_out port
  set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
  foreach chain $chains pair $pairs {
    lassign $chain centre root names
    lassign $pair index position in_bterm out_bterm
    set previous_net [port_net $in_bterm]
    foreach name $names {
      set inst [lindex [dict get $flops $name] 0]
      [$inst findITerm SI] connect $previous_net
      set previous_net [output_net [$inst findITerm QN]]
    }
    set out_net [port_net $out_bterm]
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm disconnect
      }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous_net
    [$buffer findITerm Y] connect $out_net
    lassign [inst_centre [lindex [dict get $flops [lindex $names end]] 0]] x y
    set dbu [$block getDbUnitsPerMicron]
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    puts [format "scan chain %d: %d flops, clock %s, centre x %.1f um" $index [llength $names] $root $centre]
  }

  # Remove cells that drove the scan outputs and now drive nothing
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      set master_name [[$inst getMaster] getName]
      if {![regexp {^(TIE|BUF)} $master_name] || [$inst isDoNotTouch]} {
        continue
      }
      set used 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set net [$iterm getNet]
          if {![has_no_cell_load $net] || [llength [$net getBTerms]] > 0} {
            set used 1
          }
        }
      }
      if {!$used} {
        puts "scan: removing [$inst getName] ($master_name), which drives nothing"
        odb::dbInst_destroy $inst
        set removed 1
      }
    }
  }
  puts "scan: [dict size $flops] flops on [llength $chains] chains, [dict size $first_stages] synchroniser first stages kept off chain ends"
}

# Stop early when the scan ports cannot hold every scan flop within the chain limit
proc check_scan_ports {limit} {
  set block [ord::get_db_block]
  set flops 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
      incr flops
    }
  }
  set ports 0
  foreach bterm [$block getBTerms] {
    if {[string match {scan_out\[*} [$bterm getName]] && ([$bterm getNet] eq "NULL" || [is_constant_net [$bterm getNet]])} {
      incr ports
    }
  }
  set needed [expr {int(ceil(double($flops) / $limit))}]
  set message "scan: $flops scan flops need $needed chains of at most $limit, and the design has $ports open scan_out ports"
  if {$needed <= $ports} {
    puts $message
  } elseif {[info exists ::env(FLOW_ALLOW_LONG_CHAINS)]} {
    puts "WARNING $message"
  } else {
    error $message
  }
}

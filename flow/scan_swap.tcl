# Scan flop swap

# Replace every mapped flop by its scan twin, keeping name and connections.
# SE and SI stay open here and are wired when the chains are stitched after global placement.
proc swap_scan_flops {flop_map exclude_patterns} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^([A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> base suffix]} {
      continue
    }
    if {![dict exists $flop_map $base]} {
      continue
    }
    set scan_master [$db findMaster [dict get $flop_map $base]_$suffix]
    if {$scan_master eq "NULL"} {
      error "no scan twin for $master_name"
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
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    $inst rename ${name}_unscanned
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    odb::dbInst_destroy $inst
    incr swapped
  }
  puts "scan swap: $swapped flops replaced"
  return $swapped
}


# ==============================================================================
# scan.tcl
# Scan flop swap and chain stitching by location
# ==============================================================================

# Scan flop with the same edge, drive and threshold, or nothing
proc scan_twin {master} {
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> edge drive vt]} {
    return ""
  }
  set twin [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL" || $twin eq ""} {
    error "No scan twin for [$master getName]"
  }
  return $twin
}

# Net of a port, made if the port has none
proc port_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || $bterm eq ""} {
    error "Port $port is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

# Supply pins carry no logic
proc is_supply {iterm} {
  return [expr {[$iterm getSigType] in {POWER GROUND}}]
}

# Net on an output pin, made if the pin has none
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

# The twin has two pins more, which swapMaster refuses, so each flop is made
# anew under its own name and takes over its nets
proc scan_swap {enable_port} {
  set block  [ord::get_db_block]
  set enable [port_net $enable_port]
  set count 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [$inst getMaster]]
    if {$twin eq ""} {
      continue
    }
    set name [$inst getName]
    set nets [dict create]
    foreach iterm [$inst getITerms] {
      if {![is_supply $iterm] && [$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $enable
    incr count
  }
  puts "Scan swap: $count flops"
  return $count
}

# ------------------------------------------------------------------------------
# Clock domain of every register
# ------------------------------------------------------------------------------

# Follows each functional clock from its port through muxes, buffers and
# clock gates to the clock pins it reaches. A register reached from two
# clocks is an error, since a chain holds one domain.
proc register_domains {clock_domains} {
  set domains [dict create]
  foreach {domain port} $clock_domains {
    set queue [list [port_net $port]]
    set seen [dict create]
    while {[llength $queue] > 0} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        set cell   [$master getName]
        set pin    [[$iterm getMTerm] getName]
        if {[$master isBlock]} {
          continue
        }
        if {[regexp {^ICG} $cell]} {
          if {$pin eq "CLK"} {
            lappend queue [output_net $inst GCLK]
          }
          continue
        }
        if {[regexp {^(SDF|DFF)} $cell]} {
          if {$pin ne "CLK"} {
            continue
          }
          set name [$inst getName]
          if {[dict exists $domains $name] && [dict get $domains $name] ne $domain} {
            error "Register $name is clocked from two domains"
          }
          dict set domains $name $domain
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && ![is_supply $output]} {
            set next [$output getNet]
            if {$next ne "NULL" && $next ne ""} {
              lappend queue $next
            }
          }
        }
      }
    }
  }
  return $domains
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

# Removes the cells that only drove a net that lost its last reader
proc remove_dead_logic {net} {
  set block [ord::get_db_block]
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT" && ![is_supply $iterm] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_logic $input
    }
  }
}

# Chains per domain: enough for the length limit, the rest to the longest.
# Where the ports are too few for the limit, the chains are stitched longer
# with a warning, so that layout goes on, and the floorplan check fails.
proc chain_counts {sizes chain_count chain_limit} {
  set needed 0
  set flops 0
  dict for {domain size} $sizes {
    incr needed [expr {max(1, ($size + $chain_limit - 1) / $chain_limit)}]
    incr flops $size
  }
  if {$needed > $chain_count} {
    set longer [expr {($flops + $chain_count - 1) / $chain_count}]
    puts "Warning: scan needs $needed chains of at most $chain_limit flops, over $chain_count; chains of up to about $longer"
    while {$needed > $chain_count} {
      incr longer [expr {max(1, $longer / 100)}]
      set needed 0
      dict for {domain size} $sizes {
        incr needed [expr {max(1, ($size + $longer - 1) / $longer)}]
      }
    }
    set chain_limit $longer
  }

  set counts [dict create]
  set total 0
  dict for {domain size} $sizes {
    set count [expr {max(1, ($size + $chain_limit - 1) / $chain_limit)}]
    dict set counts $domain $count
    incr total $count
  }
  while {$total < $chain_count} {
    set longest ""
    set length 0.0
    dict for {domain size} $sizes {
      set share [expr {double($size) / [dict get $counts $domain]}]
      if {$share > $length && [dict get $counts $domain] < $size} {
        set longest $domain
        set length $share
      }
    }
    if {$longest eq ""} {
      break
    }
    dict incr counts $longest
    incr total
  }
  return $counts
}

# Orders registers along horizontal stripes, alternately east and west
proc snake_order {insts stripe} {
  global dbu
  set keys {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {int($y / ($stripe * $dbu))}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keys [list $band $along $inst]
  }
  set ordered {}
  foreach key [lsort -integer -index 1 $keys] {
    lappend ordered $key
  }
  set result {}
  foreach key [lsort -integer -index 0 $ordered] {
    lappend result [lindex $key 2]
  }
  return $result
}

proc scan_stitch {} {
  global scan_chain_count scan_chain_limit scan_in_port scan_out_port scan_stripe
  global clock_domains sync_first_pattern report_dir dbu
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set domains [register_domains $clock_domains]
  set members [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^SDF} [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    if {![dict exists $domains $name]} {
      error "Scan flop $name is reached by no functional clock"
    }
    dict lappend members [dict get $domains $name] $inst
  }

  set sizes [dict create]
  foreach {domain port} $clock_domains {
    if {[dict exists $members $domain]} {
      dict set sizes $domain [llength [dict get $members $domain]]
    }
  }
  set counts [chain_counts $sizes $scan_chain_count $scan_chain_limit]

  set chain 0
  set report [open [file join $report_dir scan_chains.txt] w]
  puts $report [format "%-6s %-6s %6s  %s" chain domain flops last]
  dict for {domain count} $counts {
    set ordered [snake_order [dict get $members $domain] $scan_stripe]
    set size [llength $ordered]
    for {set part 0} {$part < $count} {incr part} {
      set first [expr {$part * $size / $count}]
      set last  [expr {($part + 1) * $size / $count - 1}]
      set flops [lrange $ordered $first $last]

      # A chain must not end on the first stage of a synchronizer
      set end [expr {[llength $flops] - 1}]
      set keep $end
      while {$keep >= 0 && [regexp $sync_first_pattern [[lindex $flops $keep] getName]]} {
        incr keep -1
      }
      if {$keep < 0} {
        error "Chain $chain holds only synchronizer first stages"
      }
      if {$keep != $end} {
        set moved [lindex $flops $keep]
        set flops [lreplace $flops $keep $keep]
        lappend flops $moved
      }

      set previous [port_net "$scan_in_port\[$chain\]"]
      foreach flop $flops {
        [$flop findITerm SI] connect $previous
        set previous [output_net $flop QN]
      }
      set out [[ord::get_db_block] findBTerm "$scan_out_port\[$chain\]"]
      set tied [$out getNet]
      $out disconnect
      $out connect $previous
      if {$tied ne "NULL" && $tied ne ""} {
        remove_dead_logic $tied
      }
      puts $report [format "%-6d %-6s %6d  %s" $chain $domain [llength $flops] [[lindex $flops end] getName]]
      incr chain
    }
  }
  close $report
  puts "Scan stitch: $chain chains"
}

# ==============================================================================
# ingress_nets.tcl
# Ingress placement, wires, repair buffers and power
# ==============================================================================

source [file join [file dirname [info script]] .. flow config.tcl]

# The measurement shares the machine with the flow, so it keeps to four
set_thread_count [expr {min($thread_count, 4)}]

if {![info exists ::env(DEF_FILE)] || ![file readable $::env(DEF_FILE)]} {
  puts "ingress_nets: no readable DEF_FILE"
  exit 1
}
set out_dir [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "."}]
set power_wanted [expr {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""}]

# Power is taken at the typical corner, as the sign-off command takes it
foreach lib [concat [string map {_SS_ _TT_} $slow_libs] $macro_libs] {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Netlist walks
# ------------------------------------------------------------------------------

# Cones end at flops, clock gates and macros; scan and clock pins carry no data
set register_pattern {^(SDF|DFF|ICG|DHL|DLL)}
set repair_pattern   {^(rebuffer|split|wire|hold|load_slew)}

proc bare {name} {
  return [string map {\\ ""} $name]
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc area {inst} {
  set master [$inst getMaster]
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc fetch {table args} {
  return [expr {[dict exists $table {*}$args] ? [dict get $table {*}$args] : 0.0}]
}

proc is_stop {inst} {
  global register_pattern
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp $register_pattern [$master getName]]}]
}

proc is_repair {inst} {
  global repair_pattern
  return [expr {$inst ne "NULL" && [regexp $repair_pattern [$inst getName]]}]
}

proc pins {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND CLOCK} || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[$iterm getIoType] eq $direction && [[$iterm getMTerm] getName] ni {SI SE}} {
      lappend found $iterm
    }
  }
  return $found
}

proc output_nets {insts} {
  set nets {}
  foreach inst $insts {
    foreach iterm [pins $inst OUTPUT] {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc data_nets {insts} {
  set nets {}
  foreach inst $insts {
    foreach iterm [pins $inst INPUT] {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return $nets
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Nets from the given ones through logic, forward to the next registers or
# backward to the registers and ports that feed them
proc cone {nets direction} {
  global excluded
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen $net] || [dict exists $excluded $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[is_stop $inst]} {
        continue
      }
      if {$direction eq "forward" && [$iterm getIoType] eq "INPUT"} {
        lappend nets {*}[output_nets [list $inst]]
      } elseif {$direction eq "backward" && [$iterm getIoType] eq "OUTPUT"} {
        foreach input [pins $inst INPUT] {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return [dict keys $seen]
}

# One connection: the nets from a driver through its repair buffers, and
# the places of the driver and of every sink behind them. Scan pins count
# only when asked, since the chains are stitched by placement.
proc connection {net {with_scan 0}} {
  set nets {}
  set points {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[$iterm getSigType] in {POWER GROUND} || (!$with_scan && $pin in {SI SE})} {
        continue
      }
      if {[is_repair $inst]} {
        if {[$iterm getIoType] eq "INPUT"} {
          lappend queue {*}[output_nets [list $inst]]
        }
        continue
      }
      lassign [$iterm getAvgXY] placed x y
      lappend points [list [microns $x] [microns $y] $inst $pin]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [microns [$box xMin]] [microns [$box yMin]] NULL port]
    }
  }
  return [list $nets $points]
}

proc span {points} {
  if {[llength $points] < 2} {
    return 0.0
  }
  set xs [lsort -real [lmap point $points {lindex $point 0}]]
  set ys [lsort -real [lmap point $points {lindex $point 1}]]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

# ------------------------------------------------------------------------------
# Groups of nets of each engine
# ------------------------------------------------------------------------------

# The reset trees reach every register wherever it stands, so they are left
# out: the synchronizer outputs, the gates that hold them in test mode, and
# the buffers and inverters behind those
set excluded [dict create]
set queue {}
foreach inst [$block getInsts] {
  if {[regexp {^u_[a-z]+_reset_sync\.held} [bare [$inst getName]]]} {
    foreach net [output_nets [list $inst]] {
      dict set excluded $net 1
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT" && ![is_stop [$iterm getInst]]} {
          lappend queue {*}[output_nets [list [$iterm getInst]]]
        }
      }
    }
  }
}
while {[llength $queue]} {
  set net [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  if {[dict exists $excluded $net]} {
    continue
  }
  dict set excluded $net 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] eq "INPUT" && [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
      lappend queue {*}[output_nets [list $inst]]
    }
  }
}
puts "reset tree: [dict size $excluded] nets left out"

set core    [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set centre  [expr {($core_y0 + $core_y1) / 2.0}]

# Registers by role; the first pattern that matches takes the register
set roles {
  input_flow   {^(input|lane)_flow}
  input_valid  {^(input|lane)_valid}
  input_block  {^(input|lane)_block}
  look         {^u_ingress\.decode_(valid|high)}
  rate_port    {^u_scheduler\.rate_wr_}
  rate_input   {^u_ingress\.rate_(write|bank|flow|value)}
  state        {^u_ingress\.(g_rate_group\[\d+\]\.group_rate|tokens)}
  kept         {^u_ingress\.(blk|event)_(flow|valid|block|idle)}
  kept_data    {^u_ingress\.blk_data}
}
set lane_width {valid 1 flow 6 block 66}

# A net shared by two groups counts in the first. The input registers' own
# outputs count as input wires, wherever they lead.
set group_order {
  lane.flow lane.valid lane.block lookup
  input.flow input.valid input.block
  rate.source rate.port rate.fanout
  state.read state.update
  return.control return.data
}

# The ingress as the estimate moves it: its registers but the kept block and
# the block copy, which already stand at the west edge, the input and rate
# port registers, and the logic on its nets east of the macro row
set own_pattern {u_ingress\.(decode_(valid|flow|idle|high|tokens|refill)|refill|last|tokens|g_rate|rate_|blk_valid)|input_(flow|valid)|lane_(flow|valid)|u_scheduler\.rate_wr_}
set fixed_groups {lane.block input.block return.data lookup}

set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp $engine_pattern [$inst getName] -> engine]} {
    lappend engines $engine
  }
}

set rows {}
set connections {}
set net_group [dict create]
foreach engine [lsort -integer -unique $engines] {
  set prefix "^g_engine\\\[$engine\\\]\\.u_engine\\."
  set registers [dict create]
  set macros {}
  set body [dict create]
  foreach inst [$block getInsts] {
    if {![regexp "$prefix\(.*\)$" [bare [$inst getName]] -> local]} {
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
      continue
    }
    if {[regexp "^($own_pattern)" $local]} {
      dict set body $inst 1
    }
    dict for {role pattern} $roles {
      if {[regexp $pattern $local]} {
        dict lappend registers $role $inst
        break
      }
    }
  }

  set lane [dict create]
  foreach bterm [$block getBTerms] {
    if {[regexp {^client_(valid|flow|block)\[(\d+)\]$} [$bterm getName] -> port bit] &&
        $bit / [dict get $lane_width $port] == $engine} {
      dict lappend lane $port [$bterm getNet]
    }
  }

  set groups [dict create \
    lane.flow      [cone [dict get $lane flow] forward] \
    lane.valid     [cone [dict get $lane valid] forward] \
    lane.block     [cone [dict get $lane block] forward] \
    lookup         [cone [data_nets [dict get $registers look]] backward] \
    input.flow     [cone [output_nets [dict get $registers input_flow]] forward] \
    input.valid    [cone [output_nets [dict get $registers input_valid]] forward] \
    input.block    [cone [output_nets [dict get $registers input_block]] forward] \
    rate.source    [cone [data_nets [dict get $registers rate_port]] backward] \
    rate.port      [cone [output_nets [dict get $registers rate_port]] forward] \
    rate.fanout    [cone [output_nets [dict get $registers rate_input]] forward] \
    state.read     [cone [output_nets [dict get $registers state]] forward] \
    state.update   [cone [data_nets [dict get $registers state]] backward] \
    return.control [cone [data_nets [dict get $registers kept]] backward] \
    return.data    [cone [data_nets [dict get $registers kept_data]] backward] ]
  set owner [dict create]
  foreach role {input_flow input_valid} group {input.flow input.valid} {
    foreach net [output_nets [dict get $registers $role]] {
      dict set owner $net $group
    }
  }
  foreach group $group_order {
    foreach net [dict get $groups $group] {
      if {![dict exists $owner $net]} {
        dict set owner $net $group
        dict set net_group [$net getName] [list $engine $group]
      }
    }
  }
  foreach role {input_flow input_valid} group {input.flow input.valid} {
    foreach net [output_nets [dict get $registers $role]] {
      dict set net_group [$net getName] [list $engine $group]
    }
  }

  # Macro row of the engine and the pockets at both of its ends
  set north  [expr {[microns [[[lindex $macros 0] getBBox] yMin]] > $centre}]
  set row_x0 [tcl::mathfunc::min {*}[lmap inst $macros {microns [[$inst getBBox] xMin]}]]
  set row_x1 [tcl::mathfunc::max {*}[lmap inst $macros {microns [[$inst getBBox] xMax]}]]
  set depth  0.0
  foreach inst $macros {
    set box [$inst getBBox]
    if {($north ? $core_y1 - [microns [$box yMax]] : [microns [$box yMin]] - $core_y0) < 1.0} {
      set depth [expr {max($depth, $north ? $core_y1 - [microns [$box yMin]] : [microns [$box yMax]] - $core_y0)}]
    }
  }
  set row_y0 [expr {$north ? $core_y1 - $depth : $core_y0}]
  set row_y1 [expr {$north ? $core_y1 : $core_y0 + $depth}]

  # Logic east of the row joins the ingress, and so does logic west of it
  # that feeds nothing but the ingress registers
  dict for {net group} $owner {
    set source [driver $net]
    if {$group in $fixed_groups || $source eq "NULL" || [is_stop $source] || [is_repair $source]} {
      continue
    }
    lassign [$source getLocation] x y
    set sinks [lmap point [lindex [connection $net] 1] {expr {[lindex $point 2] in [list NULL $source] ? [continue] : [lindex $point 2]}}]
    set outside [lmap inst $sinks {expr {[dict exists $body $inst] && [is_stop $inst] ? [continue] : $inst}}]
    if {[microns $x] >= $row_x1 && ($north ? [microns $y] > $centre : [microns $y] < $centre) || ([llength $sinks] && ![llength $outside])} {
      dict set body $source 1
    }
  }

  # The look-ups of flow enables and high marks go along only in the second
  # estimate; their registers stay
  set with_look $body
  foreach net [dict get $groups lookup] {
    set source [driver $net]
    if {$source ne "NULL" && ![is_stop $source] && ![is_repair $source]} {
      dict set with_look $source 1
    }
  }

  # Pocket areas and what fills them
  set filled [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller] || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    set x [microns $x]
    set y [microns $y]
    if {$y < $row_y0 || $y >= $row_y1 || ($x >= $row_x0 && $x < $row_x1)} {
      continue
    }
    set side [expr {$x < $row_x0 ? "west" : "east"}]
    dict set filled $side cells [expr {[fetch $filled $side cells] + [area $inst]}]
    if {[dict exists $body $inst]} {
      dict set filled $side ingress [expr {[fetch $filled $side ingress] + [area $inst]}]
    }
  }
  foreach side {west east} x0 [list $core_x0 $row_x1] x1 [list $row_x0 $core_x1] {
    puts [format "engine %d %s pocket: x %.1f to %.1f, y %.1f to %.1f um, %.0f um2, cells %.0f um2, ingress %.0f um2" \
      $engine $side $x0 $x1 $row_y0 $row_y1 [expr {($x1 - $x0) * $depth}] [fetch $filled $side cells] [fetch $filled $side ingress]]
  }

  # The estimates put the ingress in the west pocket at its own height,
  # scaled to the pocket's width; what stood west of the row goes to the
  # edge, and all else stays
  set scale [expr {($row_x0 - $core_x0) / ($core_x1 - $row_x1)}]

  foreach group $group_order {
    set nets [lmap net [dict get $groups $group] {expr {[dict get $owner $net] eq $group ? $net : [continue]}}]
    set buffers 0
    set hold_data 0
    set hold_scan 0
    set repair_area 0.0
    set crossing 0
    set outside_x 0.0
    foreach net $nets {
      set source [driver $net]
      if {[is_repair $source]} {
        if {![string match hold* [$source getName]]} {
          incr buffers
        } elseif {[lsort -unique [lmap point [lindex [connection $net 1] 1] {lindex $point 3}]] eq "SI"} {
          incr hold_scan
        } else {
          incr hold_data
        }
        set repair_area [expr {$repair_area + [area $source]}]
        continue
      }
      lassign [connection $net] tree points
      set spans {}
      foreach moved [list {} $body $with_look] {
        set shifted {}
        foreach point $points {
          lassign $point x y inst
          if {$inst ne "NULL" && [dict exists $moved $inst]} {
            set x [expr {$core_x0 + max(0.0, $x - $row_x1) * $scale}]
          }
          lappend shifted [list $x $y]
        }
        lappend spans [span $shifted]
      }
      lappend connections [list $engine $group {*}$spans [llength $points] $tree]

      # Wires that leave the ingress, and where their other ends stand
      set outside [lmap point $points {expr {[lindex $point 2] ne "NULL" && [dict exists $body [lindex $point 2]] ? [continue] : [lindex $point 0]}}]
      if {[llength $outside] && [llength $outside] < [llength $points]} {
        incr crossing
        set outside_x [expr {$outside_x + [tcl::mathop::+ {*}$outside] / [llength $outside]}]
      }
    }
    lappend rows [list $engine $group [llength $nets] $buffers $hold_data $hold_scan $repair_area \
      $crossing [expr {$crossing ? $outside_x / $crossing : 0.0}]]
  }
}

# ------------------------------------------------------------------------------
# Routed length of every net, from the DEF's wiring
# ------------------------------------------------------------------------------

set length_file [file join $out_dir ingress_lengths.csv]
suppress_message GRT 240
report_wire_length -net [dict keys $net_group] -detailed_route -file $length_file

set routed [dict create]
set file  [open $length_file]
set table [open [file join $out_dir ingress_nets.tsv] w]
puts $table "engine\tgroup\tnet\tdriver\trouted_um"
gets $file
set measured 0
while {[gets $file line] >= 0} {
  lassign $line tool name length
  incr measured
  lassign [dict get $net_group $name] engine group
  dict set routed $engine $group [expr {[fetch $routed $engine $group] + $length}]
  set source [driver [$block findNet $name]]
  puts $table [join [list $engine $group $name [expr {$source eq "NULL" ? "port" : [bare [$source getName]]}] $length] \t]
}
close $file
close $table
if {$measured != [dict size $net_group]} {
  puts "ingress_nets: $measured routed lengths for [dict size $net_group] nets"
  exit 1
}

# ------------------------------------------------------------------------------
# Power: switching of the nets, and all of their repair buffers
# ------------------------------------------------------------------------------

# Without the workload's activity every signal pin toggles once in ten cycles
set toggle_rate 0.1

set power [dict create]
if {$power_wanted} {
  read_sdc [file join [file dirname [info script]] .. constraints func.sdc]
  read_spef $::env(SPEF_FILE)
  if {[info exists ::env(ACTIVITY_FILE)] && $::env(ACTIVITY_FILE) ne ""} {
    # The sign-off command's activity file keeps its table in its own namespace
    namespace eval ::so {}
    source $::env(ACTIVITY_FILE)
    puts "activity: $::env(ACTIVITY_FILE)"
  } else {
    set_power_activity -global -activity $toggle_rate
    puts "activity: $toggle_rate toggles per cycle on every signal pin, assumed"
  }
  set scene [sta::cmd_scene]
  set net_power [dict create]
  dict for {name place} $net_group {
    set source [driver [$block findNet $name]]
    if {$source ne "NULL"} {
      lassign [sta::instance_power [sta::find_instance [$source getName]] $scene] internal switching leakage total
      dict set net_power $name [expr {[is_repair $source] ? $total : $switching}]
    }
  }

  # A connection's estimate scales its power with its load, the span plus a
  # length of wire for each pin that loads as much (about 0.6 fF against
  # 0.15 fF/um)
  set pin_length 4.0
  foreach item $connections {
    lassign $item engine group now first second count tree
    set watts [tcl::mathop::+ 0.0 {*}[lmap net $tree {fetch $net_power [$net getName]}]]
    set load [expr {$now + $pin_length * $count}]
    set ratios [lmap moved [list $first $second] {expr {($moved + $pin_length * $count) / $load}}]
    foreach key {now first second} factor [list 1.0 {*}$ratios] {
      dict set power $engine $group $key [expr {[fetch $power $engine $group $key] + $watts * $factor * 1e6}]
    }
  }
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

set spans [dict create]
foreach item $connections {
  lassign $item engine group now first second
  foreach key {now first second} value [list $now $first $second] {
    dict set spans $engine $group $key [expr {[fetch $spans $engine $group $key] + $value}]
  }
}

puts "Lengths in um, areas in um2, power in uW; the estimates move the ingress to"
puts "the west pocket without (1) and with (2) the look-ups"
puts [format "%-2s %-15s %6s %9s %9s %9s %9s %5s %5s %5s %7s %8s %8s %8s %5s %6s" \
  e group nets routed span span_1 span_2 buf hold hold_si rep_um2 power power_1 power_2 cross out_x]
foreach row $rows {
  lassign $row engine group nets buffers hold_data hold_scan repair_area crossing outside_x
  puts [format "%-2d %-15s %6d %9.1f %9.1f %9.1f %9.1f %5d %5d %5d %7.2f %8.2f %8.2f %8.2f %5d %6.1f" \
    $engine $group $nets [fetch $routed $engine $group] \
    [fetch $spans $engine $group now] [fetch $spans $engine $group first] [fetch $spans $engine $group second] \
    $buffers $hold_data $hold_scan $repair_area \
    [fetch $power $engine $group now] [fetch $power $engine $group first] [fetch $power $engine $group second] \
    $crossing $outside_x]
}

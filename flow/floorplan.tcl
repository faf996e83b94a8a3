# ==============================================================================
# floorplan.tcl
# Outline, macro rows, pins, power grid and scan swap
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_verilog $::env(NETLIST)
link_design $design
load_timing

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc area_um2 {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Cell area counts each flop as its scan twin, since the swap comes below
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_um2 $master]}]
    continue
  }
  set twin [scan_twin $master]
  if {$twin ne ""} {
    set master $twin
  }
  set cell_area [expr {$cell_area + [area_um2 $master]}]
}

set engine_count 0
foreach bterm [$block getBTerms] {
  if {[string match {client_valid*} [$bterm getName]]} {
    incr engine_count
  }
}
if {$engine_count != [dict size $row_plan]} {
  error "No floorplan for $engine_count engines, only for [dict size $row_plan]"
}

set core_area   $frozen_core_area
set core_width  [snap [expr {sqrt($core_area * $core_aspect)}] $site_width]
set core_height [snap [expr {$core_area / $core_width}] [expr {2 * $row_height}]]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]
set aspect      [expr {$die_width / $die_height}]

if {$aspect > $max_aspect || $aspect < 1.0 / $max_aspect} {
  error "Outline $die_width x $die_height has an aspect of $aspect, over $max_aspect"
}

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site      $site_name
source [file join $platform_dir openRoad make_tracks.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_margin + $core_width}]
set core_y1 [expr {$core_margin + $core_height}]
set middle  [expr {($core_x0 + $core_x1) / 2.0}]

# ------------------------------------------------------------------------------
# Macros by engine
# ------------------------------------------------------------------------------

# Each macro is filed under its engine and its role, in name order
set macro_roles {
  fakeram7_256x256  bank
  fakeram7_256x34   side
  fakeram7_256x32   calendar
  fakeram7_128x64   rate
  fakeregfile_64x64 regfile
}

set engine_macros [dict create]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master [[$inst getMaster] getName]
  if {![dict exists $macro_roles $master]} {
    continue
  }
  set name [$inst getName]
  if {![regexp $engine_pattern $name -> engine]} {
    error "Macro $name names no engine"
  }
  set role [dict get $macro_roles $master]
  if {$role eq "regfile"} {
    set role [expr {[regexp $transcoder_pattern $name] ? "transcoder" : "egress"}]
  }
  set members {}
  if {[dict exists $engine_macros $engine $role]} {
    set members [dict get $engine_macros $engine $role]
  }
  dict set engine_macros $engine $role [linsert $members end $inst]
}

# Pins on the east or west edge, and the read data, which the three banks of
# an engine merge in one multiplexer, toward the band; address and write data
# run down the channel instead
proc orientation {pins_east north} {
  if {$pins_east} {
    return [expr {$north ? "MY" : "R180"}]
  }
  return [expr {$north ? "R0" : "MX"}]
}

# Whole sites across; up, the rows flush with the core's edge, then moved
# toward the die's middle by less than one track so that the pins, which
# lie on the west or east edge, meet the tracks of their layer; the router
# finds no way into a pin between tracks
proc place_at {inst x y orient north} {
  global site_width core_x0 block dbu
  set x [expr {$core_x0 + [snap [expr {$x - $core_x0}] $site_width]}]
  set y [snap $y 0.001]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact

  set iterm ""
  foreach candidate [$inst getITerms] {
    if {[$candidate getSigType] ni {POWER GROUND}} {
      set iterm $candidate
      break
    }
  }
  set box   [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry]
  set layer [[lindex $box 0] getTechLayer]
  lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin count step
  set pin_y [expr {[lindex [$iterm getAvgXY] 2]}]
  set offset [expr {($pin_y - $origin) % $step}]
  if {$offset != 0} {
    set shift [expr {$north ? -$offset : $step - $offset}]
    set y [expr {$y + double($shift) / $dbu}]
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  }
  $inst setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
# Macro rows
# ------------------------------------------------------------------------------

# Each engine's row lies on its edge and runs outward from the AHB gap on
# both sides of it, as the row plan says. A column has its pins on the edge
# toward the gap (in) or away from it (out, the default), and its channel
# lies on that edge.
set channels    {}
set bank_bodies [dict create]
set row_depth   0.0

dict for {engine roles} $engine_macros {
  lassign [dict get $row_plan $engine] south_north segments
  set north [expr {$south_north eq "north"}]
  set sides [dict get $roles side]
  set banks [dict get $roles bank]
  set next_bank 0

  dict for {east_west columns} $segments {
    set east    [expr {$east_west eq "east"}]
    set outward [expr {$east ? 1.0 : -1.0}]
    set cursor  [expr {$middle + $outward * $ahb_gap / 2.0}]

    foreach column $columns {
      lassign [split $column /] kind facing
      switch $kind {
        calendar_column {
          set members [list [lindex $sides 2] [lindex [dict get $roles calendar] 0]]
          set channel $side_channel
        }
        side_column {
          set members [lrange $sides 0 1]
          set channel $side_channel
        }
        bank {
          set members [list [lindex $banks $next_bank]]
          set channel $bank_channel
          incr next_bank
        }
      }
      set inward    [expr {$facing eq "in"}]
      set pins_east [expr {$inward ? !$east : $east}]
      set orient    [orientation $pins_east $north]

      set width 0.0
      foreach inst $members {
        set width [expr {max($width, double([[$inst getMaster] getWidth]) / $dbu)}]
      }
      set near [expr {$cursor + ($inward ? $outward * $channel : 0.0)}]
      set far  [expr {$near + $outward * $width}]
      set x    [expr {min($near, $far)}]

      # Stacked from the edge of the die
      set level 0.0
      foreach inst $members {
        set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
        set y [expr {$north ? $core_y1 - $level - $height : $core_y0 + $level}]
        place_at $inst $x $y $orient $north
        set level [expr {$level + $height + $stack_gap}]
      }
      set level [expr {$level - $stack_gap}]
      set row_depth [expr {max($row_depth, $level)}]

      set channel_x [expr {$pins_east ? $x + $width : $x - $channel}]
      set y_low  [expr {$north ? $core_y1 - $level : $core_y0}]
      set y_high [expr {$north ? $core_y1 : $core_y0 + $level}]
      lappend channels [list $channel_x $y_low [expr {$channel_x + $channel}] $y_high]
      if {$kind eq "bank"} {
        dict lappend bank_bodies $engine [list $x [expr {$x + $width}] $pins_east]
      }
      set cursor [expr {$far + $outward * ($inward ? $column_gap : $channel)}]
    }
    if {$cursor < $core_x0 || $cursor > $core_x1} {
      error "Macro row of engine $engine runs out of the core at $cursor"
    }
  }
}

# ------------------------------------------------------------------------------
# Band macros
# ------------------------------------------------------------------------------

# Register files and the rate table stand on the band side of the bank
# bodies, taken west to east in data-flow order, at most two a body. The
# first stands at the end of the body beside the bank's own channel mouth,
# with its pins toward it, and the second back to back with it, pins away,
# so that no pins face another macro and no pocket of rows is shut in.
dict for {engine roles} $engine_macros {
  lassign [dict get $row_plan $engine] south_north
  set north [expr {$south_north eq "north"}]

  set queue {}
  set taken [dict create]
  foreach role $band_slot_order {
    set index [expr {[dict exists $taken $role] ? [dict get $taken $role] : 0}]
    dict set taken $role [expr {$index + 1}]
    lappend queue [lindex [dict get $roles $role] $index]
  }

  foreach body [lsort -real -index 0 [dict get $bank_bodies $engine]] {
    lassign $body body_x0 body_x1 mouth_east
    set inward [expr {$mouth_east ? -1.0 : 1.0}]
    set cursor [expr {$mouth_east ? $body_x1 - $band_pin_gap : $body_x0 + $band_pin_gap}]
    foreach pins_east [list $mouth_east [expr {!$mouth_east}]] {
      if {[llength $queue] == 0} {
        break
      }
      set inst   [lindex $queue 0]
      set width  [expr {double([[$inst getMaster] getWidth]) / $dbu}]
      set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
      set end    [expr {$cursor + $inward * $width}]
      if {min($cursor, $end) < $body_x0 + $band_pin_gap || max($cursor, $end) > $body_x1 - $band_pin_gap} {
        break
      }
      set y [expr {$north ? $core_y1 - $row_depth - $band_clearance - $height : $core_y0 + $row_depth + $band_clearance}]
      place_at $inst [expr {min($cursor, $end)}] $y [orientation $pins_east $north] $north
      set cursor [expr {$end + $inward * $column_gap}]
      set queue [lrange $queue 1 end]
    }
  }
  if {[llength $queue] > 0} {
    error "Engine $engine has [llength $queue] band macros without a slot"
  }
}

# ------------------------------------------------------------------------------
# Rows, taps and channel blockages
# ------------------------------------------------------------------------------

tapcell \
  -tapcell_master $tap_master \
  -endcap_master  $tap_master \
  -distance       $tap_distance \
  -halo_width_x   $row_halo \
  -halo_width_y   $row_halo \
  -row_min_width  $row_min_width

# Soft blockages keep global placement out of the pin channels
foreach channel $channels {
  lassign $channel x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
}

# ------------------------------------------------------------------------------
# Pins, power grid and scan flops
# ------------------------------------------------------------------------------

set band_y0 [expr {$core_y0 + $row_depth + $band_clearance}]
set band_y1 [expr {$core_y1 - $row_depth - $band_clearance}]
set gap_x0  [expr {$middle - $ahb_gap / 2.0}]
set gap_x1  [expr {$middle + $ahb_gap / 2.0}]
source [file join [file dirname [info script]] pins.tcl]

source [file join [file dirname [info script]] pdn.tcl]

scan_swap $scan_enable_port
global_connect

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

set summary [open [file join $report_dir 2_floorplan.txt] w]
puts $summary [format "%-24s %10.1f x %.1f um" die $die_width $die_height]
puts $summary [format "%-24s %10.3f" aspect $aspect]
puts $summary [format "%-24s %10.1f um2" cell_area_with_scan $cell_area]
puts $summary [format "%-24s %10.1f um2" macro_area $macro_area]
puts $summary [format "%-24s %10.1f um2" core_area [expr {$core_width * $core_height}]]
puts $summary [format "%-24s %10.3f" start_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $summary [format "%-24s %10.1f .. %.1f um" band $band_y0 $band_y1]
puts $summary [format "%-24s %10.1f .. %.1f um" ahb_gap $gap_x0 $gap_x1]
close $summary

save_stage 2_floorplan

# ==============================================================================
# pins.tcl
# Port pins by interface on their edges
# ==============================================================================

# Bits of one port, lowest index first
proc port_bits {port} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name eq $port} {
      lappend bits [list -1 $name]
    } elseif {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index] && $base eq $port} {
      lappend bits [list $index $name]
    }
  }
  if {[llength $bits] == 0} {
    error "Port $port is missing"
  }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

# Bits of a port that belong to one lane
proc lane_bits {port lane} {
  set bits [port_bits $port]
  set width [expr {[llength $bits] / [llength [port_bits client_valid]]}]
  return [lrange $bits [expr {$lane * $width}] [expr {($lane + 1) * $width - 1}]]
}

# Track coordinates of a layer across its preferred direction, in microns
proc track_positions {layer_name} {
  global block dbu
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set positions [$grid getGridY]
  } else {
    set positions [$grid getGridX]
  }
  set microns {}
  foreach position $positions {
    lappend microns [expr {double($position) / $dbu}]
  }
  return $microns
}

# Spreads pins evenly over a span of one edge, each on its own track
proc spread_pins {names edge span_low span_high layers} {
  global die_width die_height least_pin_tracks
  set count [llength $names]
  set step  [expr {($span_high - $span_low) / $count}]
  set last  [dict create]
  set tracks [dict create]
  foreach layer $layers {
    dict set last $layer -1
    dict set tracks $layer [track_positions $layer]
  }

  for {set index 0} {$index < $count} {incr index} {
    set layer  [lindex $layers [expr {$index % [llength $layers]}]]
    set wanted [expr {$span_low + ($index + 0.5) * $step}]
    set positions [dict get $tracks $layer]
    set track [lsearch -bisect -real $positions $wanted]
    set track [expr {max($track, [dict get $last $layer] + $least_pin_tracks)}]
    set position [lindex $positions $track]
    if {$position eq "" || $position > $span_high} {
      error "Pins on the $edge edge overflow [format %.2f $span_low]..[format %.2f $span_high] um on $layer"
    }
    dict set last $layer $track
    switch $edge {
      west  { set location [list 0.0 $position] }
      east  { set location [list $die_width $position] }
      south { set location [list $position 0.0] }
    }
    place_pin -pin_name [lindex $names $index] -layer $layer -location $location -force_to_die_boundary
  }
}

set lane_count [llength [port_bits client_valid]]
set lower_lanes [expr {$lane_count / 2}]

# ------------------------------------------------------------------------------
# West: client lanes south to north, core clock and reset in the middle
# ------------------------------------------------------------------------------

set west_pins {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
  if {$lane == $lower_lanes} {
    lappend west_pins clk_core rst_core_n
  }
  lappend west_pins {*}[lane_bits client_valid $lane]
  lappend west_pins {*}[lane_bits client_flow $lane]
  lappend west_pins {*}[lane_bits client_block $lane]
}
spread_pins $west_pins west $band_y0 $band_y1 $side_pin_layer

# ------------------------------------------------------------------------------
# East: server slices south to north, otn clock and reset in the middle
# ------------------------------------------------------------------------------

set east_pins {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
  if {$lane == $lower_lanes} {
    lappend east_pins clk_otn rst_otn_n
  }
  lappend east_pins {*}[lane_bits server_valid $lane]
  lappend east_pins {*}[lane_bits server_sof $lane]
  lappend east_pins {*}[lane_bits server_ready $lane]
  lappend east_pins {*}[lane_bits server_data $lane]
}
spread_pins $east_pins east $band_y0 $band_y1 $side_pin_layer

# ------------------------------------------------------------------------------
# South: fab clock, AHB-Lite and test in the gap between the macro rows
# ------------------------------------------------------------------------------

set south_pins {clk_fab rst_fab_n}
foreach port {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hburst ahb_hprot ahb_hwdata ahb_hready} {
  lappend south_pins {*}[port_bits $port]
}
foreach port {ahb_hrdata ahb_hreadyout ahb_hresp ahb_irq} {
  lappend south_pins {*}[port_bits $port]
}
lappend south_pins test_mode scan_en clk_scan
lappend south_pins {*}[port_bits scan_in]
lappend south_pins {*}[port_bits scan_out]
spread_pins $south_pins south $gap_x0 $gap_x1 $south_pin_layers

# ------------------------------------------------------------------------------
# Every port placed once
# ------------------------------------------------------------------------------

set placed [lsort [concat $west_pins $east_pins $south_pins]]
set ports {}
foreach bterm [$block getBTerms] {
  lappend ports [$bterm getName]
}
set ports [lsort $ports]
if {$placed ne $ports} {
  set missing {}
  foreach port $ports {
    if {[lsearch -exact -sorted $placed $port] < 0} {
      lappend missing $port
    }
  }
  error "Ports without a pin or placed twice: [lrange $missing 0 9]"
}

# ==============================================================================
# cts.tcl
# Clock trunk, trees, macro clocks, offsets and repair
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock.tcl]

load_stage 3_place
set modes [load_timing]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# Delay cells, barred with the small drive strengths, serve hold repair
unset_dont_use [get_lib_cells $hold_cells]

# ------------------------------------------------------------------------------
# Core clock: root mux, macro pins off, taps and trunk
# ------------------------------------------------------------------------------

lassign [clock_root $core_clock_port] core_mux core_root

# Synthesis maps the test clock mux at RVT, and the tree keeps its cell
# once placed. The SLVT flavor of the same cell has the same footprint and
# takes 24 ps off every core clock arrival at the slow corner.
set mux_master [[$core_mux getMaster] getName]
$core_mux swapMaster [[ord::get_db] findMaster [regsub {_[A-Z]+$} $mux_master _$tree_vt]]

# The test clock mux is the root, at the clock pin on the west edge, behind
# a buffer at the pin as every input has
set port_y [port_location $core_clock_port y]
move_cell $core_mux [expr {$core_x0 + $mux_inset}] $port_y
set port_net [[$block findBTerm $core_clock_port] getNet]
set clock_port_buffer [insert_buffer -buffer_cell $trunk_cell -net [$port_net getName] \
  -location [list $core_x0 $port_y] -buffer_name clk_core_port -net_name clk_core_port]

# Macro clock pins leave the register tree until the tree stands. The
# banks and slot files sit behind their engine's clock gate, and each pin
# keeps the net that it came from, free or gated.
set macro_pins [macro_clock_pins $core_root]
set macro_nets [dict create]
foreach iterm $macro_pins {
  dict set macro_nets [pin_name $iterm] $core_root
}
foreach {gate gated_net} [clock_gates $core_root] {
  foreach iterm [macro_clock_pins $gated_net] {
    lappend macro_pins $iterm
    dict set macro_nets [pin_name $iterm] $gated_net
  }
}
foreach iterm $macro_pins {
  $iterm disconnect
}

# The sinks split by engine, by name; logic shared by the engines goes to
# the engine whose sinks lie nearest on average
set sinks [dict create]
set loose {}
foreach iterm [$core_root getITerms] {
  if {[$iterm getIoType] ne "INPUT"} {
    continue
  }
  set engine [engine_of [$iterm getInst]]
  if {$engine eq ""} {
    lappend loose $iterm
  } else {
    dict lappend sinks $engine $iterm
  }
}
set centroids [dict create]
dict for {engine members} $sinks {
  dict set centroids $engine [centroid $members]
}
foreach iterm $loose {
  set nearest [nearest_key $centroids [iterm_location $iterm]]
  dict lappend sinks $nearest $iterm
}

# Each tap stands at its engine's sink centroid, up to a reach from the die
# centre. A tap 10 um from the centre left the tree builder to put its own
# root buffer at the centroid, one level and a long wire more, in one engine
# or the other as placement varied.
set middle_x [expr {($core_x0 + $core_x1) / 2.0}]
set middle_y [expr {($core_y0 + $core_y1) / 2.0}]
set taps [dict create]
dict for {engine members} $sinks {
  lassign [dict get $centroids $engine] x y
  set length [expr {max(1e-3, hypot($x - $middle_x, $y - $middle_y))}]
  set reach  [expr {min($tap_reach, $length) / $length}]
  set location [list [expr {$middle_x + ($x - $middle_x) * $reach}] [expr {$middle_y + ($y - $middle_y) * $reach}]]
  set tap [insert_buffer -buffer_cell $tap_cell -load_pins [pin_names $members] -location $location \
    -buffer_name clk_core_tap_$engine -net_name clk_core_tap_$engine]
  dict set taps $engine $tap
}

# One buffer at the root mux drives the trunk, a wire along the west-east
# centre line to the taps
set trunk [insert_buffer -buffer_cell $trunk_cell -net [$core_root getName] \
  -location [list [expr {$core_x0 + $mux_inset + $trunk_step}] $port_y] \
  -buffer_name clk_core_trunk -net_name clk_core_trunk]

# The port buffer, root mux, trunk and taps keep their cells and places
foreach inst [list [db_inst $clock_port_buffer] $core_mux [db_inst $trunk] {*}[lmap tap [dict values $taps] {db_inst $tap}]] {
  set_dont_touch [get_cells [$inst getName]]
}
set trunk_nets [list [$core_root getName] [[driven_net $trunk] getName]]
if {[info procs hook_net_layers] ne ""} {
  hook_net_layers $trunk_nets $trunk_layers
}
detailed_placement

# ------------------------------------------------------------------------------
# Trees below the taps and the other roots
# ------------------------------------------------------------------------------

# Built from the clock sources, so that the branches behind the clock gates
# are balanced against the free ones; the trunk and the taps stay as placed,
# and the wires from the port to the root mux get no more buffers
set_dont_touch [get_nets [list [$port_net getName] [[driven_net $clock_port_buffer] getName]]]
set_wire_rc -clock -layer $tree_wire_layer
estimate_parasitics -placement
clock_tree_synthesis \
  -buf_list   $tree_cells \
  -root_buf   $tree_root_cell \
  -max_skew   $tree_max_skew \
  -max_slew   $tree_max_slew

# Port budgets follow the tree: the constraints are read again
set ::clock_tree_built 1
read_constraints
foreach mode $modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode [lindex $modes 0]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Macro clocks on the taps and the engine gates
# ------------------------------------------------------------------------------

# Each engine's free macro pins hang on its tap, and its gated ones on the
# output of its engine clock gate, each group through one head buffer and
# one leaf buffer a macro, ahead of the register tree's levels, so that the
# macros are clocked early by construction. The leaves stand together at the
# head and drive the long wires to their macros, so that the head's own net
# stays short and a delay cell added before one leaf later moves no other.
set macro_groups [dict create]
foreach iterm $macro_pins {
  set engine [engine_of [$iterm getInst]]
  if {$engine eq ""} {
    set engine [nearest_key $centroids [iterm_location $iterm]]
  }
  set source [dict get $macro_nets [pin_name $iterm]]
  if {$source eq $core_root} {
    dict lappend macro_groups [list $engine free] $iterm
  } else {
    dict lappend macro_groups [list $engine gated] $iterm
  }
}

dict for {group iterms} $macro_groups {
  lassign $group engine kind
  if {$kind eq "free"} {
    set source_net [driven_net [dict get $taps $engine]]
    set head_name macro_clock_head_$engine
    set head_net macro_clock_$engine
  } else {
    set source_net [dict get $macro_nets [pin_name [lindex $iterms 0]]]
    set head_name macro_clock_gated_head_$engine
    set head_net macro_clock_gated_$engine
  }

  # A gated group's head and leaves stand at the gate's output, which then
  # drives no long wire of its own and keeps the pace of the gated tree
  if {$kind eq "free"} {
    set cluster [centroid $iterms]
  } else {
    set cluster [iterm_location [$source_net getFirstOutput]]
  }
  set by_macro [dict create]
  foreach iterm $iterms {
    $iterm connect $source_net
    dict lappend by_macro [[$iterm getInst] getName] $iterm
  }
  set leaf_pins {}
  dict for {name members} $by_macro {
    set leaf [insert_buffer -buffer_cell $macro_leaf_cell -load_pins [pin_names $members] \
      -location $cluster -buffer_name macro_clock_leaf -net_name macro_clock_leaf]
    lappend leaf_pins [[db_inst $leaf] findITerm A]
  }
  insert_buffer -buffer_cell $macro_head_cell -load_pins [pin_names $leaf_pins] \
    -location $cluster -buffer_name $head_name -net_name $head_net
}
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Scheduled offsets
# ------------------------------------------------------------------------------

# Each macro of the offset table is brought to its planned arrival
source $offset_table
set slow_scene slow_[lindex $modes 0]
tune_offsets $clock_offsets $core_clock_port $slow_scene $offset_tolerance $offset_step_cells \
  [file join $report_dir 4_cts.tuning.rpt] {estimate_parasitics -placement}
detailed_placement
estimate_parasitics -placement

report_clock_summary [file join $report_dir 4_cts.clocks_placed.rpt] [concat $core_clock_port $other_clock_ports] $slow_scene

# ------------------------------------------------------------------------------
# Setup and hold repair in every mode and corner
# ------------------------------------------------------------------------------

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement
report_clock_summary [file join $report_dir 4_cts.clocks.rpt] [concat $core_clock_port $other_clock_ports] $slow_scene

save_stage 4_cts

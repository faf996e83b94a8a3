# ==============================================================================
# place.tcl
# Global placement, scan stitching and detailed placement
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] clock.tcl]

load_stage 2_floorplan
set modes [load_timing]
set_routing_layers -signal $signal_layers -clock $clock_layers

foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

set placement_options [list -timing_driven -density $place_density -random_seed $place_seed]
global_placement {*}$placement_options

# ------------------------------------------------------------------------------
# Scan chains by location
# ------------------------------------------------------------------------------

scan_stitch
global_placement -incremental {*}$placement_options

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# An input that meets logic, an asynchronous reset pin included, gets a
# buffer at its pin, which the repairs keep. Inputs that meet only the data,
# scan or scan enable pins of registers need none; the clock ports are the
# roots of their trees.
set register_pattern {^(SDF|DFF|ICG)}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in [concat $core_clock_port $other_clock_ports $scan_clock_port]} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    set register_input [expr {[regexp $register_pattern [$master getName]] && [[$iterm getMTerm] getName] in {D SI SE}}]
    if {!$register_input && ![$master isBlock]} {
      set logic 1
    }
  }
  if {$logic} {
    set buffer [insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] \
      -location [list [port_location [$bterm getName] x] [port_location [$bterm getName] y]] \
      -buffer_name port_buffer -net_name port_buffer]
    set_dont_touch [get_cells [get_full_name $buffer]]
  }
}

# An output whose register also feeds logic inside the block gets a buffer at
# its pin, so that the port's net holds the buffer and the port alone. The
# block's abstract then times that register's internal paths without the
# port's load. The port's net keeps the port's name, and the register's net
# takes a name of its own, so that the netlist and the parasitics name the
# port's net alike.
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster $port_buffer_cell]
set output_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [llength [$net getITerms]] < 2} {
    continue
  }
  set name [$net getName]
  set base [string map {[ _ ] {}} $name]
  $net rename ${base}_inner
  set port_net [odb::dbNet_create $block $name]
  set buffer [odb::dbInst_create $block $master port_buffer_$base]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $bterm connect $port_net
  move_cell $buffer [port_location [$bterm getName] x] [port_location [$bterm getName] y]
  set_dont_touch [get_cells [$buffer getName]]
  incr output_buffers
}
global_connect
puts "Output port buffers: $output_buffers"

# ------------------------------------------------------------------------------
# Legalize, then repair from legal places
# ------------------------------------------------------------------------------

# Cells that global placement leaves over a macro edge or a channel can land
# tens of microns away in legalization, so timing is repaired after it. The
# scan enable and the test mode are constants in both modes, so their nets
# are repaired with the constants lifted, or their slew goes unseen.
estimate_parasitics -placement
foreach mode $modes {
  set_mode $mode
  unset_case_analysis [get_ports $constant_ports]
}
repair_design
read_constraints
set_mode [lindex $modes 0]
detailed_placement
improve_placement
estimate_parasitics -placement
report_worst_slack -max
repair_timing -setup -setup_margin $repair_setup_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max

save_stage 3_place

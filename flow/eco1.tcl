# ==============================================================================
# eco1.tcl
# ECO 1 on the final layout of release 1.0: slot tick lost
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock.tcl]
source [file join [file dirname [info script]] scan.tcl]

# The ECO shares the machine with other heavy runs, so it keeps to four
# threads whatever the block's stages take
set eco_thread_count     4
set_thread_count $eco_thread_count

set base_database        $::env(ECO_BASE_DATABASE)
set engines              {0 1}
set flop_master          SDFHx1_ASAP7_75t_R
set tie_master           TIELOx1_ASAP7_75t_R
set new_filler_prefix    FILLER_ECO1_
set stage_started        [clock seconds]

read_db $base_database
set block [ord::get_db_block]

set ::clock_tree_built 1
set modes [load_timing]
foreach mode $modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode [lindex $modes 0]
unset_dont_use [get_lib_cells $hold_cells]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ------------------------------------------------------------------------------
# Timing of the released layout
# ------------------------------------------------------------------------------

proc extract {name} {
  global platform_dir build_dir
  set spef [file join $build_dir $name.spef]
  extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
  write_spef $spef
  read_spef $spef
}

proc scene_slacks {} {
  set slacks {}
  foreach scene [get_scenes] {
    set name [get_name $scene]
    lappend slacks $name [worst_slack -max -scene $name] [worst_slack -min -scene $name]
  }
  return $slacks
}

# Worst setup and hold at the pins that the ECO gave new paths: D and SI
# of the new registers, rewired D pins and the scan inputs behind new links
proc end_slacks {iterms} {
  set setup 1e9
  set hold  1e9
  foreach iterm $iterms {
    set pin [get_pins [pin_name $iterm]]
    set setup [expr {min($setup, [get_property $pin slack_max])}]
    set hold  [expr {min($hold, [get_property $pin slack_min])}]
  }
  return [list $setup $hold]
}

proc eco_ends {} {
  global new_registers rewired_ends
  set ends $rewired_ends
  foreach flop $new_registers {
    lappend ends [$flop findITerm D] [$flop findITerm SI]
  }
  return $ends
}

extract eco1_before
set slacks_before [scene_slacks]
set setup_before  [worst_slack -max]
set hold_before   [worst_slack -min]
puts [format "released: setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# ------------------------------------------------------------------------------
# Queries on the released netlist
# ------------------------------------------------------------------------------

# Synthesis keeps every register's RTL name ahead of its cell kind, as in
# cfg_rdata[4]$_SDFFE_PP0P_, and the layout escapes the brackets
proc plain_name {name} {
  return [string map {\\ {}} $name]
}

proc escaped_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    dict set registers [lindex [split [plain_name [$inst getName]] \$] 0] $inst
  }
}

proc register {name} {
  global registers
  if {![dict exists $registers $name]} {
    error "No register $name in the layout"
  }
  return [dict get $registers $name]
}

proc inst_point {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc mean_point {insts} {
  return [middle [lmap inst $insts {inst_point $inst}]]
}

proc middle {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    lassign $point x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

proc signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq $direction && [$iterm getSigType] ni {POWER GROUND}} {
      lappend pins $iterm
    }
  }
  return $pins
}

# A signal is a list of roots {net inverted}, where inverted tells that the
# net carries the complement. Every register holds its complement: D takes
# the RTL value and QN gives it back inverted.
proc register_signal {name} {
  return [list [list [[[register $name] findITerm QN] getNet] 1]]
}

proc port_signal {port} {
  return [list [list [[[ord::get_db_block] findBTerm $port] getNet] 0]]
}

proc repeater_inverts {inst} {
  set cell [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB)} $cell]} {
    return 0
  }
  if {[regexp {^(INV|CKINV)} $cell]} {
    return 1
  }
  return ""
}

# Every net of a signal's released buffer and inverter trees, with its
# polarity
proc signal_copies {signal} {
  set found [dict create]
  set queue $signal
  while {[llength $queue]} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    if {[dict exists $found $net]} {
      continue
    }
    dict set found $net $inverted
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set flips [repeater_inverts $inst]
      if {$flips eq "" || ![dict exists $::released [$inst getName]]} {
        continue
      }
      set output [[lindex [signal_pins $inst OUTPUT] 0] getNet]
      if {$output ne "NULL"} {
        lappend queue [list $output [expr {$inverted ^ $flips}]]
      }
    }
  }
  return $found
}

# Pin of a net nearest a point, as {distance x y}, or nothing
proc nearest_pin {net point} {
  lassign $point x y
  set best ""
  set pins {}
  foreach iterm [$net getITerms] {
    lassign [iterm_location $iterm] px py
    lappend pins [list $px $py]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend pins [list [microns [$box xMin]] [microns [$box yMin]]]
  }
  foreach pin $pins {
    lassign $pin px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $px $py]
    }
  }
  return $best
}

proc net_distance {net point} {
  return [lindex [nearest_pin $net $point] 0]
}

# Net near a point that carries a signal (true) or its complement
# (inverted). Of the copies within reach of the nearest one, the one with
# the most setup slack serves. It takes the new load itself only where it
# has the wanted polarity and slack to spare; otherwise a new buffer or
# inverter, made once per name beside the copy's pin nearest the point,
# takes the load off it, so that released paths keep their slack.
set tap_reach 15.0
set tap_slack 150.0

proc driver_slack {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 1e9
  }
  return [get_property [get_pins [pin_name $driver]] slack_max]
}

proc tap {signal polarity point name} {
  global tap_reach tap_slack
  set block [ord::get_db_block]
  set repeater [$block findInst [escaped_name $name]]
  if {$repeater ne "NULL"} {
    return [[lindex [signal_pins $repeater OUTPUT] 0] getNet]
  }
  set copies [dict create]
  set nearest ""
  dict for {net inverted} [signal_copies $signal] {
    set distance [net_distance $net $point]
    if {$distance eq ""} {
      continue
    }
    dict set copies $net [list $inverted $distance]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest eq ""} {
    error "No net carries $name"
  }
  set best ""
  dict for {net copy} $copies {
    lassign $copy inverted distance
    if {$distance <= $nearest + $tap_reach} {
      set slack [driver_slack $net]
      if {$best eq "" || $slack > [lindex $best 2]} {
        set best [list $net $inverted $slack]
      }
    }
  }
  lassign $best net inverted slack
  set wanted [expr {$polarity eq "inverted"}]
  if {$inverted == $wanted && $slack >= $tap_slack} {
    return $net
  }
  set cell [expr {$inverted == $wanted ? "BUFx2_ASAP7_75t_L" : "INVx2_ASAP7_75t_L"}]
  return [gate $cell $name [list A $net] [lrange [nearest_pin $net $point] 1 2]]
}

# Net of the next-state logic ahead of a register's D pin, before the
# buffers that hold repair put there
proc next_state_net {name} {
  set net [[[register $name] findITerm D] getNet]
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [repeater_inverts [$driver getInst]] ne "0"} {
      return $net
    }
    set net [[lindex [signal_pins [$driver getInst] INPUT] 0] getNet]
  }
}

# The engines' core reset is held & ~test_mode, the output of the core
# reset synchronizer gated in test mode. Its two released gates, NOR2 for
# the reset and OR2 for its complement, are the roots of its trees.
proc reset_signal {} {
  set tests [dict filter [signal_copies [port_signal test_mode]] value 0]
  set roots {}
  dict for {net inverted} [signal_copies [register_signal u_core_reset_sync.held]] {
    if {!$inverted} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set inputs [signal_pins $inst INPUT]
      if {[$iterm getIoType] ne "INPUT" || [llength $inputs] != 2} {
        continue
      }
      set other [lindex $inputs [expr {[lindex $inputs 0] eq $iterm}]]
      if {![dict exists $tests [$other getNet]]} {
        continue
      }
      set output [[lindex [signal_pins $inst OUTPUT] 0] getNet]
      switch -glob [[$inst getMaster] getName] {
        NOR2* { lappend roots [list $output 0] }
        OR2*  { lappend roots [list $output 1] }
      }
    }
  }
  if {[llength $roots] == 0} {
    error "No released gate gives the core reset"
  }
  return $roots
}

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

set new_cells    {}
set rewired_ends {}

# New cell at a point near the cells it serves, its output on a new net
proc gate {master name pins point} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "No cell $master"
  }
  set inst [odb::dbInst_create $block $cell [escaped_name $name]]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  set output [odb::dbNet_create $block [escaped_name ${name}_y]]
  [lindex [signal_pins $inst OUTPUT] 0] connect $output
  place_new $inst $point
  return $output
}

proc place_new {inst point} {
  global new_cells
  lassign $point x y
  $inst setLocation [database_units $x] [database_units $y]
  $inst setPlacementStatus PLACED
  lappend new_cells $inst
}

# Scan flop of a new register under the name that synthesis gives it; its
# D, clock, scan enable and scan input follow later
proc new_register {name kind point} {
  global flop_master registers
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $flop_master] [escaped_name $name\$$kind]]
  [$inst findITerm QN] connect [odb::dbNet_create $block [escaped_name ${name}_qn]]
  place_new $inst $point
  dict set registers $name $inst
  return $inst
}

proc connect_d {name net} {
  [[register $name] findITerm D] connect $net
}

# A released register's next state gains a term: the gate goes ahead of its
# D pin and takes the old next state as its first input
proc rewire_d {name master label pins} {
  global rewired_ends
  set iterm [[register $name] findITerm D]
  lappend rewired_ends $iterm
  set old [$iterm getNet]
  $iterm disconnect
  set new [gate $master $label [concat [list A $old] $pins] [inst_point [register $name]]]
  $iterm connect $new
}

proc pin_list {pins nets} {
  set list {}
  foreach pin $pins net $nets {
    if {$net ne ""} {
      lappend list $pin $net
    }
  }
  return $list
}

proc pick {items indexes} {
  return [lmap index $indexes {lindex $items $index}]
}

# Released instances as they stand: place, master and the net of each pin
proc snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isFiller]} {
      continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend pins [[$iterm getMTerm] getName] [[$iterm getNet] getName]
      }
    }
    dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] $pins]
  }
  return $cells
}

set released [snapshot]

# ------------------------------------------------------------------------------
# Fillers
# ------------------------------------------------------------------------------

# Fillers come out while new cells are placed and go back where no new cell
# stands, under their own names; the rest of each gap is filled anew
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
  }
}
puts "Fillers out: [llength $fillers]"

global_route -start_incremental

# ------------------------------------------------------------------------------
# Signals of the released design
# ------------------------------------------------------------------------------

set reset [reset_signal]
set bridge u_config_bridge

# The access fields of the bridge reach both engines' decode through local
# copies, taken near the two config units
set configs_at [middle [lmap engine $engines {inst_point [register g_engine\[$engine\].u_engine.u_config.event_status\[3\]]}]]
set address_n {}
for {set bit 0} {$bit < 12} {incr bit} {
  lappend address_n [tap [register_signal $bridge.cfg_addr\[$bit\]] inverted $configs_at $bridge.eco1_address_n$bit]
}
set write_n [tap [register_signal $bridge.cfg_write] inverted $configs_at $bridge.eco1_write_n]
set wdata4  [tap [register_signal $bridge.cfg_wdata\[4\]] true $configs_at $bridge.eco1_wdata4]

# ------------------------------------------------------------------------------
# Engines
# ------------------------------------------------------------------------------

foreach engine $engines {
  set scheduler "g_engine\[$engine\].u_engine.u_scheduler"
  set config    "g_engine\[$engine\].u_engine.u_config"

  # ----------------------------------------------------------------------------
  # Lost-tick pulse
  # ----------------------------------------------------------------------------

  # event_tick_lost <= engine_enable & tick_count == 21 & tick_pending &
  # ~issue_accept. The released event_frame register takes issue_accept &
  # engine_enable & ~rst as its next state, so its complement stands in for
  # ~issue_accept wherever the engine is enabled and out of reset.
  set at       [inst_point [register $scheduler.event_frame]]
  set count_at [mean_point [lmap bit {0 1 2 3 4} {register $scheduler.tick_count\[$bit\]}]]
  set tick_n   [lmap bit {0 1 2 3 4} {tap [register_signal $scheduler.tick_count\[$bit\]] inverted $count_at $scheduler.eco1_tick_n$bit}]

  set ready  [gate NOR3x1_ASAP7_75t_R $scheduler.eco1_lost_ready [list \
    A [tap $reset true $at $scheduler.eco1_reset] \
    B [tap [register_signal $config.engine_enable] inverted $at $scheduler.eco1_enable_n] \
    C [tap [register_signal $scheduler.tick_pending] inverted $at $scheduler.eco1_pending_n]] $at]
  set ones   [gate NOR3x1_ASAP7_75t_R $scheduler.eco1_lost_ones [list \
    A [lindex $tick_n 4] B [lindex $tick_n 2] C [lindex $tick_n 0]] $count_at]
  set taken  [gate INVx1_ASAP7_75t_R $scheduler.eco1_lost_taken [list A [next_state_net $scheduler.event_frame]] $at]
  set lost   [gate AND5x1_ASAP7_75t_R $scheduler.eco1_lost [list \
    A $ready B $ones C [lindex $tick_n 3] D [lindex $tick_n 1] E $taken] $at]
  new_register $scheduler.event_tick_lost _SDFF_PP0_ $at
  connect_d $scheduler.event_tick_lost $lost

  # ----------------------------------------------------------------------------
  # Counter of lost ticks
  # ----------------------------------------------------------------------------

  # count_lost <= count_lost + (event_tick_lost & gate_open). Bit i flips
  # when the count is enabled and every lower bit is one, so each bit takes
  # QN xor the complement of its carry. The carries look ahead over groups
  # of four bits and over the lower half.
  set config_at   [inst_point [register $config.gate_open]]
  set reset_n     [gate BUFx4f_ASAP7_75t_R $config.eco1_reset_n [list A [tap $reset inverted $config_at $config.eco1_reset_n_in]] $config_at]
  set lost_n      [tap [register_signal $scheduler.event_tick_lost] inverted $config_at $config.eco1_tick_lost_n]
  set open_n      [tap [register_signal $config.gate_open] inverted $config_at $config.eco1_gate_open_n]
  set counted     [gate NOR2x1_ASAP7_75t_R $config.eco1_lost_counted [list A $lost_n B $open_n] $config_at]
  set uncounted   [gate OR2x2_ASAP7_75t_L $config.eco1_lost_uncounted [list A $lost_n B $open_n] $config_at]

  set count_n {}
  set group_at {}
  for {set bit 0} {$bit < 32} {incr bit} {
    set flop [new_register $config.count_lost\[$bit\] _SDFF_PP0_ [inst_point [register $config.cfg_rdata\[$bit\]]]]
    lappend count_n [[$flop findITerm QN] getNet]
  }
  for {set group 0} {$group < 8} {incr group} {
    set bits [list [expr {4 * $group}] [expr {4 * $group + 1}] [expr {4 * $group + 2}] [expr {4 * $group + 3}]]
    lappend group_at [mean_point [lmap bit $bits {register $config.cfg_rdata\[$bit\]}]]
  }
  set full_n {}
  for {set group 0} {$group < 7} {incr group} {
    lappend full_n [gate OR4x2_ASAP7_75t_L $config.eco1_lost_full_n$group [pin_list {A B C D} [lrange $count_n [expr {4 * $group}] [expr {4 * $group + 3}]]] [lindex $group_at $group]]
  }
  set half_n [gate OR4x2_ASAP7_75t_L $config.eco1_lost_half_n [pin_list {A B C D} [lrange $full_n 0 3]] [mean_point [lmap bit {0 15} {register $config.cfg_rdata\[$bit\]}]]]

  set counter_reset_n {}
  foreach half {0 1} {
    lappend counter_reset_n [gate BUFx4f_ASAP7_75t_R $config.eco1_counter_reset_n$half [list A $reset_n] [middle [lrange $group_at [expr {4 * $half}] [expr {4 * $half + 3}]]]]
  }

  for {set group 0} {$group < 8} {incr group} {
    set lower [expr {$group < 4 ? [lrange $full_n 0 [expr {$group - 1}]] : [list $half_n {*}[lrange $full_n 4 [expr {$group - 1}]]]}]
    set group_carry_n $uncounted
    if {[llength $lower]} {
      set cell [lindex {{} OR2x2 OR3x2 OR4x2 OR5x2} [llength $lower]]
      set group_carry_n [gate ${cell}_ASAP7_75t_L $config.eco1_lost_group_carry_n$group [pin_list {A B C D E} [list $uncounted {*}$lower]] [lindex $group_at $group]]
    }
    for {set bit [expr {4 * $group}]} {$bit < 4 * $group + 4} {incr bit} {
      set bit_at [inst_point [register $config.cfg_rdata\[$bit\]]]
      set lower  [lrange $count_n [expr {4 * $group}] [expr {$bit - 1}]]
      set carry_n $group_carry_n
      if {[llength $lower]} {
        set cell [lindex {{} OR2x2 OR3x1 OR4x1} [llength $lower]]
        set carry_n [gate ${cell}_ASAP7_75t_L $config.eco1_lost_carry_n$bit [pin_list {A B C D} [list $group_carry_n {*}$lower]] $bit_at]
      }
      set flipped [gate XOR2x2_ASAP7_75t_L $config.eco1_lost_sum$bit [list A [lindex $count_n $bit] B $carry_n] $bit_at]
      connect_d $config.count_lost\[$bit\] [gate AND2x2_ASAP7_75t_L $config.eco1_lost_next$bit [list A $flipped B [lindex $counter_reset_n [expr {$bit / 16}]]] $bit_at]
    }
  }

  # ----------------------------------------------------------------------------
  # Register decode of EVENT (0x024), EVENT_EN (0x028) and CNT_TICKS_LOST (0x044)
  # ----------------------------------------------------------------------------

  set at [inst_point [register $config.event_status\[3\]]]
  set high   [gate AND4x2_ASAP7_75t_L $config.eco1_decode_high [pin_list {A B C D} [pick $address_n {11 10 9 8}]] $at]
  set low    [gate AND4x2_ASAP7_75t_L $config.eco1_decode_low  [pin_list {A B C D} [pick $address_n {7 4 1 0}]] $at]
  set bits52 [gate NOR2x1_ASAP7_75t_L $config.eco1_decode_52 [pin_list {A B} [pick $address_n {5 2}]] $at]
  set bits53 [gate NOR2x1_ASAP7_75t_L $config.eco1_decode_53 [pin_list {A B} [pick $address_n {5 3}]] $at]
  set bits62 [gate NOR2x1_ASAP7_75t_L $config.eco1_decode_62 [pin_list {A B} [pick $address_n {6 2}]] $at]
  set hit_event   [gate AND5x2_ASAP7_75t_L $config.eco1_hit_event   [pin_list {A B C D E} [list $high $low {*}[pick $address_n {6 3}] $bits52]] $at]
  set hit_enable  [gate AND5x2_ASAP7_75t_L $config.eco1_hit_enable  [pin_list {A B C D E} [list $high $low {*}[pick $address_n {6 2}] $bits53]] $at]
  set hit_counter [gate AND5x2_ASAP7_75t_L $config.eco1_hit_counter [pin_list {A B C D E} [list $high $low {*}[pick $address_n {5 3}] $bits62]] $at]

  set request   [register_signal $bridge.cfg_req\[$engine\]]
  set request_n [tap $request inverted $at $config.eco1_request_n]
  set written   [gate NOR2x1_ASAP7_75t_R $config.eco1_written [list A $request_n B $write_n] $at]
  set read      [gate AND2x4_ASAP7_75t_L $config.eco1_read [list A [tap $request true $at $config.eco1_request] B $write_n] $at]

  # ----------------------------------------------------------------------------
  # Event bit 4 and its enable
  # ----------------------------------------------------------------------------

  # event_status[4] <= (event_status[4] & ~(written EVENT & wdata[4])) | set,
  # the set being event_tick_lost & gate_open
  set event_flop [new_register $config.event_status\[4\] _SDFF_PP0_ $at]
  set event_n    [[$event_flop findITerm QN] getNet]
  set cleared    [gate AND3x1_ASAP7_75t_R $config.eco1_event_cleared [list A $hit_event B $written C $wdata4] $at]
  set kept       [gate NOR2x1_ASAP7_75t_R $config.eco1_event_kept [list A $event_n B $cleared] $at]
  connect_d $config.event_status\[4\] [gate OA21x2_ASAP7_75t_R $config.eco1_event_next [list A1 $kept A2 $counted B $reset_n] $at]

  # event_enable[4] <= written EVENT_EN ? wdata[4] : event_enable[4]
  set at          [inst_point [register $config.event_enable\[3\]]]
  set enable_flop [new_register $config.event_enable\[4\] _SDFFE_PP0P_ $at]
  set enable_n    [[$enable_flop findITerm QN] getNet]
  set loaded      [gate AND2x2_ASAP7_75t_R $config.eco1_enable_loaded [list A $hit_enable B $written] $at]
  set enable_set  [gate AND2x2_ASAP7_75t_R $config.eco1_enable_set [list A $loaded B $wdata4] $at]
  set enable_kept [gate NOR2x1_ASAP7_75t_R $config.eco1_enable_kept [list A $loaded B $enable_n] $at]
  connect_d $config.event_enable\[4\] [gate OA21x2_ASAP7_75t_R $config.eco1_enable_next [list A1 $enable_set A2 $enable_kept B $reset_n] $at]

  # ----------------------------------------------------------------------------
  # Read mux and error
  # ----------------------------------------------------------------------------

  # Release 1.0 reads 0 at 0x044 and in bit 4 of EVENT and EVENT_EN, so each
  # new read term is an OR ahead of cfg_rdata's D pin. The complement of the
  # counter read goes out in four copies, one for each byte of the bus. The
  # reset joins the read terms last, since it comes late through its tree.
  set counter_read_n {}
  for {set byte 0} {$byte < 4} {incr byte} {
    set at [mean_point [lmap offset {0 1 2 3 4 5 6 7} {register $config.cfg_rdata\[[expr {8 * $byte + $offset}]\]}]]
    lappend counter_read_n [gate NAND3x2_ASAP7_75t_L $config.eco1_read_counter_n$byte [list A $hit_counter B $read C $reset_n] $at]
  }
  for {set bit 0} {$bit < 32} {incr bit} {
    set at   [inst_point [register $config.cfg_rdata\[$bit\]]]
    set term [gate NOR2x1_ASAP7_75t_L $config.eco1_read_count$bit [list A [lindex $counter_read_n [expr {$bit / 8}]] B [lindex $count_n $bit]] $at]
    if {$bit != 4} {
      rewire_d $config.cfg_rdata\[$bit\] OR2x2_ASAP7_75t_L $config.eco1_rdata$bit [list B $term]
      continue
    }
    set event_read_n  [gate NAND3x2_ASAP7_75t_L $config.eco1_read_event_n [list A $hit_event B $read C $reset_n] $at]
    set enable_read_n [gate NAND3x2_ASAP7_75t_L $config.eco1_read_enable_n [list A $hit_enable B $read C $reset_n] $at]
    set event_term    [gate NOR2x1_ASAP7_75t_L $config.eco1_read_event [list A $event_read_n B $event_n] $at]
    set enable_term   [gate NOR2x1_ASAP7_75t_L $config.eco1_read_enable [list A $enable_read_n B $enable_n] $at]
    rewire_d $config.cfg_rdata\[4\] OR4x2_ASAP7_75t_L $config.eco1_rdata4 [list B $term C $event_term D $enable_term]
  }

  # cfg_error <= cfg_error's next state & ~(cfg_req & address 0x044)
  set at [inst_point [register $config.cfg_error]]
  set counter_access_n [gate NAND2x1_ASAP7_75t_R $config.eco1_counter_access_n [list \
    A [tap $request true $at $config.eco1_request] B $hit_counter] $at]
  rewire_d $config.cfg_error AND2x2_ASAP7_75t_R $config.eco1_error [list B $counter_access_n]

  # ----------------------------------------------------------------------------
  # Interrupt
  # ----------------------------------------------------------------------------

  # irq_level <= its next state | (~rst & event_status[4] & event_enable[4])
  set at [inst_point [register $config.irq_level]]
  set pending [gate NOR3x1_ASAP7_75t_R $config.eco1_irq_pending [list \
    A [tap $reset true $at $config.eco1_irq_reset] B $event_n C $enable_n] $at]
  rewire_d $config.irq_level OR2x2_ASAP7_75t_R $config.eco1_irq [list B $pending]
}

# ------------------------------------------------------------------------------
# Block ID
# ------------------------------------------------------------------------------

# The ID is folded into the read data gate of each ahb_hrdata bit, an
# and-or gate with a term for each word of the global page. 0x494D5001
# becomes 0x494D5002: bit 0 loses its ID term (~haddr[3] & ~haddr[2]),
# which a tie cell takes low, and bit 1 gains it, so its NUM_ENGINES term
# (~haddr[3] & haddr[2]) lets go of haddr[2].
proc and_or_terms {inst} {
  set terms [dict create]
  if {[regexp {^AO[0-9]+x} [[$inst getMaster] getName]]} {
    foreach iterm [signal_pins $inst INPUT] {
      dict lappend terms [string index [[$iterm getMTerm] getName] 0] $iterm
    }
  }
  return $terms
}

proc fan_in {net depth} {
  set cells {}
  set frontier [list $net]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach net $frontier {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [lsearch -exact $cells $inst] >= 0} {
        continue
      }
      lappend cells $inst
      foreach input [signal_pins $inst INPUT] {
        lappend next [$input getNet]
      }
    }
    set frontier $next
  }
  return $cells
}

proc carries {copies net inverted} {
  return [expr {[dict exists $copies $net] && [dict get $copies $net] == $inverted}]
}

proc any_carries {copies nets inverted} {
  foreach net $nets {
    if {[carries $copies $net $inverted]} {
      return 1
    }
  }
  return 0
}

set haddr2 [signal_copies [port_signal ahb_haddr\[2\]]]
set haddr3 [signal_copies [port_signal ahb_haddr\[3\]]]

set id_pins {}
foreach inst [fan_in [[[register u_ahb_slave.ahb_hrdata\[0\]] findITerm D] getNet] 3] {
  dict for {letter pins} [and_or_terms $inst] {
    set driver [[[lindex $pins 0] getNet] getFirstOutput]
    if {[llength $pins] != 1 || $driver eq "NULL"} {
      continue
    }
    set inputs [lmap input [signal_pins [$driver getInst] INPUT] {$input getNet}]
    if {[any_carries $haddr2 $inputs 1] && [any_carries $haddr3 $inputs 1]} {
      lappend id_pins [lindex $pins 0]
    }
  }
}
if {[llength $id_pins] != 1} {
  error "ahb_hrdata\[0\] has [llength $id_pins] ID terms, not one"
}
set id_pin [lindex $id_pins 0]
set id_gate [$id_pin getInst]
$id_pin disconnect
$id_pin connect [gate $tie_master u_ahb_slave.eco1_id_bit0_low {} [inst_point $id_gate]]

set count_pins {}
foreach inst [fan_in [[[register u_ahb_slave.ahb_hrdata\[1\]] findITerm D] getNet] 3] {
  dict for {letter pins} [and_or_terms $inst] {
    set address2 {}
    set address3_n 0
    set others {}
    foreach pin $pins {
      set net [$pin getNet]
      if {[carries $haddr2 $net 0]} {
        lappend address2 $pin
      } elseif {[carries $haddr3 $net 1]} {
        set address3_n 1
      } elseif {![dict exists $haddr2 $net] && ![dict exists $haddr3 $net]} {
        lappend others $pin
      }
    }
    if {[llength $address2] == 1 && $address3_n && [llength $others] > 0} {
      lappend count_pins [list [lindex $address2 0] [lindex $others 0]]
    }
  }
}
if {[llength $count_pins] != 1} {
  error "ahb_hrdata\[1\] has [llength $count_pins] NUM_ENGINES terms, not one"
}
lassign [lindex $count_pins 0] count_pin count_other
set count_gate [$count_pin getInst]
foreach bit {0 1} {
  lappend rewired_ends [[register u_ahb_slave.ahb_hrdata\[$bit\]] findITerm D]
}
$count_pin disconnect
$count_pin connect [$count_other getNet]
set id_rewired [list "[$id_gate getName]/[[$id_pin getMTerm] getName]" "[$count_gate getName]/[[$count_pin getMTerm] getName]"]
puts "ID rewired: $id_rewired"

# ------------------------------------------------------------------------------
# Legal places for the new cells
# ------------------------------------------------------------------------------

# Every released cell is locked while cells are placed, so that only new
# ones move
proc lock_released {} {
  global released
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $released [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

set locked [lock_released]
detailed_placement
unlock $locked

# ------------------------------------------------------------------------------
# Clock leaves of the new registers
# ------------------------------------------------------------------------------

# Each new register takes the clk_core leaf of the nearest released register
# of its unit whose clock reaches the core root through no clock gate
set core_root [lindex [clock_root $core_clock_port] 1]
set free_nets [dict create]

proc free_clock {net} {
  global core_root free_nets
  set start $net
  if {[dict exists $free_nets [$start getName]]} {
    return [dict get $free_nets [$start getName]]
  }
  set free 0
  while 1 {
    if {$net eq $core_root} {
      set free 1
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set inputs [signal_pins $inst INPUT]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]] || [llength $inputs] != 1} {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  dict set free_nets [$start getName] $free
  return $free
}

proc unit_of {name} {
  regexp {^(.*)\.[^.]+$} [lindex [split [plain_name $name] \$] 0] -> unit
  return $unit
}

set new_registers {}
foreach inst $new_cells {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend new_registers $inst
  }
}

set unit_registers [dict create]
dict for {name inst} $registers {
  if {[dict exists $released [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
    dict lappend unit_registers [unit_of [$inst getName]] $inst
  }
}

proc nearest_inst {insts point} {
  lassign $point x y
  set best ""
  set best_distance 0.0
  foreach inst $insts {
    lassign [inst_point $inst] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

set leaf_nets [dict create]
foreach flop $new_registers {
  set unit [unit_of [$flop getName]]
  set clocked {}
  foreach inst [dict get $unit_registers $unit] {
    if {[free_clock [[$inst findITerm CLK] getNet]]} {
      lappend clocked $inst
    }
  }
  set neighbour [nearest_inst $clocked [inst_point $flop]]
  set leaf [[$neighbour findITerm CLK] getNet]
  [$flop findITerm CLK] connect $leaf
  dict lappend leaf_nets [$leaf getName] [$flop getName]
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Each new register goes into a chain link of its own engine near it, right
# behind the link's released core register, and takes that register's scan
# enable. The two engines' config units lie side by side but hang on
# different clock taps, and a new link across the taps would lose the skew
# between them in hold. Every chain keeps its last register, so none comes
# to end on a synchronizer stage.
set domains [register_domains $clock_domains]

set chain_members [dict create]
dict for {name inst} $registers {
  set cell_name [$inst getName]
  if {[dict exists $released $cell_name] && [string match SDF* [[$inst getMaster] getName]] &&
      [dict exists $domains $cell_name] && [dict get $domains $cell_name] eq "core" &&
      ![regexp $sync_first_pattern $cell_name]} {
    dict lappend chain_members [engine_of $inst] $inst
  }
}

# Scan input or scan output port that a register's QN reaches, through the
# buffers and inverters that repair put on chain nets
proc chain_successor {flop} {
  set queue [list [[$flop findITerm QN] getNet]]
  set found {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      lappend found $bterm
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match SDF* [[$inst getMaster] getName]]} {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found $iterm
        }
      } elseif {[repeater_inverts $inst] ne ""} {
        lappend queue [[lindex [signal_pins $inst OUTPUT] 0] getNet]
      }
    }
  }
  if {[llength $found] != 1} {
    error "[$flop getName] reaches [llength $found] chain successors"
  }
  return [lindex $found 0]
}

# Chain link of the same engine where a new register adds the least wire:
# of the released registers nearest it, the one whose link to its chain
# successor, a register of that engine, grows least. Links to a scan output
# are left alone, since their long wire would load the new register's QN.
set link_candidates 40

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc chain_neighbour {flop members} {
  global link_candidates
  set point [inst_point $flop]
  set ranked [lsort -real -index 0 [lmap inst $members {list [distance $point [inst_point $inst]] $inst}]]
  set engine [engine_of $flop]
  set best ""
  foreach entry [lrange $ranked 0 [expr {$link_candidates - 1}]] {
    lassign $entry near inst
    set successor [chain_successor $inst]
    if {[string match *dbBTerm* $successor] || [engine_of [$successor getInst]] ne $engine} {
      continue
    }
    set next [inst_point [$successor getInst]]
    set added [expr {$near + [distance $point $next] - [distance [inst_point $inst] $next]}]
    if {$best eq "" || $added < [lindex $best 0]} {
      set best [list $added $inst]
    }
  }
  if {$best eq ""} {
    error "No chain link in engine $engine near [$flop getName]"
  }
  return [lindex $best 1]
}

set insertions {}
foreach flop $new_registers {
  set previous [chain_neighbour $flop [dict get $chain_members [engine_of $flop]]]
  set successor [chain_successor $previous]
  set net [$successor getNet]
  $successor disconnect
  [$flop findITerm SI] connect $net
  $successor connect [[$flop findITerm QN] getNet]
  lappend rewired_ends $successor
  [$flop findITerm SE] connect [[$previous findITerm SE] getNet]
  lappend insertions [list [$flop getName] [$previous getName]]
}

# Chain list for the scan shift check, traced from each scan input
proc write_chains {file_name} {
  global domains scan_in_port scan_out_port
  set block [ord::get_db_block]
  set report [open $file_name w]
  puts $report [format "%-6s %-6s %6s  %s" chain domain flops last]
  set lengths {}
  for {set chain 0} {[$block findBTerm "$scan_in_port\[$chain\]"] ne "NULL"} {incr chain} {
    set net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
    set flops {}
    while 1 {
      set next ""
      set queue [list $net]
      while {[llength $queue] && $next eq ""} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
          if {[$iterm getIoType] ne "INPUT"} {
            continue
          }
          set inst [$iterm getInst]
          if {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
            set next $inst
          } elseif {[repeater_inverts $inst] ne ""} {
            lappend queue [[lindex [signal_pins $inst OUTPUT] 0] getNet]
          }
        }
      }
      if {$next eq ""} {
        break
      }
      lappend flops $next
      set net [[$next findITerm QN] getNet]
    }
    set kinds [lsort -unique [lmap flop $flops {dict get $domains [$flop getName]}]]
    if {[llength $kinds] != 1} {
      error "Chain $chain spans the domains $kinds"
    }
    puts $report [format "%-6d %-6s %6d  %s" $chain $kinds [llength $flops] [[lindex $flops end] getName]]
    lappend lengths [llength $flops]
  }
  close $report
  return $lengths
}

# ------------------------------------------------------------------------------
# Incremental route
# ------------------------------------------------------------------------------

# Nets whose pins changed since a snapshot: on new cells, on rewired pins
# and on cells that were taken out
proc touched_nets {before} {
  set block [ord::get_db_block]
  set touched [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
      continue
    }
    set name [$inst getName]
    set old {}
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] location master old
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {![dict exists $old $pin] || [dict get $old $pin] ne [$net getName]} {
        dict set touched [$net getName] $net
        if {[dict exists $old $pin]} {
          set old_net [$block findNet [dict get $old $pin]]
          if {$old_net ne "NULL"} {
            dict set touched [$old_net getName] $old_net
          }
        }
      }
    }
  }
  dict for {name cell} $before {
    if {[$block findInst $name] eq "NULL"} {
      foreach {pin net_name} [lindex $cell 2] {
        set net [$block findNet $net_name]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched $net_name $net
        }
      }
    }
  }
  return $touched
}

set rerouted [dict create]
set route_rounds {}

proc reroute {before round} {
  global report_dir route_iterations rerouted route_rounds
  set touched [touched_nets $before]
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set rerouted [$net getName] 1
  }
  puts "ECO 1 $round: [dict size $touched] nets routed again"
  global_route -end_incremental -congestion_report_file [file join $report_dir eco1.congestion.rpt]
  detailed_route \
    -output_drc [file join $report_dir eco1.drc.rpt] \
    -droute_end_iter $route_iterations \
    -verbose 1
  set violations [detailed_route_num_drvs]
  lappend route_rounds [list $round [dict size $touched] $violations]
  return $violations
}

set violations [reroute $released edits]
extract eco1_routed
set slacks_routed [scene_slacks]
set ends_routed   [end_slacks [eco_ends]]
puts [format "ECO 1 routed: setup %.1f ps, hold %.1f ps, %d router violations" [worst_slack -max] [worst_slack -min] $violations]

# ------------------------------------------------------------------------------
# Hold and setup repair
# ------------------------------------------------------------------------------

# Released cells are held as they are and locked in place, so repair
# buffers the paths and sizes only new cells
set repairs {}
if {[worst_slack -max] < $eco_setup_margin || [worst_slack -min] < $eco_hold_margin} {
  set before [snapshot]
  set locked [lock_released]
  set kept {}
  foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend kept $inst
    }
  }
  global_route -start_incremental
  if {[worst_slack -max] < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves
    lappend repairs setup
  }
  if {[worst_slack -min] < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only -skip_cell_moves
    lappend repairs hold
  }
  foreach inst $kept {
    $inst setDoNotTouch 0
  }
  detailed_placement
  unlock $locked
  set violations [reroute $before repair]
  extract eco1_repaired
}
set slacks_after [scene_slacks]
set ends_after   [end_slacks [eco_ends]]
set setup_after  [worst_slack -max]
set hold_after   [worst_slack -min]
puts [format "ECO 1 after repair: setup %.1f ps, hold %.1f ps, %d router violations" $setup_after $hold_after $violations]

# ------------------------------------------------------------------------------
# Released cells and fillers
# ------------------------------------------------------------------------------

set moved {}
set resized {}
set removed_cells {}
dict for {name cell} $released {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend removed_cells $name
    continue
  }
  lassign $cell location master
  if {[$inst getLocation] ne $location} {
    lappend moved $name
  }
  if {[[$inst getMaster] getName] ne $master} {
    lappend resized $name
  }
}

# Rows by their y, each with the x spans of the cells that now stand in it
set row_spans [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $released [$inst getName]]} {
    set box [$inst getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

set removed_fillers {}
set restored 0
foreach filler $fillers {
  lassign $filler name master location orient status
  lassign $location x y
  set cell [[ord::get_db] findMaster $master]
  set x_end [expr {$x + [$cell getWidth]}]
  set covered 0
  if {[dict exists $row_spans $y]} {
    foreach span [dict get $row_spans $y] {
      if {[lindex $span 0] < $x_end && [lindex $span 1] > $x} {
        set covered 1
        break
      }
    }
  }
  if {$covered} {
    lappend removed_fillers $name
    continue
  }
  set inst [odb::dbInst_create $block $cell $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  incr restored
}
puts "Fillers back: $restored, taken out for new cells: [llength $removed_fillers]"

filler_placement -prefix $new_filler_prefix $filler_cells
global_connect
check_placement

set new_fillers 0
foreach inst [$block getInsts] {
  if {[string match $new_filler_prefix* [$inst getName]]} {
    incr new_fillers
  }
}

# ------------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------------

set chain_lengths [write_chains [file join $report_dir scan_chains.txt]]

save_stage 6_final
write_def [file join $build_dir final.def]
write_verilog [file join $build_dir final.v]
extract final

set manifest [open [file join $build_dir final.manifest] w]
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  puts $manifest "lef $lef"
}
foreach gds $cell_gds {
  puts $manifest "gds $gds"
}
puts $manifest "technology $layer_map_file"
puts $manifest "allow_empty $empty_cell_pattern"
close $manifest

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

set logic_added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $released $name] && ![[$inst getMaster] isFiller]} {
    lappend logic_added $inst
  }
}
set hold_added [llength [lsearch -all -regexp [lmap inst $logic_added {$inst getName}] {^hold[0-9]+$}]]

set figures [open [file join $report_dir eco1.figures.txt] w]
puts $figures [format "%-28s %s" base $base_database]
puts $figures [format "%-28s %d" cells_added [llength $logic_added]]
puts $figures [format "%-28s %d" registers_added [llength $new_registers]]
puts $figures [format "%-28s %d" hold_buffers_added $hold_added]
puts $figures [format "%-28s %d" fillers_added $new_fillers]
puts $figures [format "%-28s %d" cells_removed [expr {[llength $removed_cells] + [llength $removed_fillers]}]]
puts $figures [format "%-28s %d" fillers_removed [llength $removed_fillers]]
puts $figures [format "%-28s %d" cells_moved [llength $moved]]
puts $figures [format "%-28s %d" cells_resized [llength $resized]]
puts $figures [format "%-28s %d" nets_rerouted [dict size $rerouted]]
foreach round $route_rounds {
  lassign $round name nets count
  puts $figures [format "%-28s %d nets, %d router violations" route_$name $nets $count]
}
puts $figures [format "%-28s %d" eco_endpoints [llength [eco_ends]]]
puts $figures [format "%-28s setup %.1f ps, hold %.1f ps" eco_endpoints_routed {*}$ends_routed]
puts $figures [format "%-28s setup %.1f ps, hold %.1f ps" eco_endpoints_final {*}$ends_after]
puts $figures [format "%-28s %s" repairs [expr {[llength $repairs] ? [join $repairs ", "] : "none"}]]
puts $figures [format "%-28s %.1f um2, %.2f %% of cell area (limit %.0f %%)" hold_cell_area [hold_cell_area] \
  [expr {100.0 * [hold_cell_area] / [cell_area]}] [expr {100.0 * $hold_area_limit}]]
puts $figures [format "%-28s %s" scan_chain_lengths $chain_lengths]
puts $figures [format "%-28s %d s" run_time [expr {[clock seconds] - $stage_started}]]
puts $figures ""
puts $figures [format "%-12s %10s %10s %10s %10s %10s %10s" scene setup_1.0 hold_1.0 setup_routed hold_routed setup_final hold_final]
foreach {scene setup hold} $slacks_before {routed_scene routed_setup routed_hold} $slacks_routed {final_scene final_setup final_hold} $slacks_after {
  puts $figures [format "%-12s %10.1f %10.1f %10.1f %10.1f %10.1f %10.1f" $scene $setup $hold $routed_setup $routed_hold $final_setup $final_hold]
}
puts $figures ""
puts $figures "# Released pins rewired for the ID"
foreach pin $id_rewired {
  puts $figures "rewired $pin"
}
puts $figures "# New registers, the released register they follow in its chain, and their clock leaf"
foreach insertion $insertions {
  lassign $insertion flop previous
  puts $figures "chain $flop after $previous on [[[[$block findInst $flop] findITerm CLK] getNet] getName]"
}
puts $figures "# Clock leaves that took new registers"
dict for {leaf flops} $leaf_nets {
  puts $figures [format "leaf %-40s %d" $leaf [llength $flops]]
}
puts $figures "# Released instances removed"
foreach name [concat $removed_cells $removed_fillers] {
  puts $figures "removed $name"
}
foreach name $moved {
  puts $figures "moved $name"
}
foreach name $resized {
  puts $figures "resized $name"
}
close $figures

set channel [open [file join $report_dir eco1.router.txt] w]
puts $channel $violations
close $channel

if {$violations > 0} {
  error "ECO 1 route leaves $violations violations"
}
if {[llength $moved] || [llength $resized] || [llength $removed_cells]} {
  error "ECO 1 moved [llength $moved], resized [llength $resized] and removed [llength $removed_cells] released cells"
}

# ==============================================================================
# check_floorplan.tcl
# Floorplan and scan rules on the placed block
# ==============================================================================

# The rules are those of the specification, sections 6 (Modes and test) and
# 7 (Floorplan and power); the flow's settings are read only to be held to
# them.
source [file join [file dirname [info script]] .. flow config.tcl]

set rule_utilization     0.66
set rule_aspect          1.4
set rule_top_signal      M7
set rule_supply_layers   {M8 M9}
set rule_chain_count     40
set rule_chain_limit     1000

# Tolerances of this check: utilization after taps and repair, the least
# channel width ("about 10 um"), the depth of a mouth kept free of macros,
# the share of a channel that legalized cells may take, and the gap to the
# core's edge that putting a bank's pins on their tracks may leave (under
# one M4 track pitch of 0.048 um)
set rule_utilization_max 0.80
set rule_bank_channel    9.5
set rule_mouth_depth     5.0
set rule_channel_fill    0.10
set rule_edge_gap        0.05
set rule_halves          {0 south 1 north}
set rule_domains         {core clk_core otn clk_otn fab clk_fab}
set rule_sync_first      {\.stage(\\?\[[0-9]+\\?\])?\$}

set failures 0
set checks   0

proc verdict {rule passed detail} {
  global failures checks
  incr checks
  if {!$passed} {
    incr failures
  }
  puts [format "%-4s %-28s %s" [expr {$passed ? "PASS" : "FAIL"}] $rule $detail]
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc layer_level {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# Box overlap area in square microns
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set width  [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
  if {$width <= 0 || $height <= 0} {
    return 0.0
  }
  return [expr {$width * $height}]
}

proc inst_box {inst} {
  set box [$inst getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_x1  [microns [$die xMax]]
set die_y1  [microns [$die yMax]]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set middle  [expr {($core_x0 + $core_x1) / 2.0}]
set center  [expr {($core_y0 + $core_y1) / 2.0}]

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

lassign [split $signal_layers -] low high
verdict settings/signal_layers [expr {[layer_level $high] <= [layer_level $rule_top_signal] && $low ne "M1"}] $signal_layers
lassign [split $clock_layers -] low high
verdict settings/clock_layers [expr {[layer_level $high] <= [layer_level $rule_top_signal]}] $clock_layers
set pin_levels {}
foreach layer [concat $side_pin_layer $south_pin_layers] {
  lappend pin_levels [layer_level $layer]
}
verdict settings/pin_layers [expr {[tcl::mathfunc::max {*}$pin_levels] <= [layer_level $rule_top_signal]}] "$side_pin_layer $south_pin_layers"
verdict settings/aspect [expr {$core_aspect <= $rule_aspect && $max_aspect <= $rule_aspect}] "$core_aspect, at most $max_aspect"
verdict settings/scan [expr {$scan_chain_limit <= $rule_chain_limit && $scan_chain_count <= $rule_chain_count}] "$scan_chain_count chains of at most $scan_chain_limit"
verdict settings/bank_channel [expr {$bank_channel >= $rule_bank_channel}] "$bank_channel um"

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------

set aspect [expr {max($die_x1, $die_y1) / min($die_x1, $die_y1)}]
verdict outline/aspect [expr {$aspect <= $rule_aspect}] [format "%.1f x %.1f um, %.3f" $die_x1 $die_y1 $aspect]

set core_area  [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set cell_area  0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
verdict outline/utilization [expr {$utilization >= $rule_utilization - 0.005 && $utilization <= $rule_utilization_max}] \
  [format "%.3f (cells %.0f, macros %.0f, core %.0f um2)" $utilization $cell_area $macro_area $core_area]

# ------------------------------------------------------------------------------
# Macros: half, orientation, rows and channels
# ------------------------------------------------------------------------------

set engines 0
foreach bterm [$block getBTerms] {
  if {[string match {client_valid*} [$bterm getName]]} {
    incr engines
  }
}
if {$engines != [dict size $rule_halves]} {
  error "No floorplan rule for $engines engines, only for [dict size $rule_halves]"
}

set banks {}
set bad_place {}
set bad_orient {}
foreach inst $macros {
  set name [$inst getName]
  lassign [inst_box $inst] x0 y0 x1 y1
  if {![regexp {engine[^0-9]*([0-9]+)} $name -> engine] || ![dict exists $rule_halves $engine]} {
    lappend bad_place "$name: no engine"
    continue
  }
  set half  [dict get $rule_halves $engine]
  set north [expr {$half eq "north"}]
  if {($north && $y0 < $center) || (!$north && $y1 > $center)} {
    lappend bad_place "$name: outside the $half half"
  }
  if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
    lappend bad_place "$name: outside the core"
  }
  # No macro is turned, so pins stay on an east or west edge; the channel
  # check below holds each bank's pin edge to its channel
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    lappend bad_orient "$name: turned to $orient"
  }
  if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
    lappend banks [list $inst [expr {$orient in {MY R180}}] $north]
    set edge [expr {$north ? abs($y1 - $core_y1) : abs($y0 - $core_y0)}]
    if {$edge > $rule_edge_gap} {
      lappend bad_place "$name: [format %.2f $edge] um off the [expr {$north ? "north" : "south"}] edge"
    }
  }
}
verdict macros/placement [expr {[llength $bad_place] == 0}] [expr {[llength $bad_place] ? [lrange $bad_place 0 3] : "[llength $macros] macros in their engines' halves"}]
verdict macros/orientation [expr {[llength $bad_orient] == 0}] [expr {[llength $bad_orient] ? [lrange $bad_orient 0 3] : "none turned"}]
verdict macros/count [expr {[llength $banks] == 3 * $engines && [llength $macros] == 12 * $engines}] "[llength $banks] banks, [llength $macros] macros for $engines engines"

set overlaps {}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    if {[overlap [inst_box [lindex $macros $i]] [inst_box [lindex $macros $j]]] > 0} {
      lappend overlaps "[[lindex $macros $i] getName] [[lindex $macros $j] getName]"
    }
  }
}
verdict macros/overlap [expr {[llength $overlaps] == 0}] [expr {[llength $overlaps] ? [lindex $overlaps 0] : "none"}]

# Each bank's channel lies on its pin edge, from the die edge through its
# mouth into the band, free of macros and nearly free of cells
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
set channel_faults {}
set worst_fill 0.0
set claimed {}
foreach bank $banks {
  lassign $bank inst east north
  lassign [inst_box $inst] x0 y0 x1 y1
  set cx0 [expr {$east ? $x1 : $x0 - $rule_bank_channel}]
  set cx1 [expr {$east ? $x1 + $rule_bank_channel : $x0}]
  set channel [list $cx0 $y0 $cx1 $y1]
  set mouth [expr {$north ? [list $cx0 [expr {$y0 - $rule_mouth_depth}] $cx1 $y0] : [list $cx0 $y1 $cx1 [expr {$y1 + $rule_mouth_depth}]]}]
  set channel_area [expr {$rule_bank_channel * ($y1 - $y0)}]
  foreach other $claimed {
    lassign $other other_name other_channel
    if {[overlap $other_channel $channel] > 0} {
      lappend channel_faults "[$inst getName]: shares its channel with $other_name"
    }
  }
  lappend claimed [list [$inst getName] $channel]
  foreach other $macros {
    if {[overlap [inst_box $other] $channel] > 0 || [overlap [inst_box $other] $mouth] > 0} {
      lappend channel_faults "[$inst getName]: [$other getName] in its channel"
    }
  }
  set covered 0.0
  foreach box $blockages {
    set covered [expr {$covered + [overlap $box $channel]}]
  }
  if {$covered < 0.9 * $channel_area} {
    lappend channel_faults "[$inst getName]: [format %.0f [expr {100 * $covered / $channel_area}]]% under a blockage"
  }
  set filled 0.0
  foreach cell $cells {
    set filled [expr {$filled + [overlap [inst_box $cell] $channel]}]
  }
  set worst_fill [expr {max($worst_fill, $filled / $channel_area)}]
}
verdict keepouts/bank_channels [expr {[llength $channel_faults] == 0}] [expr {[llength $channel_faults] ? [lrange $channel_faults 0 2] : "[llength $banks] channels and mouths clear, under blockages"}]
verdict keepouts/channel_cells [expr {$worst_fill <= $rule_channel_fill}] [format "fullest channel %.1f%% cells" [expr {100 * $worst_fill}]]

# ------------------------------------------------------------------------------
# Pins: edges and lane order
# ------------------------------------------------------------------------------

# Band between the bank rows, and the AHB gap between the southern rows
set band_y0 $core_y0
set band_y1 $core_y1
foreach bank $banks {
  lassign [inst_box [lindex $bank 0]] x0 y0 x1 y1
  if {[lindex $bank 2]} {
    set band_y1 [expr {min($band_y1, $y0)}]
  } else {
    set band_y0 [expr {max($band_y0, $y1)}]
  }
}
set gap_x0 $core_x0
set gap_x1 $core_x1
foreach inst $macros {
  lassign [inst_box $inst] x0 y0 x1 y1
  if {$y0 < $band_y0} {
    if {$x1 <= $middle} {
      set gap_x0 [expr {max($gap_x0, $x1)}]
    } else {
      set gap_x1 [expr {min($gap_x1, $x0)}]
    }
  }
}

proc pin_place {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      return [list $x $y [[$box getTechLayer] getName]]
    }
  }
  return {}
}

proc pin_group {name} {
  switch -regexp -- $name {
    {^client_}                         { return west }
    {^(clk_core|rst_core_n)$}          { return west }
    {^server_}                         { return east }
    {^(clk_otn|rst_otn_n)$}            { return east }
    {^(ahb_|scan_|test_mode$|clk_fab$|clk_scan$|rst_fab_n$)} { return south }
  }
  return unknown
}

set pin_faults {}
set lane_y [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set place [pin_place $bterm]
  if {$place eq ""} {
    lappend pin_faults "$name: no pin"
    continue
  }
  lassign $place x y layer
  set group [pin_group $name]
  if {[layer_level $layer] > [layer_level $rule_top_signal]} {
    lappend pin_faults "$name: on $layer"
  }
  switch $group {
    west  { set fine [expr {$x < 0.5 && $y >= $band_y0 && $y <= $band_y1}] }
    east  { set fine [expr {$x > $die_x1 - 0.5 && $y >= $band_y0 && $y <= $band_y1}] }
    south { set fine [expr {$y < 0.5 && $x >= $gap_x0 && $x <= $gap_x1}] }
    default { set fine 0 }
  }
  if {!$fine} {
    lappend pin_faults [format "%s: %s at %.1f %.1f" $name $group $x $y]
  }
  if {[regexp {^(client|server)_(valid|flow|block|sof|ready|data)\[([0-9]+)\]$} $name -> side port bit]} {
    set width [dict get {valid 1 flow 6 block 66 sof 1 ready 1 data 128} $port]
    dict lappend lane_y "$side [expr {$bit / $width}]" $y
  }
}
verdict pins/edges [expr {[llength $pin_faults] == 0}] [expr {[llength $pin_faults] ? [lrange $pin_faults 0 3] : "[dict size $lane_y] lanes and every port on its edge"}]

set order_faults {}
foreach side {client server} {
  set previous -1.0
  for {set lane 0} {[dict exists $lane_y "$side $lane"]} {incr lane} {
    set ys [lsort -real [dict get $lane_y "$side $lane"]]
    if {[lindex $ys 0] < $previous} {
      lappend order_faults "$side lane $lane starts below lane [expr {$lane - 1}]"
    }
    set previous [lindex $ys end]
  }
}
verdict pins/lane_order [expr {[llength $order_faults] == 0}] [expr {[llength $order_faults] ? $order_faults : "lanes south to north"}]

# ------------------------------------------------------------------------------
# Power and routing layers
# ------------------------------------------------------------------------------

set supply_layers [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox getTechLayer] ne "NULL" && [$sbox getTechLayer] ne ""} {
        dict set supply_layers [[$sbox getTechLayer] getName] 1
      }
    }
  }
}
set missing {}
foreach layer [concat {M1 M2 M5 M6} $rule_supply_layers] {
  if {![dict exists $supply_layers $layer]} {
    lappend missing $layer
  }
}
verdict layers/power_grid [expr {[llength $missing] == 0}] [expr {[llength $missing] ? "no supply wires on $missing" : "supply on [lsort [dict keys $supply_layers]]"}]

# Routed signal wires are read from the DEF's NETS section, where each ROUTED
# or NEW statement names its layer; supply wires stand in SPECIALNETS
set high_signal {}
set top_level   [layer_level $rule_top_signal]
set levels      [dict create]
set net_name    ""
set in_nets     0
set channel     [open $::env(DEF_FILE)]
while {[gets $channel line] >= 0} {
  if {!$in_nets} {
    set in_nets [regexp {^NETS\s} $line]
    continue
  }
  if {[string match "END NETS*" $line]} {
    break
  }
  regexp {^\s*-\s+(\S+)} $line -> net_name
  foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW)\s+(\S+)} $line] {
    if {![dict exists $levels $layer]} {
      set tech_layer [[ord::get_db_tech] findLayer $layer]
      dict set levels $layer [expr {$tech_layer eq "NULL" ? 99 : [$tech_layer getRoutingLevel]}]
    }
    if {[dict get $levels $layer] > $top_level && [lsearch -exact $high_signal $net_name] < 0} {
      lappend high_signal $net_name
    }
  }
}
close $channel

verdict layers/signal_wires [expr {[llength $high_signal] == 0}] [expr {[llength $high_signal] ? [lrange $high_signal 0 3] : "none above $rule_top_signal"}]

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Clock domain of every register, traced from the functional clock ports
proc clock_domain_map {domains} {
  set block [ord::get_db_block]
  set map [dict create]
  foreach {domain port} $domains {
    set start [[$block findBTerm $port] getNet]
    set queue [list $start]
    set seen [dict create]
    while {[llength $queue]} {
      set net [lindex $queue end]
      set queue [lrange $queue 0 end-1]
      if {[dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        set pin  [[$iterm getMTerm] getName]
        if {[[$inst getMaster] isBlock]} {
          continue
        }
        if {[string match ICG* $cell]} {
          if {$pin eq "CLK"} {
            lappend queue [[$inst findITerm GCLK] getNet]
          }
          continue
        }
        if {[regexp {^(SDF|DFF)} $cell]} {
          if {$pin eq "CLK"} {
            dict lappend map [$inst getName] $domain
          }
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $map
}

set domain_map [clock_domain_map $rule_domains]
set scan_flops [dict create]
foreach inst $cells {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}

# Buffers and inverters of any kind have one signal input
proc single_input {inst} {
  if {[[$inst getMaster] isBlock]} {
    return 0
  }
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
      incr inputs
    }
  }
  return [expr {$inputs == 1}]
}

# Scan inputs and ports that a net reaches, also through the buffers and
# inverters that repair put on long chain nets
proc chain_sinks {net} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach bterm [$net getBTerms] {
      lappend sinks [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* $cell]} {
        lappend sinks [list flop $inst]
      } elseif {[single_input $inst]} {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $sinks
}

set chain_faults {}
set chains 0
set longest 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set domains {}
  set last ""
  set ports {}
  while {1} {
    set next {}
    set ports {}
    foreach sink [chain_sinks $net] {
      lassign $sink kind item
      if {$kind eq "flop"} {
        lappend next $item
      } else {
        lappend ports $item
      }
    }
    if {[llength $next] > 1} {
      lappend chain_faults "chain $chain forks after [expr {$last eq "" ? "its input" : $last}]"
      break
    }
    if {[llength $next] == 0} {
      break
    }
    set name [$next getName]
    if {[dict get $scan_flops $name]} {
      lappend chain_faults "chain $chain loops at $name"
      break
    }
    dict set scan_flops $name 1
    incr length
    set last $name
    if {[dict exists $domain_map $name]} {
      lappend domains {*}[dict get $domain_map $name]
    } else {
      lappend domains none
    }
    set net [[$next findITerm QN] getNet]
  }
  if {[lsearch -exact $ports "scan_out\[$chain\]"] < 0} {
    lappend chain_faults "chain $chain does not reach scan_out\[$chain\]"
  }
  set domains [lsort -unique $domains]
  if {[llength $domains] != 1 || $domains eq "none"} {
    lappend chain_faults "chain $chain spans domains $domains"
  }
  if {$length > $rule_chain_limit || $length == 0} {
    lappend chain_faults "chain $chain holds $length flops"
  }
  if {[regexp $rule_sync_first $last]} {
    lappend chain_faults "chain $chain ends on synchronizer stage $last"
  }
  set longest [expr {max($longest, $length)}]
  incr chains
}
set unchained 0
dict for {name chained} $scan_flops {
  if {!$chained} {
    incr unchained
  }
}
verdict scan/chains [expr {[llength $chain_faults] == 0 && $chains <= $rule_chain_count && $chains > 0}] \
  [expr {[llength $chain_faults] ? [lrange $chain_faults 0 2] : "$chains chains, longest $longest, one domain each"}]
verdict scan/coverage [expr {$unchained == 0 && [dict size $scan_flops] > 0}] "[dict size $scan_flops] scan flops, $unchained outside the chains"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

puts "[expr {$checks - $failures}] passed, $failures failed"
if {$failures > 0} {
  exit 1
}

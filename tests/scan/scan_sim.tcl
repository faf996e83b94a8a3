# ==============================================================================
# scan_sim.tcl
# Builds and runs the scan shift testbench
# ==============================================================================

# Usage: tclsh tests/scan/scan_sim.tcl NETLIST CHAIN_REPORT WORK_DIR
# Reads the layout settings, so DESIGN, BUILD_DIR and PLATFORM_DIR must be set.

if {[llength $argv] != 3} {
  puts stderr "usage: scan_sim.tcl NETLIST CHAIN_REPORT WORK_DIR"
  exit 2
}
lassign $argv netlist chain_report work_dir

set test_dir [file dirname [file normalize [info script]]]
source [file join $test_dir .. .. flow config.tcl]

set build_jobs   8
set run_seed     1

foreach input [list $netlist $chain_report] {
  if {![file isfile $input]} {
    puts stderr "scan: missing $input"
    exit 1
  }
}
file delete -force $work_dir
file mkdir $work_dir

# Engine count from the width of the client lanes
set input [open $netlist r]
set text [read $input]
close $input
if {![regexp {input\s+\[(\d+):0\]\s+client_valid\s*;} $text -> top_bit]} {
  puts stderr "scan: $netlist declares no client_valid bus"
  exit 1
}
set engines [expr {$top_bit + 1}]

# Scan flops of the netlist, which the chains must hold between them
set scan_flops [regexp -all -line {^\s*SDF\w+\s} $text]
unset text

# ------------------------------------------------------------------------------
# Chain lengths from the stitching report
# ------------------------------------------------------------------------------

set report [open $chain_report r]
set header [gets $report]
if {![regexp {^chain\s+domain\s+flops\s+last$} $header]} {
  puts stderr "scan: $chain_report starts with an unknown header: $header"
  exit 1
}
set lengths {}
while {[gets $report line] >= 0} {
  if {![regexp {^(\d+)\s+(\S+)\s+(\d+)\s+(\S+)$} $line -> chain domain flops last]} {
    puts stderr "scan: unparsed line in $chain_report: $line"
    exit 1
  }
  if {$chain != [llength $lengths]} {
    puts stderr "scan: chain $chain is out of order in $chain_report"
    exit 1
  }
  lappend lengths $flops
}
close $report
if {[llength $lengths] != $scan_chain_count} {
  puts stderr "scan: $chain_report lists [llength $lengths] chains, the flow stitches $scan_chain_count"
  exit 1
}

set chained [tcl::mathop::+ {*}$lengths]
if {$chained != $scan_flops} {
  puts stderr "scan: the chains hold $chained flops, the netlist has $scan_flops scan flops"
  exit 1
}
puts "scan: $scan_flops scan flops in [llength $lengths] chains"

set length_file [file join $work_dir chain_lengths.txt]
set output [open $length_file w]
puts $output [join $lengths \n]
close $output

# ------------------------------------------------------------------------------
# Cell models from the libraries of the flow
# ------------------------------------------------------------------------------

# The kit's own Verilog models cover one threshold, build several times
# slower, and their flops race behind the clock tree in a zero-delay run.
# Models read from the Liberty functions give the same logic.
set cell_file [file join $work_dir cells.v]
set script {}
foreach library $slow_libs {
  lappend script "read_liberty -ignore_miss_func $library"
}

# The scan flops' Liberty function is a sum of products with a consensus
# term that keeps the functional logic alive under a constant scan enable,
# so they are written below as a multiplexer, which the build folds away
lappend script "delete SDF*"
lappend script "write_verilog -noattr $cell_file"
if {[catch {exec yosys -q -p [join $script "; "] > [file join $work_dir cells.log] 2>@1}]} {
  puts stderr "scan: the cell models could not be written, see [file join $work_dir cells.log]"
  exit 1
}

# Scan flops, and integrated clock gates, which have no Liberty function
set sequential_file [file join $work_dir sequential.v]
set output [open $sequential_file w]
set scan_count 0
set gate_count 0
foreach library $slow_libs {
  if {[string match *.gz $library]} {
    set input [open "|gzip -dc $library" r]
  } else {
    set input [open $library r]
  }
  set text [read $input]
  close $input
  foreach {match name} [regexp -all -inline {cell\s*\(\s*"?((?:SDF|ICG)\w+)} $text] {
    if {[regexp {^SDF([HL])} $name -> edge]} {
      set event [expr {$edge eq "H" ? "posedge" : "negedge"}]
      puts $output "module $name (QN, D, SE, SI, CLK);"
      puts $output "  output reg QN;"
      puts $output "  input      D, SE, SI, CLK;"
      puts $output "  always @($event CLK) QN <= ~(SE ? SI : D);"
      puts $output "endmodule"
      incr scan_count
    } elseif {[regexp {^ICG} $name]} {
      puts $output "module $name (GCLK, ENA, SE, CLK);"
      puts $output "  output GCLK;"
      puts $output "  input  ENA, SE, CLK;"
      puts $output "  reg    open;"
      puts $output "  always @(CLK or ENA or SE) if (!CLK) open = ENA | SE;"
      puts $output "  assign GCLK = CLK & open;"
      puts $output "endmodule"
      incr gate_count
    }
  }
}
close $output
if {$scan_count == 0 || $gate_count == 0} {
  puts stderr "scan: the libraries hold $scan_count scan flops and $gate_count clock gates"
  exit 1
}

set macro_files {}
foreach master $macro_masters {
  lappend macro_files [file join $test_dir .. .. models $master.v]
}

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

set object_dir [file join $work_dir obj]
if {![info exists ::env(SCAN_BUILD)] || [string trim $::env(SCAN_BUILD)] eq ""} {
  puts stderr "scan: SCAN_BUILD names no simulator build command"
  exit 1
}
set build_command [list {*}$::env(SCAN_BUILD) --binary --timing \
  --top-module scan_tb -GENGINES=$engines -GCHAINS=$scan_chain_count \
  --x-assign unique --x-initial unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MULTIDRIVEN \
  --build-jobs $build_jobs --output-split 20000 -MAKEFLAGS OPT_FAST=-O1 -Mdir $object_dir \
  [file join $test_dir scan_tb.sv] $netlist {*}$macro_files $cell_file $sequential_file]

set started [clock milliseconds]
if {[catch {exec {*}$build_command > [file join $work_dir build.log] 2>@1} message]} {
  puts stderr "scan: the build failed, see [file join $work_dir build.log]"
  exit 1
}
set built [clock milliseconds]

# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------

set run_log [file join $work_dir run.log]
set status [catch {
  exec [file join $object_dir Vscan_tb] +lengths=$length_file \
    +verilator+rand+reset+2 +verilator+seed+$run_seed > $run_log 2>@1
} message]
set finished [clock milliseconds]

set input [open $run_log r]
set log [read $input]
close $input
puts -nonewline $log

set verdict [regexp -line {^(\d+) passed, (\d+) failed$} $log -> passed failed]
puts [format "scan: build %.1f s, run %.1f s" \
  [expr {($built - $started) / 1000.0}] [expr {($finished - $built) / 1000.0}]]
if {$status != 0 || !$verdict || $failed != 0 || $passed != $scan_chain_count} {
  puts stderr "scan: FAIL"
  exit 1
}
puts "scan: PASS"

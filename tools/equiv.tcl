# ==============================================================================
# equiv.tcl
# Proves a netlist equal to the RTL with eqcheck
# ==============================================================================

# Usage: tclsh tools/equiv.tcl NETLIST STAGES_DIR WORK_DIR
# Reads the layout settings and the RTL list, so DESIGN, BUILD_DIR,
# PLATFORM_DIR and RTL_FILES must be set. Only exit 0 of eqcheck passes.

if {[llength $argv] != 3} {
  puts stderr "usage: equiv.tcl NETLIST STAGES_DIR WORK_DIR"
  exit 2
}
lassign $argv netlist stages_dir work_dir

set tool_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $tool_dir]
source [file join $root_dir flow config.tcl]

set budget_seconds 900
set scan_output    $scan_out_port

proc fail {message} {
  puts stderr "equiv: $message"
  puts stderr "equiv: FAIL"
  exit 1
}

foreach input [list $netlist [file join $stages_dir hints.lec]] {
  if {![file isfile $input]} {
    fail "missing $input"
  }
}
set rtl_files {}
foreach source $::env(RTL_FILES) {
  lappend rtl_files [file join $root_dir $source]
}
if {[llength $rtl_files] == 0} {
  fail "RTL_FILES is empty"
}

# ------------------------------------------------------------------------------
# Folders
# ------------------------------------------------------------------------------

# eqcheck refuses a path through a symbolic link, and the build folder is one
file mkdir $work_dir
set work_dir  [exec realpath $work_dir]
set input_dir [file join $work_dir in]
file delete -force $input_dir [file join $work_dir job.yaml] [file join $work_dir eqcheck.log] \
  [file join $work_dir report.json]
file mkdir $input_dir

# ------------------------------------------------------------------------------
# Reference without the scan outputs
# ------------------------------------------------------------------------------

set libraries [concat $slow_libs $macro_libs]
set library_options {}
foreach library $libraries {
  lappend library_options --lib $library
}
set reference [file join $input_dir ref.v]
if {[catch {
  exec gatesyn ref --top $design {*}$library_options -o $reference \
    --findings [file join $input_dir ref.findings] --remove-port $scan_output \
    {*}$rtl_files > [file join $work_dir ref.log] 2>@1
}]} {
  fail "the reference could not be written, see [file join $work_dir ref.log]"
}

# ------------------------------------------------------------------------------
# Netlist copy without the scan outputs
# ------------------------------------------------------------------------------

# The port becomes an internal bus, so the chain ends and their tie cells
# stay as they are and drive nothing
set input [open $netlist r]
set text [read $input]
close $input
if {![regexp -indices "module\\s+$design\\s*\\((\[^;\]*)\\);" $text -> port_range]} {
  fail "$netlist holds no module $design"
}
set ports [string range $text {*}$port_range]
if {[regsub "\\m$scan_output\\M\\s*,\\s*" $ports "" ports] != 1 &&
    [regsub "\\s*,\\s*\\m$scan_output\\M" $ports "" ports] != 1} {
  fail "$netlist lists no $scan_output port"
}
set text [string replace $text {*}$port_range $ports]
if {[regsub "output\\s+(\\\[\\d+:\\d+\\\])\\s+$scan_output\\s*;" $text "wire \\1 $scan_output;" text] != 1} {
  fail "$netlist declares no $scan_output bus"
}
set output [open [file join $input_dir net.v] w]
puts -nonewline $output $text
close $output
unset text

# ------------------------------------------------------------------------------
# Stages of synthesis as hints
# ------------------------------------------------------------------------------

file copy $stages_dir [file join $input_dir stages]

# ------------------------------------------------------------------------------
# Job
# ------------------------------------------------------------------------------

set input [open [file join $tool_dir eqcheck.yaml] r]
set job [read $input]
close $input
set quoted {}
foreach library $libraries {
  lappend quoted '$library'
}
set job [string map [list \
  @TOP@     $design \
  @LIBERTY@ [join $quoted ", "] \
  @BUDGET@  $budget_seconds \
  @THREADS@ $thread_count] $job]
set output [open [file join $work_dir job.yaml] w]
puts -nonewline $output $job
close $output

# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------

cd $work_dir
set started [clock seconds]
set status [catch {exec eqcheck --config job.yaml > eqcheck.out 2>@1} message options]
set exit_code 0
if {$status != 0} {
  set code [dict get $options -errorcode]
  if {[lindex $code 0] ne "CHILDSTATUS"} {
    fail "eqcheck did not run: $message"
  }
  set exit_code [lindex $code 2]
}
set elapsed [expr {[clock seconds] - $started}]

set input [open eqcheck.out r]
set log [read $input]
close $input
foreach line [split $log \n] {
  if {[regexp {Verdict:.*} $line verdict]} {
    puts "equiv: $verdict"
  }
}
puts "equiv: $netlist against the RTL in $elapsed s, exit $exit_code"

set meanings {
  1 "not equivalent"
  2 "no answer"
  3 "the netlist was refused"
  4 "the job, a library or the reference was refused"
  5 "eqcheck could not run"
}
if {$exit_code != 0} {
  set meaning "unknown exit"
  if {[dict exists $meanings $exit_code]} {
    set meaning [dict get $meanings $exit_code]
  }
  fail "$meaning, see [file join $work_dir eqcheck.out]"
}
puts "equiv: PASS"

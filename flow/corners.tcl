# ==============================================================================
# corners.tcl
# Liberty files of the slow, typical and fast corners
# ==============================================================================

# Needs config.tcl. The cell libraries by corner; the macros have one
# typical view, which serves every corner.
set typical_libs {}
foreach lib $slow_libs {
  lappend typical_libs [string map {_SS_ _TT_} $lib]
}
set corner_libs [dict create SS $slow_libs TT $typical_libs FF $fast_libs]

proc corner_liberty {corner} {
  global corner_libs macro_libs
  if {![dict exists $corner_libs $corner]} {
    error "Unknown corner $corner, not one of [dict keys $corner_libs]"
  }
  return [concat [dict get $corner_libs $corner] $macro_libs]
}

# Cell libraries of the given corners, then the macros once
proc read_corners {corners} {
  global corner_libs macro_libs
  foreach corner $corners {
    foreach lib [lrange [corner_liberty $corner] 0 end-[llength $macro_libs]] {
      read_liberty $lib
    }
  }
  foreach lib $macro_libs {
    read_liberty $lib
  }
}

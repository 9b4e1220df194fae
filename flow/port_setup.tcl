# Kit views and tool settings shared by the OpenROAD stages of mapper_port
set platform $::env(PLATFORM)
set out $::env(PORT_OUT)
set_thread_count $::env(THREADS)


# Slow and fast corners, each with the macros' views. The fast copies of
# the macro views differ only in their library name, so that both corners
# can hold one.
proc read_corners {} {
  define_corners ss ff
  foreach lib [concat $::env(PORT_SS_LIBS) $::env(PORT_MACRO_LIBS)] {
    read_liberty -corner ss $lib
  }
  foreach lib [concat $::env(PORT_FF_LIBS) $::env(PORT_MACRO_FF_LIBS)] {
    read_liberty -corner ff $lib
  }
}

# Setup and hold slack at each corner, in ps
proc report_corners {file} {
  set report [open $file w]
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
      puts $report [format "%-4s %-5s wns_ps %8.1f  tns_ps %10.1f" $corner $check \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
  }
  close $report
}

# Clock arrival at the registers of each clock and corner: mean, spread,
# and the largest distance from the mean of a register on a port path
proc report_clock_arrival {file} {
  set registers [dict create]
  foreach cell [all_registers -cells] {
    dict set registers [sta::sta_to_db_inst $cell] 1
  }
  set port_registers [dict create]
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {core_clk ring_clk core_rst_n ring_rst_n scan_en test_mode}} {
      continue
    }
    set output [expr {[$bterm getIoType] eq "OUTPUT"}]
    set queue [list [$bterm getNet]]
    set seen [dict create]
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach iterm [$net getITerms] {
        if {$output ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[dict exists $registers $inst]} {
          dict set port_registers [$inst getName] 1
          continue
        }
        if {[dict exists $seen $inst] || [[$inst getMaster] isBlock]} {
          continue
        }
        dict set seen $inst 1
        foreach next [$inst getITerms] {
          if {($output ? [$next isInputSignal] : [$next isOutputSignal]) && [$next getNet] ne "NULL"} {
            lappend queue [$next getNet]
          }
        }
      }
    }
  }
  set report [open $file w]
  puts $report [format "%-9s %-6s %9s %9s %9s %9s %7s %12s" clock corner registers mean_ps min_ps max_ps ports port_dev_ps]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set times [dict create]
    set port_times [dict create]
    dict for {pin corners} $pins {
      set port [dict exists $port_registers [[sta::sta_to_db_inst [$pin instance]] getName]]
      dict for {corner time} $corners {
        dict lappend times $corner [sta::time_sta_ui $time]
        if {$port} {
          dict lappend port_times $corner [sta::time_sta_ui $time]
        }
      }
    }
    dict for {corner values} $times {
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set deviation 0.0
      set ports {}
      if {[dict exists $port_times $corner]} {
        set ports [dict get $port_times $corner]
        foreach value $ports {
          set deviation [expr {max($deviation, abs($value - $mean))}]
        }
      }
      puts $report [format "%-9s %-6s %9d %9.1f %9.1f %9.1f %7d %12.1f" $clock $corner [llength $values] $mean \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $ports] $deviation]
    }
  }
  close $report
}

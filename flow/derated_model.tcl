# Timing models that keep the constraints' on-chip variation
#
# write_timing_model sets the SDC's derates aside while it times the block.
# A parent applies its own cell derates to the model's delay arcs (clock to
# output) but not to its check arcs (setup and hold), so those carried the
# partition's internal paths without the 5% (10% on the SRAM models) that
# the constraints add early and late: on the routed partition (run route-7)
# a scan input's setup arc read 26 ps better than the same path timed flat.
# The delay arcs also take the latest arrival for both checks, so a parent
# read hold at an output from the latest path.
#
# derated_model::write writes the model as write_timing_model does, then
# times the partition again from each port, with the derates and without
# them, and changes the arcs:
#   setup and hold arcs: the derated worst margin over the port's endpoints
#     (late data and early capture clock for setup, the other way round for
#     hold), by adding the difference that the derates make;
#   clock-to-output arcs: left underated, since the parent derates them; at
#     "latest" they keep the latest arrival (for setup at the slow and
#     typical corners), at "earliest" they take the earliest arrival (for
#     hold at the fast corner), so that each view errs on the safe side of
#     the check that binds at its corner;
#   clock tree paths: as written (underated).
# The underated pass must give the model's own setup and hold margins and
# insertion delays again within 0.5 ps, or the model is not written.
# tests/derated_model/run.sh checks the result against a block's netlist.
#
# The session must hold the block with its parasitics and the SDC read by
# derated_model::read_sdc. The derates are removed at the end of the call.

namespace eval derated_model {
  variable tolerance 0.5
}

# Read an SDC without its port delays, loads and drivers, which
# write_timing_model sets aside (a driver would also count into every arc)
proc derated_model::read_sdc {path} {
  set commands {set_input_delay set_output_delay set_load set_driving_cell}
  foreach command $commands {
    rename ::$command ::derated_model::sdc_$command
    proc ::$command {args} {}
  }
  set failed [catch {::read_sdc $path} message]
  foreach command $commands {
    rename ::$command {}
    rename ::derated_model::sdc_$command ::$command
  }
  if {$failed} {
    error $message
  }
}

# Ports and arcs of a Liberty model as OpenSTA writes it: a dict from
# "pin related timing_type table" to the index of its values line
proc derated_model::parse {lines} {
  set arcs [dict create]
  set pin ""
  set related ""
  set type ""
  set table ""
  set index 0
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set related ""
      set type ""
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set related ""
      set type ""
    } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {^\s*(\w+)\((\w+)\) \{} $line -> table]} {
    } elseif {[regexp {^\s*values\(} $line]} {
      if {![regexp {^\s*values\("[-0-9., ]+"\);\s*$} $line]} {
        error "derated_model: unread values line $index: $line"
      }
      if {$type eq ""} {
        error "derated_model: values without a timing type at line $index"
      }
      dict set arcs [list $pin $related $type $table] $index
    }
    incr index
  }
  return $arcs
}

proc derated_model::values {line} {
  regexp {values\("([-0-9., ]+)"\)} $line -> text
  return [split [string map {" " ""} $text] ,]
}

# Worst margin of each input port's paths to the registers of one clock, in
# ps, as write_timing_model computes it: setup data - clock + check, hold
# clock - data + check, the largest over the endpoints
proc derated_model::input_margins {ports clock} {
  set margins [dict create]
  set clk [get_clocks $clock]
  set_input_delay 0 -clock $clk [get_ports $ports]
  foreach port $ports {
    foreach rf {rise fall} {
      foreach {side check} {max setup min hold} {
        set worst ""
        foreach pe [find_timing_paths -${rf}_from [get_ports $port] -path_delay $side \
                      -group_path_count 1000000 -endpoint_path_count 1] {
          set target [$pe target_clk]
          if {$target eq "NULL" || $target eq "" || [get_name $target] ne $clock} {
            continue
          }
          set arrival [$pe data_arrival_time]
          set latency [$pe target_clk_delay]
          set margin [expr {$side eq "max" ? $arrival - $latency : $latency - $arrival}]
          set margin [expr {($margin + [$pe margin]) * 1e12}]
          if {$worst eq "" || $margin > $worst} {
            set worst $margin
          }
        }
        if {$worst ne ""} {
          dict set margins [list $port $clock $check $rf] $worst
        }
      }
    }
  }
  unset_input_delay -clock $clk [get_ports $ports]
  return $margins
}

# Latest and earliest arrival at each output port from the registers of one
# clock, in ps from the clock's edge
proc derated_model::output_arrivals {ports clock} {
  set arrivals [dict create]
  set clk [get_clocks $clock]
  set_output_delay 0 -clock $clk [get_ports $ports]
  foreach port $ports {
    foreach rf {rise fall} {
      foreach side {max min} {
        foreach pe [find_timing_paths -from $clk -${rf}_to [get_ports $port] -path_delay $side \
                      -group_path_count 1 -endpoint_path_count 1] {
          dict set arrivals [list $port $clock $side $rf] [expr {[$pe data_arrival_time] * 1e12}]
        }
      }
    }
  }
  unset_output_delay -clock $clk [get_ports $ports]
  return $arrivals
}

# Earliest and latest insertion delay of a clock, rise and fall, in ps
proc derated_model::insertion {clock} {
  set text [sta::redirect_string_begin]
  report_clock_latency -clock [get_clocks $clock] -include_internal_latency -digits 5
  set text [sta::redirect_string_end]
  set found [dict create]
  set rf ""
  foreach line [split $text \n] {
    if {[regexp {^(rise|fall) -> (rise|fall)} $line -> from to]} {
      set rf [expr {$from eq $to ? $from : ""}]
    } elseif {$rf ne "" && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency\s*$} $line -> early late]} {
      dict set found [list min $rf] $early
      dict set found [list max $rf] $late
    }
  }
  if {[dict size $found] != 4} {
    error "derated_model: no insertion delay of $clock read from report_clock_latency"
  }
  return $found
}

# The input margins, and with all set, the output arrivals and insertion delays
proc derated_model::measure {inputs outputs clocks all} {
  set result [dict create]
  foreach clock $clocks {
    if {[dict exists $inputs $clock]} {
      set result [dict merge $result [input_margins [dict get $inputs $clock] $clock]]
    }
    if {!$all} {
      continue
    }
    if {[dict exists $outputs $clock]} {
      set result [dict merge $result [output_arrivals [dict get $outputs $clock] $clock]]
    }
    dict for {key value} [insertion $clock] {
      dict set result [concat insertion $clock $key] $value
    }
  }
  return $result
}

proc derated_model::write {library cell path outputs_side {report ""}} {
  variable tolerance
  if {$outputs_side ni {latest earliest}} {
    error "derated_model: outputs at $outputs_side, not latest or earliest"
  }
  write_timing_model -library_name $library -cell_name $cell $path
  set stream [open $path]
  set lines [split [read $stream] \n]
  close $stream
  set arcs [parse $lines]

  # The ports of each clock's arcs
  set inputs [dict create]
  set outputs [dict create]
  set clocks {}
  dict for {key index} $arcs {
    lassign $key pin related type table
    if {$type in {setup_rising hold_rising}} {
      dict lappend inputs $related $pin
    } elseif {$type eq "rising_edge"} {
      dict lappend outputs $related $pin
    } elseif {$type in {min_clock_tree_path max_clock_tree_path}} {
      lappend clocks $pin
    } else {
      error "derated_model: arc type $type of $pin is not handled"
    }
  }
  foreach group {inputs outputs} {
    dict for {clock ports} [set $group] {
      dict set $group $clock [lsort -unique $ports]
      lappend clocks $clock
    }
  }
  set clocks [lsort -unique $clocks]

  set derated [measure $inputs $outputs $clocks 0]
  unset_timing_derate
  set plain [measure $inputs $outputs $clocks 1]

  set worst_check 0.0
  set shifts {}
  dict for {key index} $arcs {
    lassign $key pin related type table
    set line [lindex $lines $index]
    set old [values $line]
    set rf [expr {[string match rise* $table] || [string match *_rise $table] ? "rise" : "fall"}]
    if {$type in {setup_rising hold_rising}} {
      set check [expr {$type eq "setup_rising" ? "setup" : "hold"}]
      set key [list $pin $related $check $rf]
      if {![dict exists $plain $key] || ![dict exists $derated $key]} {
        error "derated_model: no $check path from $pin ($rf) to $related"
      }
      set model [lindex $old 0]
      set miss [expr {abs([dict get $plain $key] - $model)}]
      set worst_check [expr {max($worst_check, $miss)}]
      if {$miss > $tolerance} {
        error "derated_model: $pin $check $rf margin [dict get $plain $key] ps, the model's $model ps"
      }
      set shift [expr {[dict get $derated $key] - [dict get $plain $key]}]
    } elseif {$type eq "rising_edge"} {
      if {$table ni {cell_rise cell_fall}} {
        # transitions stay as they are
        continue
      }
      set side [expr {$outputs_side eq "latest" ? "max" : "min"}]
      set from [list $pin $related max $rf]
      set to [list $pin $related $side $rf]
      if {![dict exists $plain $from] || ![dict exists $plain $to]} {
        error "derated_model: no path from $related to $pin ($rf)"
      }
      set shift [expr {[dict get $plain $to] - [dict get $plain $from]}]
    } else {
      set side [expr {$type eq "min_clock_tree_path" ? "min" : "max"}]
      set key [list insertion $pin $side $rf]
      set miss [expr {abs([dict get $plain $key] - [lindex $old 0])}]
      set worst_check [expr {max($worst_check, $miss)}]
      if {$miss > $tolerance} {
        error "derated_model: $pin $side insertion $rf [dict get $plain $key] ps, the model's [lindex $old 0] ps"
      }
      set shift 0.0
    }
    set new {}
    foreach value $old {
      lappend new [format %.5f [expr {$value + $shift}]]
    }
    regsub {values\("[-0-9., ]+"\)} $line "values(\"[join $new {, }]\")" line
    lset lines $index $line
    lappend shifts [list $pin $related $type $table $shift]
  }

  set stream [open $path w]
  puts -nonewline $stream [join $lines \n]
  close $stream

  if {$report ne ""} {
    set stream [open $report w]
    puts $stream "# Shift of each arc of $path from write_timing_model's, in ps"
    puts $stream "# clock-to-output arcs at the $outputs_side arrival; largest miss of the underated pass against the model [format %.3f $worst_check] ps"
    foreach entry $shifts {
      puts $stream [format "%-22s %-10s %-20s %-16s %8.2f" {*}$entry]
    }
    close $stream
  }
}

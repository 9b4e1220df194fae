# Hand-off views of mapper_top, and the SDC of either level in one mode
set platform $::env(PLATFORM)
set handoff $::env(HANDOFF_DIR)
set view $::env(HANDOFF_VIEW)
set_thread_count $::env(THREADS)

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DATABASE)
set block [ord::get_db_block]
set design [$block getName]

# Abstract
# Its supply pins are the M9 straps, where the chip's bumps land. The
# database's own supply pins are only the ends of the rails and M8 straps at
# the die edge, so they are replaced here, in this session alone.
if {$view eq "abstract"} {
  foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
          odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
    $bpin setPlacementStatus FIRM
  }
  write_abstract_lef -bloat_occupied_layers $handoff/$design.lef
  exit
}

set corner $::env(HANDOFF_CORNER)
set spef $handoff/${design}_$corner.spef
set ::clock_tree_built 1

# SDC of one mode at one corner, as sign-off reads it: after the parasitics,
# so that the port budgets count from the register nearest the mean arrival
# of the extracted clock at this corner
if {$view eq "sdc"} {
  set mode $::env(HANDOFF_MODE)
  read_spef $spef
  set ::SIGNOFF_MODE $mode
  read_sdc constraints/$design.sdc
  write_sdc -no_timestamp $handoff/${design}_${mode}_$corner.sdc
  read_spef $spef
  puts [format "handoff %s %s %s setup_wns_ps %.1f hold_wns_ps %.1f" $design $mode $corner \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  exit
}

# Parasitics
# The kit has one set of extraction rules, so every corner's SPEF comes
# from the same extraction.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef

# Timing model
# The SDC's port drivers are left out, because write_timing_model would count
# the clock port's driver into every arc. The parasitics are read again after
# the SDC, for its output loads.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc constraints/$design.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
read_spef $spef
write_timing_model -library_name ${design}_$corner -cell_name $design $handoff/${design}_$corner.lib

# Module instances for the spacing ECO's new cells
# The new cells carry the patched RTL's hierarchical names, and the base has
# no module instance u_ring/u_spacing_field. A SPEF reader resolves names
# through the module instances, so without it the nets and pins below that
# level stay unannotated (STA-1650). Each missing level becomes an empty
# module instance. No cell, wire or connection changes, so the routed
# database is rewritten in place.
set database $::env(PORT_OUT)/routed.odb
read_db $database
set block [ord::get_db_block]

set created {}
foreach inst [$block getInsts] {
  # Clock buffers' names hold escaped slashes, which divide nothing.
  set levels [lrange [split [string map {"\\/" "\x01"} [$inst getName]] /] 0 end-1]
  set parent [$block getTopModule]
  set path {}
  foreach level $levels {
    lappend path [string map {"\x01" "\\/"} $level]
    set name [join $path /]
    set modinst [$block findModInst $name]
    if {$modinst eq "NULL"} {
      set module [odb::dbModule_create $block "[$block getName].[join $path .]"]
      set modinst [odb::dbModInst_create $parent $module [lindex $path end]]
      lappend created $name
    }
    set parent [$modinst getMaster]
  }
}
puts "eco hierarchy: [llength $created] module instances created: $created"

if {[llength $created]} {
  write_db $database.new
  file rename -force $database.new $database
}

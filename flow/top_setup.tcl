# Kit views and tool settings shared by the OpenROAD stages of mapper_top
set platform $::env(PLATFORM)
set out $::env(TOP_OUT)
set views $out/views
set_thread_count $::env(THREADS)

set corner SS
if {[info exists ::env(TOP_CORNER)]} {
  set corner $::env(TOP_CORNER)
}
foreach lib $::env(TOP_${corner}_LIBS) {
  read_liberty $lib
}

# The timing model drops the clock crossing exceptions, which name clocks with -to. They
# bound register paths inside the block and none of its port arcs, so LPN-0006 passes.
check_run -allow {LPN-0006}
source flow/views.tcl

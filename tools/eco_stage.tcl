# Runs one stage script of the offset ECO as tools/stage.tcl does. The ECO times the
# routed release 1.1 database on global-route estimates until its own detailed route is
# extracted, so laypnr's objection to estimates on a design with wires (LPN-0016) passes.
check_run -allow {LPN-0016}
source tools/stage.tcl

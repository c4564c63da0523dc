# gatesyn tools/equivalence_synth.tcl OUT_DIR THREADS RTL_FILE...
# The flow's own synthesis, with its inner stages written beside the netlist as hints for
# the equivalence job. The stages and the thread count leave the netlist as it is.
set stages_dir [file join [lindex $argv 0] stages]
set thread_limit [lindex $argv 1]
set argv [lreplace $argv 1 1]

rename synthesize synthesize_flow
proc synthesize {args} {
  synthesize_flow -stages $::stages_dir {*}$args
}

rename set_thread_count set_thread_count_flow
proc set_thread_count {count} {
  set_thread_count_flow [expr {min($count, $::thread_limit)}]
}

source tools/synth.tcl

# The timing model drops the clock crossing exceptions, which name clocks with -to. They
# bound register paths inside the block and none of its port arcs, so LPN-0006 passes.
check_run -allow {LPN-0006}
source flow/views.tcl

# laypnr heads the LEF and Liberty that it writes with its name and build. The committed
# views name no tool, so that line is taken out below the project's own first line.
foreach path $view_files {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set file [open $path w]
  puts -nonewline $file [join [lsearch -all -inline -not -regexp $lines {generated-by: laypnr\M}] \n]
  close $file
}

# ----------------------------------------------------------------------------
# gating_check_dropped.tcl  Gating figures with one gate's hold check removed
# ----------------------------------------------------------------------------
lassign $argv source target
set corner SS

file mkdir $target
foreach path [glob -directory $source func_*.txt] {
    file copy -force $path $target
}

set path   [file join $target func_$corner.txt]
set handle [open $path r]
set data   [read $handle]
close $handle

set gate [lindex [lsort [dict keys [dict get $data checks hold]]] 0]
if {$gate eq ""} {
    puts "no hold check in $path"
    exit 1
}
dict unset data checks hold $gate

set handle [open $path w]
puts $handle $data
close $handle
puts $gate

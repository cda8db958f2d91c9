# ----------------------------------------------------------------------------
# clock_memory_moved.tcl  Clock figures with one memory clocked 100 ps off
# ----------------------------------------------------------------------------
lassign $argv source target
set shift  100.0
set corner SS

file mkdir $target
foreach path [glob -directory $source *_SS.txt *_TT.txt *_FF.txt] {
    file copy -force $path $target
}

set path   [file join $target func_$corner.txt]
set handle [open $path r]
set data   [read $handle]
close $handle

# The memory with the most registers of another clock at its pins is moved
# away from the middle of those registers.
set moved ""
set most  0
foreach name [lsort [dict keys [dict get $data memory]]] {
    set clock  [dict get $data memory $name clock]
    set count  0
    set others {}
    foreach entry [dict get $data memory $name pairs] {
        lassign $entry direction class register_clock low high registers
        if {$register_clock eq $clock} continue
        lappend others $low $high
        incr count $registers
    }
    if {$count <= $most} continue
    set most   $count
    set moved  $name
    set middle [expr {[tcl::mathop::+ {*}$others] / [llength $others]}]
}
if {$moved eq ""} {
    puts "no memory meets a register of another clock in $path"
    exit 1
}
set arrival [dict get $data memory $moved arrival]
set step    [expr {$arrival >= $middle ? $shift : -$shift}]
dict set data memory $moved arrival [expr {$arrival + $step}]

set handle [open $path w]
puts $handle $data
close $handle
puts $moved

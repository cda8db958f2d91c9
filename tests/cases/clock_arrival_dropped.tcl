# ----------------------------------------------------------------------------
# clock_arrival_dropped.tcl  Shift clock figures with one register untimed
# ----------------------------------------------------------------------------
lassign $argv source target
set corner SS

file mkdir $target
foreach path [glob -directory $source *_SS.txt *_TT.txt *_FF.txt] {
    file copy -force $path $target
}

set path   [file join $target shift_$corner.txt]
set handle [open $path r]
set data   [read $handle]
close $handle

set name [lindex [lsort [dict keys [dict get $data arrival]]] 0]
if {$name eq ""} {
    puts "no register arrival in $path"
    exit 1
}
dict unset data arrival $name
dict unset data clock_of $name

set handle [open $path w]
puts $handle $data
close $handle
puts $name

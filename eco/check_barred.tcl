# usage: tclsh check_barred.tcl DEF BARRED_CELLS
if {$argc != 2} {
    puts stderr "usage: tclsh check_barred.tcl DEF BARRED_CELLS"
    exit 2
}
lassign $argv def_path barred_path

set stream [open $barred_path]
set barred {}
foreach line [split [read $stream] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
        dict set barred $line 0
    }
}
close $stream
if {![dict size $barred]} {
    puts stderr "check_barred: no cell names in $barred_path"
    exit 2
}

# COMPONENTS
set stream [open $def_path]
set inside 0
set components 0
while {[gets $stream line] >= 0} {
    if {!$inside} {
        set inside [regexp {^COMPONENTS\s+\d+} $line]
        continue
    }
    if {[regexp {^END COMPONENTS} $line]} {
        set inside 2
        break
    }
    if {[regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
        incr components
        if {[dict exists $barred $master]} {
            dict incr barred $master
        }
    }
}
close $stream
if {$inside != 2 || !$components} {
    puts stderr "check_barred: no complete COMPONENTS section in $def_path"
    exit 2
}

set total 0
dict for {master count} $barred {
    if {$count} {
        puts [format "%-26s %6d" $master $count]
        incr total $count
    }
}
puts "barred instances: $total of $components components in [file tail $def_path]"
exit [expr {$total > 0}]

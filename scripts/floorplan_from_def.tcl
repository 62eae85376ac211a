# Die of a DEF, and a core inset by the margin, as the flow's DIE_AREA and CORE_AREA.
lassign $argv def_file margin out_file

set stream [open $def_file]
set text [read $stream]
close $stream
if {![regexp {UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;} $text -> units]} {
    puts stderr "floorplan: no UNITS in $def_file"
    exit 1
}
if {![regexp {DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;} $text -> x0 y0 x1 y1]} {
    puts stderr "floorplan: no rectangular DIEAREA in $def_file"
    exit 1
}
set die [lmap value [list $x0 $y0 $x1 $y1] { format %.3f [expr {double($value) / $units}] }]
lassign $die die_x0 die_y0 die_x1 die_y1
set core [list [expr {$die_x0 + $margin}] [expr {$die_y0 + $margin}] [expr {$die_x1 - $margin}] [expr {$die_y1 - $margin}]]

set out [open $out_file w]
puts $out "# die of [file tail $def_file]"
puts $out "export DIE_AREA = $die"
puts $out "export CORE_AREA = [lmap value $core { format %.3f $value }]"
close $out
puts "floorplan: die $die, core [lmap value $core { format %.3f $value }] from [file tail $def_file]"

# Hand-off timing models against one mode of the block: every port that is active in the mode must have the
# timing arcs that the mode's constraints ask of it, in each model that covers the mode.
#
# A port is active in a mode unless it carries a clock, reaches no cell (AHB inputs that the slave ignores,
# write-data bits that no register holds), or the mode's case analysis holds it constant (scan enable, the
# chains' inputs and, behind their gates, the chains' outputs in functional operation). For an
# active input the model needs a check against a clock that bounds it late (setup or recovery) where the
# mode's constraints time a late path from the port, and one that bounds it early (hold or removal) where they
# time an early one; an active output needs a clock-to-output arc. An active port that the constraints leave
# untimed has no arc to check and fails too.
#
# A model states its mode and corner in its library name, DESIGN_MODE_CORNER. A model whose name gives a corner
# alone (DESIGN_CORNER) claims every mode of the block and is judged against each. Every corner in
# CHECK_CORNERS needs a model that covers the mode.
#
# Environment: DESIGN_NAME, CHECK_MODE, CHECK_SDC (the mode's constraints), CHECK_LIBS, CHECK_DB,
# CHECK_MODELS, CHECK_CORNERS.
set design $::env(DESIGN_NAME)
set mode $::env(CHECK_MODE)
set failures 0
proc check {ok text {detail ""}} {
    global failures
    if {$ok} {
        puts "pass  $text"
    } else {
        puts "FAIL  $text"
        if {$detail ne ""} {
            puts $detail
        }
        incr failures
    }
}

foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# PORTS OF THE MODE
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
sta::find_logic_constants
set active {}
set held {}
set unconnected {}
set inputs {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    if {$name in $clock_ports} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || ![llength [$net getITerms]]} {
        lappend unconnected $name
        continue
    }
    set pin [sta::get_port_pin [get_ports $name]]
    set value [sta::pin_sim_logic_value $pin]
    if {$value eq "0" || $value eq "1"} {
        lappend held $name
        continue
    }
    lappend active $name
    if {[$bterm getIoType] eq "INPUT"} {
        dict set inputs $name 1
    }
}
puts "mode $mode ([file tail $::env(CHECK_SDC)]): [llength $active] active ports,\
    [llength $held] held constant, [llength $unconnected] reaching no cell, [llength $clock_ports] clocks\
    ($clock_ports)"
puts "      held constant: $held"
puts "      reaching no cell: $unconnected"
check [expr {[llength $active] > 0}] "mode $mode: the constraints leave ports active"

# Which checks the mode's constraints ask of each active port.
set wanted [dict create]
foreach name $active {
    set port [get_ports $name]
    set kinds {}
    if {[dict exists $inputs $name]} {
        if {[llength [find_timing_paths -from $port -path_delay max]]} {
            lappend kinds late
        }
        if {[llength [find_timing_paths -from $port -path_delay min]]} {
            lappend kinds early
        }
    } elseif {[llength [find_timing_paths -to $port -path_delay min_max]]} {
        lappend kinds output
    }
    dict set wanted $name $kinds
}

# MODELS
# Each pin group of the cell, with the timing types of the timing groups inside it. A timing group without a
# timing_type is combinational.
proc model_arcs {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp {library\s*\(\s*"?([^")\s]+)"?\s*\)} $text -> library]} {
        error "$file: no library group"
    }
    set arcs [dict create]
    set at 0
    while {[regexp -start $at -indices {\mpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{} $text whole name]} {
        set pin [string range $text {*}$name]
        set depth 1
        set end [expr {[lindex $whole 1] + 1}]
        set length [string length $text]
        while {$depth > 0 && $end < $length} {
            switch -- [string index $text $end] {
                "\{" { incr depth }
                "\}" { incr depth -1 }
            }
            incr end
        }
        if {$depth} {
            error "$file: pin $pin has no closing brace"
        }
        set body [string range $text [lindex $whole 1] $end]
        set types {}
        foreach group [regexp -all -inline {\mtiming\s*\(\s*\)\s*\{[^\{\}]*} $body] {
            if {[regexp {timing_type\s*:\s*"?(\w+)"?} $group -> type]} {
                lappend types $type
            } else {
                lappend types combinational
            }
        }
        dict set arcs $pin $types
        set at $end
    }
    list $library $arcs
}

set covering {}
foreach file $::env(CHECK_MODELS) {
    lassign [model_arcs $file] library arcs
    set corners [join $::env(CHECK_CORNERS) |]
    if {[regexp "^${design}_(\\w+)_($corners)\$" $library -> model_mode corner]} {
        if {$model_mode ne $mode} {
            continue
        }
        set claim "mode $mode"
    } elseif {[regexp "^${design}_($corners)\$" $library -> corner]} {
        set claim "every mode"
    } else {
        check 0 "[file tail $file]: library $library names neither a mode and corner nor a corner of $design"
        continue
    }
    lappend covering $corner
    set missing {}
    foreach name $active {
        set types [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]
        set need [dict get $wanted $name]
        set lacks {}
        if {![llength $need]} {
            lappend lacks "untimed in the constraints"
        }
        if {"late" in $need && ![llength [lsearch -all -regexp $types {^(setup|recovery|combinational)}]]} {
            lappend lacks "no setup or recovery check"
        }
        if {"early" in $need && ![llength [lsearch -all -regexp $types {^(hold|removal|combinational)}]]} {
            lappend lacks "no hold or removal check"
        }
        if {"output" in $need && ![llength [lsearch -all -regexp $types {^(rising_edge|falling_edge|combinational)}]]} {
            lappend lacks "no clock-to-output arc"
        }
        if {[llength $lacks]} {
            lappend missing "$name: [join $lacks {, }]"
        }
    }
    check [expr {![llength $missing]}] \
        "[file tail $file] ($library, $claim): arcs on all [llength $active] ports active in mode $mode" \
        "      [llength $missing] ports lack them, such as:\n      [join [lrange $missing 0 19] "\n      "]"
}
foreach corner $::env(CHECK_CORNERS) {
    check [expr {$corner in $covering}] "mode $mode at $corner: a model covers it"
}

if {$failures} {
    puts "hand-off models, mode $mode: $failures checks failed"
    exit 1
}
puts "hand-off models, mode $mode: all checks pass"

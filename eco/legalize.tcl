source [file join [file dirname [info script]] frozen.tcl]
read_db $::env(ECO_DB_IN)
read_frozen_record $::env(ECO_RECORD)

set before {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [$inst getLocation]
}

legalize_changed

set moved 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[dict get $before [$inst getName]] ne [$inst getLocation]} {
        incr moved
    }
}
puts "legalize: $moved cells moved"

write_db $::env(ECO_DB_OUT)

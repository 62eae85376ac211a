# ROUTED PARASITICS
# The router's own extraction reads the kit's rules to about 10% more wire capacitance than sign-off's
# extractor (OpenRCX), most of it on short M2 and M3 nets, and none of its options closes the gap. The routed
# layout is therefore extracted by OpenROAD as sign-off extracts it, from the DEF, and the timer reads that
# SPEF at every corner. The DEF carries no via resistance, so each cut layer takes the kit's value from its
# layer RC script, where it is in kilohms.
proc signoff_parasitics {spef {threads 4}} {
    set folder [file rootname $spef]_extraction
    file delete -force $folder
    file mkdir $folder
    write_def $folder/layout.def

    set lefs [list $::env(TECH_LEF) {*}$::env(SC_LEF)]
    if {[info exists ::env(ADDITIONAL_LEFS)]} {
        lappend lefs {*}$::env(ADDITIONAL_LEFS)
    }
    set cuts {}
    set layer_rc [open $::env(SET_RC_TCL)]
    foreach line [split [read $layer_rc] \n] {
        if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kilohms]} {
            lappend cuts $cut [expr {$kilohms * 1000.0}]
        }
    }
    close $layer_rc

    set script [open $folder/extract.tcl w]
    puts $script [list foreach lef $lefs {read_lef $lef}]
    puts $script [list read_def $folder/layout.def]
    puts $script [list dict for {cut ohms} $cuts {[[ord::get_db_tech] findLayer $cut] setResistance $ohms}]
    puts $script "define_process_corner -ext_model_index 0 X"
    puts $script [list extract_parasitics -ext_model_file $::env(RCX_RULES)]
    puts $script [list write_spef $spef]
    close $script

    file delete $spef
    set extractor [auto_execok openroad]
    if {$extractor eq ""} {
        error "signoff_parasitics: openroad is not on PATH"
    }
    exec {*}$extractor -no_splash -no_init -threads $threads -exit $folder/extract.tcl > $folder/extract.log 2>@1
    if {![file exists $spef]} {
        error "signoff_parasitics: no SPEF, see $folder/extract.log"
    }
    file delete $folder/layout.def
    read_spef $spef
}

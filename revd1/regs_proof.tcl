set claim $::env(PROOF_CLAIM)
set proof_dir $::env(PROOF_DIR)
set parameters [list -G NUM_THRESH=$::env(PROOF_NUM_THRESH) -G FLIGHT_CYCLES=$::env(PROOF_FLIGHT_CYCLES)]

# The read-data claim binds the held-address assumption into both blocks. The
# register claim leaves out the read mux and the read-data register, which
# are the one place where D1 reads differently.
if {$claim eq "read_data"} {
    set extra_files [list $::env(PROOF_ASSUMPTION)]
    set blacklist {}
} elseif {$claim eq "registers"} {
    set extra_files {}
    set blacklist [list read_data bridge_rdata]
} else {
    error "regs_proof: unknown claim $claim"
}

# READ BOTH BLOCKS
proc read_block {name rtl_dir} {
    global parameters extra_files proof_dir
    yosys design -reset
    yosys read_slang --top core_regs {*}$parameters $rtl_dir/core_regs.sv $rtl_dir/sync_2ff.sv {*}$extra_files
    yosys proc
    yosys chformal -lower
    yosys flatten
    yosys opt_clean
    yosys rename core_regs $name
    yosys select -write $proof_dir/${name}_registers.txt t:*dff* {%co:+[Q]} w:* %i
    yosys design -stash $name
}

proc register_names {name} {
    global proof_dir
    set file [open $proof_dir/${name}_registers.txt]
    set names {}
    foreach line [split [read $file] "\n"] {
        if {$line ne ""} {
            lappend names [lindex [split $line /] end]
        }
    }
    close $file
    return [lsort $names]
}

read_block release $::env(PROOF_RELEASE_RTL)
read_block candidate $::env(PROOF_CANDIDATE_RTL)

# REGISTER PAIRING
# Every register of release 1.0 must have its partner by name, and only the
# named new registers may stand alone.
set release_registers [register_names release]
set candidate_registers [register_names candidate]
set missing {}
foreach register $release_registers {
    if {$register ni $candidate_registers} {
        lappend missing $register
    }
}
set unpaired {}
foreach register $candidate_registers {
    if {$register ni $release_registers} {
        lappend unpaired $register
    }
}
set expected [lsort $::env(PROOF_UNPAIRED)]
if {$missing ne {} || [lsort $unpaired] ne $expected} {
    puts "regs_proof: registers without partner, release: {$missing}, candidate: {$unpaired}, expected {$expected}"
    exit 1
}
puts "regs_proof: [llength $release_registers] registers paired, unpaired in the candidate: $unpaired"

# PROOF
yosys design -reset
yosys design -copy-from release -as release release
yosys design -copy-from candidate -as candidate candidate
set blacklist_file $proof_dir/blacklist.txt
set file [open $blacklist_file w]
puts $file [join $blacklist "\n"]
close $file
yosys equiv_make -blacklist $blacklist_file release candidate equiv
yosys hierarchy -top equiv

if {$claim eq "read_data"} {
    yosys select -assert-count 2 t:\$assume
    yosys equiv_simple -set-assumes
} else {
    yosys select -assert-none t:\$assume
    yosys equiv_simple
}

# Every cell's cone stops at the paired registers, which the solver takes as
# equal and otherwise free, so an unproved cell is a difference.
yosys equiv_status -assert

# Layout reader for the own checks

source flow/settings.tcl
set_thread_count 4

proc own_fail {check message} {
    puts "FAIL $check: $message"
    exit 1
}

proc need_file {check path} {
    if {$path eq "" || ![file isfile $path]} {
        own_fail $check "cannot read '$path'"
    }
}

# Read the DEF with the Liberty of one corner and the functional constraints
proc read_layout {check corner} {
    global tech_lef cell_lef sram_lef kit_platform kit_sram sram_cell
    set def [expr {[info exists ::env(DESIGN_DEF)] ? $::env(DESIGN_DEF) : ""}]
    need_file $check $def
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    read_def $def
    read_liberty $kit_platform/lib/sg13g2_stdcell_${corner}.lib
    read_liberty $kit_sram/lib/${sram_cell}_${corner}.lib
    read_sdc $::flow_sdc
    set block [ord::get_db_block]
    puts "[string totitle $check]: read $def, [llength [$block getInsts]] instances, $corner Liberty"
    return $def
}

# Annotate parasitics: a given SPEF, else extraction of a routed DEF, else placement estimates
proc load_parasitics {check def} {
    global kit_platform
    if {[info exists ::env(DESIGN_SPEF)] && $::env(DESIGN_SPEF) ne ""} {
        need_file $check $::env(DESIGN_SPEF)
        read_spef $::env(DESIGN_SPEF)
        puts "[string totitle $check]: parasitics from $::env(DESIGN_SPEF)"
        return spef
    }
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} { incr routed }
    }
    if {$routed == 0} {
        source $kit_platform/setRC.tcl
        estimate_parasitics -placement
        puts "[string totitle $check]: no routed nets, parasitics estimated from placement"
        return placement
    }

    # Rename every net that shares its name with an instance
    # The SPEF reader takes such a net's nodes for pins of the instance and leaves
    # the net partly unannotated, which hit the clock trunk and tap nets.
    set block [ord::get_db_block]
    set renamed 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$block findInst $name] ne "NULL"} {
            set new_name ${name}_net
            while {[$block findNet $new_name] ne "NULL"} { append new_name _ }
            $net rename $new_name
            incr renamed
        }
    }
    if {$renamed} {
        puts "[string totitle $check]: $renamed nets renamed apart from instances of the same name"
    }

    # Extract once for each DEF and keep the SPEF beside the other results
    # A case has already spoiled the design, so it only reads the SPEF of the
    # unchanged layout and never writes it.
    set spef $::env(OWN_WORK)/[file rootname [file tail $def]].spef
    set stale [expr {![file exists $spef] || [file mtime $spef] < [file mtime $def]}]
    if {$stale && [info exists ::env(OWN_CASE)] && $::env(OWN_CASE) ne ""} {
        own_fail $check "no SPEF of the unchanged layout in $spef for the case to read"
    }
    if {$stale} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
        write_spef $spef
        puts "[string totitle $check]: extracted $routed routed nets into $spef"
    }
    read_spef $spef
    puts "[string totitle $check]: parasitics from $spef"
    check_annotation $check
    return extracted
}

# Stop on any loaded net that the parasitics leave out, wholly or in part
proc check_annotation {check} {
    with_output_to_variable report { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers\.} $report -> unannotated listed partial]} {
        own_fail $check "parasitic annotation report not understood"
    }
    set loaded {}
    foreach name [regexp -all -inline -line {^ \S+$} $listed] {
        set name [string trim $name]
        if {[string first / $name] >= 0} {
            set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
        } else {
            set net [get_nets -quiet $name]
        }
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            lappend loaded $name
        }
    }
    puts "[string totitle $check]: $unannotated drivers without parasitics, [llength $loaded] of them loaded, $partial in part"
    if {[llength $loaded] || $partial} {
        own_fail $check "parasitics miss [llength $loaded] loaded nets and part of $partial, such as [lindex $loaded 0]"
    }
}

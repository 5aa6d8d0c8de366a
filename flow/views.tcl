set step $::env(VIEWS_STEP)
set out $::env(VIEWS_DIR)

# LIBRARIES
# Only the timing model needs them. They are read ahead of the database, so that every instance links.
if {[info exists ::env(VIEWS_LIBS)]} {
    foreach lib $::env(VIEWS_LIBS) {
        read_liberty $lib
    }
}

read_db $::env(VIEWS_LAYOUT)

# ABSTRACT AND NETLIST

if {$step eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $out/pec.lef

    # Fill, decap and tap cells have no function, so they stay out of the netlist.
    set physical_only {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend physical_only [$master getName]
        }
    }
    set physical_only [lsort -unique $physical_only]
    puts "physical-only masters left out: [join $physical_only { }]"
    write_verilog -remove_cells $physical_only $out/pec.v
    exit
}

set corner $::env(VIEWS_CORNER)

# PARASITICS

if {$step eq "parasitics"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
    write_spef $out/pec_$corner.spef
    exit
}

# TIMING MODEL

set mode $::env(VIEWS_MODE)
read_spef $out/pec_$corner.spef

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end

write_timing_model -library_name pec_${mode}_$corner -cell_name pec $out/pec_${mode}_$corner.lib

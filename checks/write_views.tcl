set views $::env(VIEWS)
set out $::env(OUT)
file mkdir [file dirname $out]

# The estimate needs the cells' timing, so the slow corner's Liberty is read for it.
if {"spef" in $views} {
    set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
    read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
        read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
    }
    if {[info exists ::env(LIBS)]} {
        foreach lib $::env(LIBS) {
            read_liberty $lib
        }
    }
}
read_db $::env(DB)

if {"verilog" in $views} {
    write_verilog $out.v
}
if {"def" in $views} {
    write_def $out.def
}

# Extraction from a routed database, else the placement estimate
if {"spef" in $views} {
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    if {$routed} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
        write_spef $out.spef
    } else {
        estimate_parasitics -placement -spef_file $out.spef
    }
}

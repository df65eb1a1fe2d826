# ============================================================================
# views.tcl : ASAP7 library and LEF files of the flow
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# Threshold flavours
# The first flavour gives the flops, clock buffers and ties.
set vt_flavours  {LVT RVT SLVT}
set vt_suffix    [dict create LVT L RVT R SLVT SL]

# Corners by role, named as the kit's Liberty files end
set corner_codes [dict create slow SS typical TT fast FF]

# Cells no stage may use
# The fractional drives congest the pins, DFFHQx4 has no scan twin and
# negative-edge flops, latches and clock gates have no place in this design.
set dont_use_cells {
    *x1p*_ASAP7*
    *xp*_ASAP7*
    DFFHQx4_ASAP7*
    DFFL*
    SDFL*
    ICG*
    DHL*
    DLL*
}

proc kit_liberty_files {role {flavours {}}} {
    global lib_dir vt_flavours corner_codes
    if {$flavours eq ""} {
        set flavours $vt_flavours
    }
    set code [dict get $corner_codes $role]
    set files {}
    foreach vt $flavours {
        lappend files \
            $lib_dir/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz
    }
    return $files
}

proc kit_lef_files {} {
    global lef_dir vt_flavours vt_suffix
    set files [list $lef_dir/asap7_tech_1x_201209.lef]
    foreach vt $vt_flavours {
        lappend files $lef_dir/asap7sc7p5t_28_[dict get $vt_suffix $vt]_1x_220121a.lef
    }
    return $files
}

# Memory macros have a typical view only, used at every corner
proc macro_liberty_files {masters} {
    global lib_dir
    return [lmap master $masters { string cat $lib_dir/$master.lib }]
}

proc macro_lef_files {masters} {
    global lef_dir
    return [lmap master $masters { string cat $lef_dir/$master.lef }]
}

# Cell names in the first flavour
proc primary_cell {base} {
    global vt_flavours vt_suffix
    return ${base}_ASAP7_75t_[dict get $vt_suffix [lindex $vt_flavours 0]]
}

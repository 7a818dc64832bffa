# design
set design mud_top
set build_dir build/mud
set threads [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 8}]

# kit
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set flavours {LVT RVT SLVT}
set macro_masters {fakeram_256x64 fakeregfile_64x64 fakeram_256x128 fakeram7_128x64}

proc flavour_tag {flavour} {
    return [string map {VT ""} $flavour]
}

proc cell_libraries {corner} {
    set dir $::platform/lib/NLDM
    set libs {}
    foreach flavour $::flavours {
        lappend libs $dir/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz
        lappend libs $dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
        lappend libs $dir/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz
        lappend libs $dir/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz
        lappend libs $dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
    }
    return $libs
}

set cell_lefs {}
foreach flavour $flavours {
    lappend cell_lefs $platform/lef/asap7sc7p5t_28_[flavour_tag $flavour]_1x_220121a.lef
}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
    lappend macro_lefs $platform/lef/$master.lef
    lappend macro_libs $platform/lib/NLDM/$master.lib
}

# the first flavour gives flops, clock gates, ties and taps
set primary [flavour_tag [lindex $flavours 0]]
set tie_high "TIEHIx1_ASAP7_75t_$primary H"
set tie_low "TIELOx1_ASAP7_75t_$primary L"

# cells kept out of mapping and repair; DFFHQx4 has no scan twin
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* SDFL* DHL* DLL* ICG*}

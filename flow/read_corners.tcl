# Reads the standard cells of all three Vt and the SRAM's typical view for
# each corner named, slow (SS) or fast (FF).
proc read_corners {corners} {
    set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    define_corners {*}$corners
    foreach corner $corners {
        set code [dict get {slow SS fast FF} $corner]
        foreach vt {LVT RVT SLVT} {
            foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                           SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
                read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $group $vt $code]
            }
        }
        read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
    }
}

# Kit Liberty of one corner

# Read the kit's cells in every flavour at a corner (SS, TT or FF), then the
# SRAMs, whose only view is typical
proc read_kit_liberty {corner} {
    suppress_msg 1212
    set folder [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
    foreach flavour {RVT LVT SLVT} {
        read_liberty $folder/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz
        read_liberty $folder/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
        read_liberty $folder/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz
        read_liberty $folder/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
        read_liberty $folder/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz
    }
    read_liberty $folder/fakeram_256x64.lib
    read_liberty $folder/fakeram7_64x256.lib
}

# Hand-off design in the timer

# Read the kit's cells, the SRAM views and the lsc_crc views of each corner
# HANDOFF_CORNERS pairs each corner with its tag in the kit's file names, for example
# "slow SS fast FF". HANDOFF_DIR holds the hand-off views. The SRAMs have a typical view
# only, which stands for every corner.
proc handoff_read_design {} {
    set dir $::env(HANDOFF_DIR)
    set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set corners [dict keys $::env(HANDOFF_CORNERS)]
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    dict for {corner tag} $::env(HANDOFF_CORNERS) {
        set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        set libs {}
        foreach vt {LVT SLVT} {
            lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
                $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
                $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
        }
        lappend libs $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeregfile_64x64.lib \
            $dir/lsc_crc_$corner.lib
        foreach lib $libs {
            handoff_need $lib
            read_liberty {*}$option $lib
        }
    }

    # Link the top's netlist on the views
    handoff_need $dir/hacksaw_lsc.v
    read_verilog $dir/hacksaw_lsc.v
    link_design hacksaw_lsc

    # Read the top's parasitics of each corner
    dict for {corner tag} $::env(HANDOFF_CORNERS) {
        set spef $dir/hacksaw_lsc_$corner.spef
        handoff_need $spef
        if {[llength $corners] > 1} {
            read_spef -corner $corner $spef
        } else {
            read_spef $spef
        }
    }
    puts "handoff: design read at the corners $corners"
}

proc handoff_need {file} {
    if {![file readable $file]} {
        puts "handoff: FAIL, no file $file"
        exit 1
    }
}

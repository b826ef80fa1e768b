# ASAP7 kit and libraries shared by both levels

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set lef_dir $platform/lef
set unzipped_dir build/kit/lib
set threads 8

# Libraries by corner and threshold
# Synthesis maps to LVT, flops included. Placement repair may swap cells to
# RVT or SLVT, and the floorplan check holds SLVT to 35% of the cells.
set vt_tags {LVT L RVT R SLVT SL}
set synth_vt LVT
set place_vts {LVT RVT SLVT}

# ABC reads no compressed Liberty, so the make file unpacks the kit's
# files into build/kit/lib before the first stage.
proc kit_libs {corner vts} {
    global lib_dir unzipped_dir
    set files {}
    foreach vt $vts {
        lappend files \
            $unzipped_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib \
            $unzipped_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib \
            $unzipped_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib \
            $unzipped_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib \
            $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $files
}

proc kit_lefs {vts} {
    global lef_dir vt_tags
    set files [list $lef_dir/asap7_tech_1x_201209.lef]
    foreach vt $vts {
        lappend files $lef_dir/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
    }
    return $files
}

# One file for each corner and threshold, for Yosys and ABC
proc merged_lib {corner vt} {
    global unzipped_dir
    return $unzipped_dir/merged_${vt}_${corner}.lib
}

# SRAMs
set sram_masters {fakeram_256x128 fakeram_256x64}
set sram_libs [lmap name $sram_masters {string cat $lib_dir/ $name .lib}]
set sram_lefs [lmap name $sram_masters {string cat $lef_dir/ $name .lef}]

# Cells kept out
# The fractional-drive cells crowd the pins. Flops without a scan twin
# (DFFHQx4, the falling-edge and the set/reset flops) are left out, so that
# every flop can become a scan flop.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN*}

# Rows, taps and tracks
set site asap7sc7p5t
set tap_distance 25

# Scan enable tree
# Loads per buffer and buffer cell at each level, from the flops up; the
# last entry serves every higher level.
set scan_enable_fanout {20 12}
set scan_enable_buffers {BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

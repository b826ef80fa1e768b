# Simulation models of the kit's cells, written from its Liberty and LEF files
#
# Usage: yosys -c scripts/sim/cell_models.tcl (OUT names the file written)

yosys -import

set kit $::env(FLOW_HOME)/platforms/asap7
set out $::env(OUT)

# Liberty functions
# The function of a cell does not change with the corner, so the typical
# files of each threshold are read. Yosys cannot read the clock gates'
# state tables, so they are skipped here and written by hand below.
set vts {LVT RVT SLVT}
foreach vt $vts {
    foreach family {AO OA SIMPLE} {
        read_liberty -ignore_miss_func $kit/lib/NLDM/asap7sc7p5t_${family}_${vt}_TT_nldm_211120.lib.gz
    }
    read_liberty -ignore_miss_func $kit/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
    read_liberty -ignore_miss_func $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
write_verilog -noattr $out

set channel [open $out a]
puts $channel "\n// Written by scripts/sim/cell_models.tcl, not by Yosys"

# Clock gates
# The enable is latched while the clock is low, and scan enable forces the
# clock through, as in the kit's state table.
foreach vt $vts {
    set liberty [open $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib]
    set text [read $liberty]
    close $liberty
    foreach {match name} [regexp -all -inline {cell \((ICG\w+)\)} $text] {
        puts $channel "
module $name (input CLK, input ENA, input SE, output GCLK);
  reg enabled;
  always @(CLK or ENA or SE)
    if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule"
    }
}

# Physical cells
# Taps, fillers and decaps have only supply pins and no Liberty view.
foreach tag {L R SL} {
    set lef [open $kit/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef]
    set signals {}
    while {[gets $lef line] >= 0} {
        if {[regexp {^MACRO (\S+)} $line -> name]} {
            dict set signals $name 0
        } elseif {[regexp {^\s*PIN (\S+)} $line -> pin] && $pin ni {VDD VSS}} {
            dict incr signals $name
        }
    }
    close $lef
    dict for {name count} $signals {
        if {$count == 0} {
            puts $channel "\nmodule $name;\nendmodule"
        }
    }
}
close $channel

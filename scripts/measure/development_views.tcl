# Netlist and estimated parasitics of a placed database, for development runs

source flow/settings/common.tcl
source scripts/measure/common.tcl

set level $::env(LEVEL)
set out $::env(MEASURE_OUT)
source flow/settings/$level/floorplan.tcl
suppress_message STA 1212
foreach file [concat [kit_libs SS $place_vts] $sram_libs $block_libs] {
    read_liberty [input_file $file]
}
read_db [input_file $::env(DATABASE)]
write_verilog $out/$level.v

# Wires as the placement stages estimate them, one set for both corners
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $out/$level.spef

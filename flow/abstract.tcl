source flow/lib/open.tcl

# Views of the placed partition for the top
# One corner is loaded, so that the view keeps that corner's clock to output.
read_timing_views
read_db $out/4_place.odb
set ::partition_view 1
read_constraints constraints/$level/func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $out/$top.lef
write_timing_model -library_name ${top}_SS -cell_name $top $out/${top}_SS.lib

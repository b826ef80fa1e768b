# sack_cache power grid

set strap_pitch 5.4
set m7_pitch 10.8
set mesh_pitch 21.6

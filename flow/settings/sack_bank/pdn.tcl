# sack_bank power grid

set strap_pitch 5.4

# Layout picture of a saved database: LEVEL, STAGE and IMAGE from the environment
read_db build/$::env(LEVEL)/$::env(STAGE).odb
gui::show "source scripts/layout_picture_view.tcl" false

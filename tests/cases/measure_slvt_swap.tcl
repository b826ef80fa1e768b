# Bad input for the SLVT share measure

# Every second logic cell to its SLVT twin
set database [ord::get_db]
set index 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem]} continue
    if {[incr index] % 2} continue
    set twin [$database findMaster ${stem}SL]
    if {$twin ne "NULL"} {
        $inst swapMaster $twin
    }
}

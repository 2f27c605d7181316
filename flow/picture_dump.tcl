# Instance boxes of a database, for the layout picture
read_db $::env(CZC_PICTURE_ODB)
set file [open $::env(CZC_PICTURE_BOXES) w]
set die [[ord::get_db_block] getDieArea]
puts $file "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    set master [$inst getMaster]
    puts $file "[$inst getName] [$master getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $file

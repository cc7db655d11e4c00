# Layout picture from a DEF

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# About a thousand pixels across the die, or PICTURE_PIXELS
set pixels [expr {[info exists ::env(PICTURE_PIXELS)] ? $::env(PICTURE_PIXELS) : 1000}]
set die [[ord::get_db_block] getDieArea]
set width [expr {double([$die dx]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
save_image -resolution [expr {$width / double($pixels)}] $::env(PICTURE_PNG)

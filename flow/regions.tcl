# band and leg rectangles in microns, from the die outline
proc rbin_regions { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr { [$die dx] / double($dbu) }]
  set height [expr { [$die dy] / double($dbu) }]
  set corner_x [expr { 0.6 * $width }]
  set corner_y [expr { 0.5 * $height }]
  set band [expr { $height / 3.0 }]
  return [dict create \
    width $width height $height corner_x $corner_x corner_y $corner_y \
    0 [list 0 [expr { 2 * $band }] $corner_x $height] \
    1 [list 0 $band $corner_x [expr { 2 * $band }]] \
    2 [list 0 0 $corner_x $band] \
    3 [list $corner_x 0 $width $corner_y]]
}

proc rbin_macro_engine { inst } {
  if { ![regexp {gen_engine\W*([0-9]+)} [$inst getName] -> engine] } {
    error "no engine index in the macro name [$inst getName]"
  }
  return $engine
}

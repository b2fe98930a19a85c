# deliberate test bug: a placed layout that breaks the floorplan targets

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Turn a layout macro so that its pins face the die edge
set macro [$block findInst u_layout0.u_macro]
$macro setPlacementStatus PLACED
$macro setOrient R0

# Move one cell into the keep-out above the descriptor macro
set macro [[$block findInst u_desc.u_macro] getBBox]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
    $inst setLocation [expr {[$macro xMin] + 100 * $dbu}] [expr {[$macro yMin] - 4 * $dbu}]
    break
  }
}

# Move an update pin to the north edge
set pin [lindex [[$block findBTerm s_upd_tvalid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set die [$block getDieArea]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] / 2}] [expr {[$die yMax] - 400}] [expr {[$die xMax] / 2 + 400}] [$die yMax]

write_db $::env(OUTPUT_DB)

read_db $::env(DATABASE)
set block [ord::get_db_block]

# a register file turned away from its pin channel
set macro [$block findInst u_message_a.u_macro]
set box [$macro getBBox]
set x [$box xMin]
set y [$box yMin]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setLocation $x $y
$macro setPlacementStatus FIRM

# the clock pin moved to the west edge
set pin [lindex [[$block findBTerm clk_core] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 0 [ord::microns_to_dbu 30] [ord::microns_to_dbu 0.24] \
  [ord::microns_to_dbu 30.024]

# a flop pushed against a macro
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    $inst setLocation [ord::microns_to_dbu 8.46] [ord::microns_to_dbu 10.8]
    break
  }
}

write_db $::env(OUTPUT)

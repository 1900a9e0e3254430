# deliberate test bug: the pix_data[0] pin moved half an M4 pitch off its track
read_db build/cashew_pol/7_eco.odb
set block [ord::get_db_block]

set term [$block findBTerm {pix_data[0]}]
if {$term eq "NULL"} {
  error "port pix_data\[0\] not found"
}
set pin [lindex [$term getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set shift [expr {[$layer getPitch] / 2}]

# A pin shape has no setter for its place, so the pin is made again one half pitch north.
set corners [list [$box xMin] [expr {[$box yMin] + $shift}] [$box xMax] [expr {[$box yMax] + $shift}]]
set status [$pin getPlacementStatus]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $term]
odb::dbBox_create $pin $layer {*}$corners
$pin setPlacementStatus $status
puts "[$term getName] now on [$layer getName] from y [expr {double([lindex $corners 1]) / [$block getDbUnitsPerMicron]}] um"

write_db build/cashew_pol/7_eco.odb

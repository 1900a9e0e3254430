# deliberate test bug: the wire of one FIXED clock net destroyed, as an edit that reroutes it would
read_db build/eco/8_dark.odb
set block [ord::get_db_block]

foreach net [$block getNets] {
  if {[$net getWireType] eq "FIXED" && [$net getWire] ne "NULL"} {
    puts "wire of [$net getName] destroyed"
    odb::dbWire_destroy [$net getWire]
    break
  }
}

write_db build/eco/8_dark.odb

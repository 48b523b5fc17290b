read_db $::env(ODB)

# Supply wiring goes, so that a grid script can build it again on the same placement
set block [ord::get_db_block]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}

write_db $::env(OUT)

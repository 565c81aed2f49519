# Copy of a placed database with one macro turned upside down
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(MACRO)} {
    puts "turning [$inst getName] from [$inst getOrient] to R180"
    # The floorplan fixes macros, so release it before turning it
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    break
  }
}
write_db $::env(FAULT_DB)

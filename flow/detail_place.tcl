# =============================================================================
# detail_place.tcl : bank regions released ahead of legalization
# =============================================================================

# The bank regions hold the bank registers in their channels through global
# placement. Detailed placement would not legalize the free cells that global
# placement put beside them in the channels (DPL-0036 on 339 cells, run
# fence1), so the regions are removed here and legalization moves each cell
# only as far as its row needs.
set block [ord::get_db_block]

foreach group [$block getGroups] {
  if {[regexp {^(bank_pair|window|index)_} [$group getName]]} {
    odb::dbGroup_destroy $group
  }
}

set released 0
foreach region [$block getRegions] {
  if {[regexp {^(bank_pair|window|index)_} [$region getName]]} {
    odb::dbRegion_destroy $region
    incr released
  }
}
puts "srl regions: $released bank, window and index write regions released"

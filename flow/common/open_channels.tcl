# Open the macro channels to cells

# The macro placer soft-blocks every notch between fixed macros, which
# keeps the bank channels empty. The channels are planned for the BIST
# muxes, the lane selects and the hold buffers, so those blockages go.
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] && [$blockage getInstance] ne "NULL"} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
utl::info FLW 941 "removed $removed soft blockages around macros"

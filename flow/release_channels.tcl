# CHANNEL RELEASE
# The blockages between facing macros are removed before the clock tree, so that hold repair can
# place its buffers at the macro inputs.
set block [ord::get_db_block]
set released 0
foreach blockage [$block getBlockages] {
  if {[$blockage getInstance] eq "NULL"} {
    odb::dbBlockage_destroy $blockage
    incr released
  }
}
utl::info FLW 950 "channels: $released placement blockages released"

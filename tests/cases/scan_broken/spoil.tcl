# The output buffer of chain 3 loses its input, so the chain never reaches scan_out[3].
set block [ord::get_db_block]
set buffer [$block findInst scan_out_buffer_3]
if {$buffer eq "NULL"} {
  utl::error FLW 960 "spoil: no instance scan_out_buffer_3"
}
[$buffer findITerm A] disconnect

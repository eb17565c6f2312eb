# Output port buffers

# Buffer each output port that a cell other than a buffer or a tie drives.
# The scan chains are stitched to their ports after the port buffers were
# made, and every port that switches needs a buffer of its own.
set block [ord::get_db_block]
set added 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set net [$bterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [string match {BUF*} [[[$driver getInst] getMaster] getName]]
      || [string match {TIE*} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -net [$net getName] \
    -buffer_name output_buffer -net_name output_net
  incr added
}
utl::info FLW 994 "$added output ports buffered"

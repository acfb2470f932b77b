# Nine SRAMs of one port's rate buffer, in a row under that port's partition

set sram_master fakeregfile_64x64
set sram_width 8.36
set sram_height 28.0
set sram_count 9
set sram_word_bits 64

# Pairs face their pin edges across a shared channel, so the western SRAM of a
# pair is mirrored (MY) and the eastern one upright (R0). Backs of neighbouring
# pairs stand sram_back_gap apart, and the ninth SRAM (R0) has a channel of its own.
set sram_pin_channel 5.0
set sram_back_gap 0.5
set sram_pair_pitch [expr {2 * $sram_width + $sram_pin_channel + $sram_back_gap}]
set sram_strip_width [expr {4 * $sram_pair_pitch + $sram_pin_channel + $sram_width}]

# {x orientation channel_centre} of SRAM k (word bits 64k to 64k+63), from the
# west edge of the strip
proc sram_slot {k} {
  global sram_width sram_pin_channel sram_pair_pitch
  set pair [expr {$k / 2}]
  set pair_x [expr {$pair * $sram_pair_pitch}]
  if {$k == 8} {
    set channel_x $pair_x
    return [list [expr {$pair_x + $sram_pin_channel}] R0 [expr {$channel_x + $sram_pin_channel / 2.0}]]
  }
  set channel_x [expr {$pair_x + $sram_width}]
  set centre [expr {$channel_x + $sram_pin_channel / 2.0}]
  if {$k % 2 == 0} {
    return [list $pair_x MY $centre]
  }
  return [list [expr {$channel_x + $sram_pin_channel}] R0 $centre]
}

# the strip is centred under its partition
proc sram_strip_offset {partition_width} {
  global sram_strip_width
  expr {($partition_width - $sram_strip_width) / 2.0}
}

# Hold mending

# Put a delay cell at the data pin of each endpoint still short of hold
# repair_timing leaves input registers whose data already comes through a hold buffer short (RSZ-0064):
# the partition's registers at its port wall are clocked about 34 ps after the mean arrival that the
# port budgets count from. A delay cell at each such data pin mends it where setup has the room.
# The data pins are read by their slack properties and listed before the first insertion: the paths
# that find_timing_paths returns after a repair crashed the timer when read. Returns the number of cells
# inserted. PINS narrows the search to those data pins.
proc mend_hold {margin setup_room cell prefix {pins {}}} {
  if {![llength $pins]} {
    set pins [all_registers -data_pins]
  }
  set short {}
  foreach pin $pins {
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {[string is double -strict $hold] && [string is double -strict $setup] && $hold < $margin
        && $setup >= $setup_room} {
      lappend short [get_full_name $pin]
    }
  }
  set mended 0
  foreach name $short {
    set pin [get_pins $name]
    insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins $pin \
      -buffer_name ${prefix}_$mended -net_name ${prefix}_net_$mended
    incr mended
  }
  return $mended
}

# CRC-32 partition pins

# Data enters along the north edge in bit order, data[0] at the west end.
set data_pins {}
for {set i 0} {$i < 512} {incr i} {
  lappend data_pins "data\[$i\]"
}
set_io_pin_constraint -pin_names $data_pins -region top:*
set_io_pin_constraint -group -order -pin_names $data_pins

# Result, clock and scan leave at the middle of the south edge, towards the compare logic.
set south_pins {clk scan_en scan_in scan_out}
for {set i 0} {$i < 32} {incr i} {
  lappend south_pins "crc\[$i\]"
}
set_io_pin_constraint -pin_names $south_pins -region bottom:17-37

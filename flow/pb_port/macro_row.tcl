# Data macro row size

# Four banks of two macros facing across a pin channel, the pairs back to back
# one halo apart, and a halo to each side of the core.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set data_master [[ord::get_db] findMaster fakeram_256x128]
set data_width [expr {[$data_master getWidth] / double($dbu)}]
set data_height [expr {[$data_master getHeight] / double($dbu)}]
set halo $::env(MACRO_HALO)
set channel $::env(PIN_CHANNEL)
set least_core_width [expr {4 * (2 * $data_width + $channel) + 3 * 2 * $halo + 2 * $halo}]

# Above the row stand the link and descriptor RAMs with a band of logic on
# each side of them, and the row takes 40% of the rest of the height.
set small_height [expr {[[[ord::get_db] findMaster fakeram_256x64] getHeight] / double($dbu)}]
set north_band [expr {$small_height + 2 * 4 * $halo}]
set least_core_height [expr {$data_height + $north_band / 0.6}]

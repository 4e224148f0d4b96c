# LIBRARY READ DATA INTO THE LIBRARY'S WRITE DATA
# The library data bus carries the macros' read data only in a read's landing cycle and their write data
# in a write's access cycle (state library protocol, library port), so each macro's read data reaches its
# own data input through the bus. A macro takes that input only at the end of a write's access cycle, and
# the arbiter grants no write while a read is in its access cycle, so read data never meets a write there.
# The assertion a_no_read_data_in_write in wsu_library_arbiter holds this in every bench run. The
# functional mode and the flow drop these paths, setup and hold. In MBIST the macros take the BIST data,
# and capture keeps the paths, since scan can load any state.
set library_macros [get_cells -hierarchical -filter "ref_name == fakeram_256x128"]
if {[llength $library_macros]} {
  # Read data of the library macros to their write data: never a write in a landing cycle.
  set_false_path -from $library_macros \
    -to [get_pins -of_objects $library_macros -filter "direction == input && name =~ wd_in*"]
}

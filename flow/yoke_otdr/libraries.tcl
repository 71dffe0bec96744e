# Reads the kit's cells, then the SRAMs' and the banks' views, for each corner named.
proc read_top_libraries {corners} {
  read_corner_libraries $corners
  foreach corner $corners {
    foreach library $::env(MACRO_LIBS_[string toupper $corner]) {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $library
      } else {
        read_liberty $library
      }
    }
  }
}

# Setup and hold are repaired at the slow and fast corners together. The SRAMs have one view, which is in both lists.
proc read_corners {} {
  foreach lef $::env(STAGE_LEFS) {
    read_lef $lef
  }
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  define_corners slow fast
  foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
  }
}

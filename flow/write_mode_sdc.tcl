# Constraints of one mode, with the mode fixed

# Read every corner, so that the reference register of each interface is
# the one nearest the mean clock arrival at all three
set corners {slow typical fast}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(VIEW_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(VIEW_DB)
foreach corner $corners {
  read_spef -corner $corner $::env(VIEW_SPEF_$corner)
}
puts "views: read $::env(VIEW_DB) with its parasitics"

# Read the constraints in the mode, on the routed tree
# The port budgets then count from the registers' mean clock arrival, as in
# sign-off, and the written file names the reference register itself.
set ::env(SIGNOFF_MODE) $::env(VIEW_MODE)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
write_sdc $::env(VIEW_MODE_SDC)
puts "views: wrote $::env(VIEW_MODE_SDC)"

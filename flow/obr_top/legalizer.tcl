# LEGALIZER REACH
# The tree builder puts its upper buffers along the clock pin's row, at the
# north edge above the partitions, where the nearest free rows are those of
# the spine, 110 um down, and repair does the same along long nets. The tree
# and routing stages legalize with the default reach, so they are given the
# placement stage's limits here.
rename detailed_placement orfs_detailed_placement
proc detailed_placement {args} {
  orfs_detailed_placement {*}$::env(TOP_LEGALIZER_ARGS) {*}$args
}

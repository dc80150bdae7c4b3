source flow/settings/common.tcl

# One corner a session: with several loaded, the fast view took the slow corner's
# clock-to-output and hid hold misses at the level above.
set corners [list $env(VIEW_CORNER)]
set ::clock_tree_built 1
load_stage $build/final.odb
read_spef $build/final.spef
write_timing_model -library_name ${design}_$env(VIEW_CORNER) $build/final_$env(VIEW_CORNER).lib

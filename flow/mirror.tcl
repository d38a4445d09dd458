source flow/settings.tcl
source flow/procs.tcl

# MIRRORING
# Run at the end of the placement or repair session, the mirroring step flipped a different set of cells of one
# database from run to run at twelve threads (35,313 to 35,315 after the tree repair of runs 12, 13 and 15). In a
# session of its own on the written database it repeats, and on one thread its result no longer depends on the
# thread count of the build.
load_stage $build_dir/$::env(MIRROR_FROM).odb SS
optimize_mirroring
check_placement -verbose

write_db $build_dir/$::env(MIRROR_TO).odb

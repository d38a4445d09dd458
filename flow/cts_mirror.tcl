source flow/settings.tcl
source flow/procs.tcl

# MIRRORING
# Run at the end of the repair session, the mirroring step flipped 35,313 to 35,315 cells of one database from run to
# run at twelve threads. In a session of its own on the written database it repeats, and on one thread its result no
# longer depends on the thread count of the build.
load_stage $build_dir/5_2_cts_repair.odb SS
optimize_mirroring
check_placement -verbose

write_db $build_dir/5_cts.odb

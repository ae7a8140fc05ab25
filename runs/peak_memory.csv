step,level,peak_mb,date,commit,source
engine_views,esc_engine,1603,2026-12-24,832ab64,"largest single process in the release 1.1 build's flow logs, not the whole tree"
engine_views,esc_engine_1100,1500,2026-12-24,832ab64,"largest single process in the release 1.1 build's flow logs, not the whole tree"
signoff,esc_engine,23216,2026-12-24,f4d2596,"measured, whole process tree"
signoff,esc_engine_1100,21995,2026-12-24,f6f8fc6,"measured, whole process tree"
signoff,powassan_esc,23544,2026-12-24,76f88a0,"measured, whole process tree; the run ended with the record check failing, so the script left it out and it was entered by hand"
top_eco,powassan_esc,2088,2026-12-24,832ab64,"largest single process in the release 1.1 build's flow logs, not the whole tree"
top_eco,powassan_esc_1100,2246,2026-12-24,832ab64,"largest single process in the release 1.1 build's flow logs, not the whole tree"

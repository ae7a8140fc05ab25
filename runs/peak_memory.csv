step,level,peak_mb,date,commit,source
engine_views,esc_engine,1603,2026-12-24,832ab64,"largest single process in the release 1.1 build's flow logs, not the whole tree"
engine_views,esc_engine_1100,1500,2026-12-24,832ab64,"largest single process in the release 1.1 build's flow logs, not the whole tree"
top_eco,powassan_esc,2088,2026-12-24,832ab64,"largest single process in the release 1.1 build's flow logs, not the whole tree"
top_eco,powassan_esc_1100,2246,2026-12-24,832ab64,"largest single process in the release 1.1 build's flow logs, not the whole tree"

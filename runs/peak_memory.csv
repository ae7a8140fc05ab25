step,level,peak_mb,date,commit,source
engine_views,esc_engine,1633,2026-12-25,f8d2484,"measured, whole process tree"
engine_views,esc_engine_1100,1433,2026-12-25,f8d2484,"measured, whole process tree"
release,powassan_esc,26307,2026-12-25,0655d1e,"measured, whole process tree"
release,powassan_esc_1100,23636,2026-12-25,0655d1e,"measured, whole process tree"
signoff,esc_engine,23146,2026-12-25,f8d2484,"measured, whole process tree"
signoff,esc_engine_1100,23577,2026-12-25,f8d2484,"measured, whole process tree"
signoff,powassan_esc,23939,2026-12-25,f8d2484,"measured, whole process tree"
signoff,powassan_esc_1100,24321,2026-12-25,f8d2484,"measured, whole process tree"
top_eco,powassan_esc,2106,2026-12-25,f8d2484,"measured, whole process tree"
top_eco,powassan_esc_1100,2244,2026-12-25,f8d2484,"measured, whole process tree"

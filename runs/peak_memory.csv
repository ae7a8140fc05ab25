step,level,peak_mb,date,commit,source
engine_views,esc_engine,1609,2026-12-25,57df92c,"measured, whole process tree"
engine_views,esc_engine_1100,1505,2026-12-25,57df92c,"measured, whole process tree"
release,powassan_esc,26307,2026-12-25,0655d1e,"measured, whole process tree"
release,powassan_esc_1100,23636,2026-12-25,0655d1e,"measured, whole process tree"
signoff,esc_engine,20044,2026-12-25,57df92c,"measured, whole process tree"
signoff,esc_engine_1100,20169,2026-12-25,57df92c,"measured, whole process tree"
signoff,powassan_esc,23223,2026-12-25,57df92c,"measured, whole process tree"
signoff,powassan_esc_1100,23303,2026-12-25,57df92c,"measured, whole process tree"
top_eco,powassan_esc,2243,2026-12-25,57df92c,"measured, whole process tree"
top_eco,powassan_esc_1100,2251,2026-12-25,57df92c,"measured, whole process tree"

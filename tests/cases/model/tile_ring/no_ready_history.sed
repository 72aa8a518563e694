# expect: request taken with the core ready refused as stale
s/^    core_in_reset := core_reset_sync\[2\] | exists s: 1\.\.READY_HISTORY do core_reset_history\[s\] endexists;$/    core_in_reset := core_reset_sync[2];/

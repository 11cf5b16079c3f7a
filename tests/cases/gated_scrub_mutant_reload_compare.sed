s/|| reload_start || reload_end || mismatch\[9\]$/|| reload_start || reload_end || (mismatch[9] \&\& !copy_select[2])/

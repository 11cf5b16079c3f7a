/assign result_enable =/s/ || mismatch\[8\];/;/

s/assign sb_ready = !fill\[wbank\]\[6\];/assign sb_ready = !head_valid \&\& !fill[wbank][6];/

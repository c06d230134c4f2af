s/assign write_live = (write_beat_core/assign write_live = 1'b1 || (write_beat_core/

/reset_sync u_rx_reset (/,/);/ s/\.test_mode(test_mode)/.test_mode((l == 0) ? 1'b0 : test_mode)/

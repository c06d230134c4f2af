s/clear_request <= !write_cleared_core;/clear_request <= clear_request || !write_cleared_core;/

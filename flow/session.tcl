set ::scan_enable_free 1

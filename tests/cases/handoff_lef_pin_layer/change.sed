/^  PIN scan_in\[7\]$/,/^  END scan_in\[7\]$/s/LAYER M4 ;/LAYER M5 ;/

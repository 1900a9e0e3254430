# Scan stitching
set scan_chains 8
set scan_lockup_cell DLLx1_ASAP7_75t_$primary_tag
set scan_clock_mux u_fab_clock_mux.u_mux
# scan_en buffer tree: columns of bins across the strip, rows of bins up it
set scan_enable_columns 32
set scan_enable_rows 8
set scan_enable_column_cell BUFx12_ASAP7_75t_$primary_tag
set scan_enable_bin_cell BUFx12_ASAP7_75t_$primary_tag

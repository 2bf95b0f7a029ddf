# Tile scan chains, stitched by location after global placement

source $::env(SCAN_INSERT_TCL)
scan_stitch scan_in scan_out $::env(SCAN_CHAINS) $::env(SCAN_CHAINS_FILE) BUFx2_ASAP7_75t_R

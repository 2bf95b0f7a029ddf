# Clock nets route on M4 to M6, far less resistive than the platform's mean wire, so the tree is
# built for M5
set_wire_rc -clock -layer M5

source $::env(CLOCK_TREE_TCL)

# Chains again, now that each flop's leaf buffer is known
source $::env(SCAN_INSERT_TCL)
source $::env(SCAN_REORDER_TCL)
scan_reorder scan_in scan_out $::env(SCAN_CHAINS) $::env(SCAN_CHAINS_CTS_FILE)

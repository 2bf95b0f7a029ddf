# Clock nets route on M4 to M6, far less resistive than the platform's mean wire, so the tree is
# built for M5
set_wire_rc -clock -layer M5

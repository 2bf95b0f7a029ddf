# Repair buffers from placement join the supply nets

global_connect

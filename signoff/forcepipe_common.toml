# Top of the force pipeline: sign-off settings shared by the released top, its ECO and the dual-lane
# derivative (signoff/forcepipe.toml, signoff/forcepipe_eco.toml and signoff/forcepipe_dual.toml)

[[mode]]
name = "func"
sdc = ["flow/constraints/forcepipe.sdc", "flow/constraints/forcepipe_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/forcepipe.sdc", "flow/constraints/forcepipe_scan.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# Scan ports in func are held by case analysis; the tester's side takes 40% of the period
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# In shift every port keeps at least the functional budgets of the host stream and results
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.5]

# Clock-domain crossings: one four-phase handshake between hclk and clk, and the resets
[[crossing]]
scheme = "synchroniser"
from = ["u_clk_crossing.request", "u_clk_crossing.acknowledge"]
reason = "request and acknowledge of the four-phase handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_clk_reset_sync.stage1_n", "u_clk_reset_sync.stage2_n", "u_clk_crossing.u_clk_reset_sync.stage1_n", "u_clk_crossing.u_clk_reset_sync.stage2_n"]
reason = "rst_n asserts asynchronously and is released through its synchronizer in clk, and again in hclk so that the AHB side sees the clk domain in reset"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "hresetn", "u_clk_crossing.command_op"]
reason = "in test mode the reset synchronizers pass the ports through; the scan test changes both resets only while the clocks are stopped, and a capture pulses one clock at a time, so no register captures a change of the other clock or of a reset at its own edge"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.g_staging[*].value", "u_ahb_slave.stage_eps2"]
to = ["u_pass_queue.g_entry[*].*"]
reason = "the descriptor is held in hclk staging registers while START crosses; the clk side copies it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_clk_crossing.command_op", "u_clk_crossing.command_addr", "u_clk_crossing.command_data"]
reason = "command registers without reset, held while the request crosses and read only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_clk_crossing.response_error_hold", "u_clk_crossing.response_data_hold"]
reason = "response registers held in clk until the acknowledge has crossed, read in hclk only on the synchronized acknowledge"

# HTRANS[0] tells SEQ from NONSEQ; a slave that takes every transfer alone does not need it
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "AHB-Lite HTRANS[0] separates sequential from non-sequential transfers, which this slave treats alike"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops become scan flops after the floorplan and its chains are stitched after global placement"

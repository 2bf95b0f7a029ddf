# hresetn of the tops before the held-phase ECO, whose slave reads only the synchronizer's output
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["hresetn"]
to = ["u_hclk_reset_sync.stage1_n", "u_hclk_reset_sync.stage2_n"]
reason = "hresetn asserts asynchronously and is released through its synchronizer in hclk"

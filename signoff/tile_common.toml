# Tile of the force pipeline: sign-off settings shared by the one-lane tile and the dual-lane
# derivative's two-lane tile (signoff/tile.toml and signoff/tile_dual.toml)

# One SDC serves both modes; SIGNOFF_MODE picks the period and the case analysis
[[mode]]
name = "func"
sdc = ["flow/constraints/tile.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/tile.sdc"]

# Port environment as at the top. The budgets come from the specification's derivation at the
# tile boundary: spine registers feed ucode and jword over a short route, and psum feeds the
# column adder ahead of a spine register. The 25 ps minimum on the control inputs is what the
# top guarantees: the spine register's clock to output at FF less the 10 ps by which the top's
# tree may clock it ahead of the tile's mean arrival (see the tile's SDC).
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["ucode[*]", "jword[*]", "rst_n"]
input_ns = [0.025, 0.6]

[[timing.port]]
name = ["psum[*]"]
output_ns = [0.0, 0.8]

# Scan ports take the same shares of the period in both modes
[[timing.port]]
name = ["scan_in[*]", "scan_en", "test_mode"]
input_pct = [0.0, 48.0]

[[timing.port]]
name = ["scan_out[*]"]
output_pct = [0.0, 64.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and the chains are stitched after global placement"

# The tile receives the whole control word; bit 61 marks the last result word, which only the top's
# result port reads, and bits 62 and 63 are reserved as zero
[[allow]]
what = "unread_input"
names = ["ucode[61]", "ucode[62]", "ucode[63]"]
reason = "control-word bits that only the top uses or that are reserved"

# test_mode reaches the tile for its reset path, but the tile's reset is synchronous and comes from
# the top already multiplexed, so the tile itself does not need it
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile has no reset synchronizer to bypass; the port keeps the tile's pins equal to the plan's"

# The bench stands in the top, whose RTL holds the j-buffers and the microcode SRAM
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# Top of the force pipeline: the one-lane tile and the bumps of the released outline, shared by the
# released top and its ECO

# The hardened tile, from its own flow; its views are written one corner to a session
[[macro]]
name = "tile"
lef = "build/forcepipe/tile_views/tile.lef"
gds = "build/tile/results/asap7/tile/base/6_final.gds"
lib = { slow = "build/forcepipe/tile_views/tile_slow.lib", typical = "build/forcepipe/tile_views/tile_typical.lib", fast = "build/forcepipe/tile_views/tile_fast.lib" }

[[rebuilt]]
committed = "signoff/forcepipe_bumps.toml"
built = "build/forcepipe/power_sources.toml"

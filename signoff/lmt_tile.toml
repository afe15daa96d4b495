# ============================================================================
# lmt_tile.toml : sign-off configuration of the tile top level
# ============================================================================

include = "signoff/lmt_tile.limits.toml"
design  = "designs/lmt_tile.json"

[files]
synth = "build/lmt_tile/synth.v"
odb   = "build/lmt_tile/final.odb"
gds   = "build/lmt_tile/final.gds"

[[macro]]
name = "fakeram_256x128"

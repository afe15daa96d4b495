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

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after synthesis and chained by location after placement"

# ----------------------------------------------------------------------------
# kinneret_lbt.toml    Kinneret-LBT sign-off configuration
# ----------------------------------------------------------------------------

include  = "signoff/kinneret_lbt.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/kinneret_lbt/1_synth.v"
odb   = "build/kinneret_lbt/final.odb"
gds   = "build/kinneret_lbt/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/kinneret_lbt_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kinneret_lbt_shift.sdc"]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after floorplan and stitched after global placement"

# Barwon-BDM sign-off configuration
include = "signoff/barwon_bdm.limits.toml"
design = "design.json"

# Scale every tool's time-out for a flat block of this size
patience = 4

[files]
synth = "build/barwon_bdm/1_synth.v"
odb = "build/barwon_bdm/final.odb"
gds = "build/barwon_bdm/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

# Scan flops and chains are added by the flow after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces flops by scan flops and stitches the twelve chains after placement"

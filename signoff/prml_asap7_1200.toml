# RELEASE 1.4 ON ASAP7 AT 1.2 GHZ
# The RTL of release 1.4 (the patches of ECO 1 to ECO 4 on the RTL of 1.0), built by the whole flow with the settings
# of flow/asap7_1200.tcl, timed at 833 ps, on the power grid of flow/asap7_1200_pdn.tcl.
include = ["signoff/prml_asap7_1200.limits.toml", "signoff/prml_asap7_1200.power.toml", "signoff/prml_asap7_1200.common.toml"]
design = "designs/prml_asap7_1200.json"

[files]
synth = "build/asap7_1200/1_synth.v"
odb = "build/asap7_1200/final.odb"
gds = "build/asap7_1200/final.gds"

# FOOTPRINT
# A placement, clock tree and power grid of its own, with the ports, pins, pin order and outline of the 1.0625 GHz
# level, so that either grade drops into the same footprint.
[frozen]
start = "build/asap7_1062/final.odb"
keep = ["ports", "pins", "pin_order", "outline"]

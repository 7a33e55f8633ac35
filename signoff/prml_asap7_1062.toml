# RELEASE 1.4 ON ASAP7 AT 1.0625 GHZ
# The RTL of release 1.4 (the patches of ECO 1 to ECO 4 on the RTL of 1.0), built by the whole flow with the settings
# of flow/asap7_1062.tcl on the kit's power grid, timed at 941 ps.
include = ["signoff/prml_asap7.limits.toml", "signoff/prml_asap7.power.toml", "signoff/prml_asap7.common.toml"]
design = "designs/prml_asap7_1062.json"

[files]
synth = "build/asap7_1062/1_synth.v"
odb = "build/asap7_1062/final.odb"
gds = "build/asap7_1062/final.gds"

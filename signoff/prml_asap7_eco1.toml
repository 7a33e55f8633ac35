include = ["signoff/prml_asap7.limits.toml", "signoff/prml_asap7.power.toml", "signoff/prml_asap7.common.toml"]
design = "designs/prml_asap7_eco1.json"

[files]
synth = "build/asap7_eco1/1_synth.v"
odb = "build/asap7_eco1/final.odb"
gds = "build/asap7_eco1/final.gds"

# ECO
# The patch changes only logic in front of existing registers, so the ports, pins, outline and clock tree of the
# release stay as they are.
[frozen]
start = "build/asap7/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]

include = ["signoff/prml_sg13g2.limits.toml", "signoff/prml_sg13g2.power.toml", "signoff/prml_sg13g2.common.toml"]
design = "designs/prml_sg13g2_eco1.json"

[files]
synth = "build/sg13g2_eco1/1_synth.v"
odb = "build/sg13g2_eco1/final.odb"
gds = "build/sg13g2_eco1/final.gds"

# ECO
# The patch changes only logic in front of existing registers, so the ports, pins, outline and clock tree of the
# release stay as they are.
[frozen]
start = "build/sg13g2/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]

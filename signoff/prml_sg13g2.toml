include = ["signoff/prml_sg13g2.limits.toml", "signoff/prml_sg13g2.power.toml", "signoff/prml_sg13g2.common.toml"]
design = "designs/prml_sg13g2.json"

[files]
synth = "build/sg13g2/1_synth.v"
odb = "build/sg13g2/final.odb"
gds = "build/sg13g2/final.gds"

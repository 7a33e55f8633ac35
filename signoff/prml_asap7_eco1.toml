include = ["signoff/prml_asap7.limits.toml", "signoff/prml_asap7.power.toml", "signoff/prml_asap7.common.toml"]
design = "designs/prml_asap7_eco1.json"

[files]
synth = "build/asap7_eco1/1_synth.v"
odb = "build/asap7_eco1/final.odb"
gds = "build/asap7_eco1/final.gds"

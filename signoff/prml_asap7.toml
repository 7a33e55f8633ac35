include = ["signoff/prml_asap7.limits.toml", "signoff/prml_asap7.power.toml", "signoff/prml_asap7.common.toml"]
design = "designs/prml_asap7.json"

[files]
synth = "build/asap7/1_synth.v"
odb = "build/asap7/final.odb"
gds = "build/asap7/final.gds"

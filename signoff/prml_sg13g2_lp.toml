# RELEASE 1.4 ON IHP SG13G2, LOW-POWER IMPLEMENTATION
# The RTL of release 1.4 (the patches of ECO 1 to ECO 4 on the RTL of 1.0), built by the whole flow with the tree
# settings of flow/sg13g2_lp.tcl (plan, Power). Same limits, constraints and power sources as release 1.2.
include = ["signoff/prml_sg13g2.limits.toml", "signoff/prml_sg13g2.power.toml", "signoff/prml_sg13g2.common.toml"]
design = "designs/prml_sg13g2_lp.json"

[files]
synth = "build/sg13g2_lp/1_synth.v"
odb = "build/sg13g2_lp/final.odb"
gds = "build/sg13g2_lp/final.gds"

# POWER
# The targets of the plan (plan, Power, Target): at least 15% below release 1.2's 69.85 mW at the same workload
# (59.4 mW), from the tree stage's estimate of 53.9 mW with 2 mW for routing; the clock network from 11.7 mW.
[[goal]]
figure = "power_mw"
max = 56.0

[[goal]]
figure = "clock_power_mw"
max = 13.0

include = ["signoff/prml_sg13g2.limits.toml", "signoff/prml_sg13g2.power.toml", "signoff/prml_sg13g2.common.toml"]
design = "designs/prml_sg13g2_eco1.json"

[files]
synth = "build/sg13g2_eco1/1_synth.v"
odb = "build/sg13g2_eco1/final.odb"
gds = "build/sg13g2_eco1/final.gds"

# ECO
# The patch changes logic in front of existing registers and adds one register, so the ports, pins, outline and
# clock tree of the release stay as they are, but for that register's place on a leaf of the tree.
[frozen]
start = "build/sg13g2/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_freq_det.oldest_settled_reg"]
reason = "the third settled flag of release 1.1 is a new register, which joins the clock tree of the register beside it"

# Targets of the ECO, from the size of its cone (plan, ECO 1)
[[goal]]
figure = "cells_added"
max = 141

[[goal]]
figure = "cells_removed"
max = 169

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3525

include = ["signoff/prml_asap7.limits.toml", "signoff/prml_asap7.power.toml", "signoff/prml_asap7.common.toml"]
design = "designs/prml_asap7_eco2.json"

[files]
synth = "build/asap7_eco2/1_synth.v"
odb = "build/asap7_eco2/final.odb"
gds = "build/asap7_eco2/final.gds"

# ECO
# The patch adds a constant register to the read multiplexer, so it changes logic in front of two read-data
# registers and adds no register: the ports, pins, outline and clock tree of release 1.1 stay as they are.
[frozen]
start = "build/asap7_eco1/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]

# Targets of the ECO, from the size of its cone (plan, ECO 2)
[[goal]]
figure = "cells_added"
max = 13

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 325

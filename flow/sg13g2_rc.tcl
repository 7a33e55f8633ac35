# Per-micron wire values fitted by scripts/fit_layer_rc.py to the flow's own extraction (flow/backend.tcl,
# write_extracted: the kit's OpenRCX rules, capacitance times 1.12 at the slow and 0.88 at the fast corner) of
# the routed block of run signoff-2, 32,327 nets of 5 um and more. The values fitted before (run record "IHP
# routed block against the PDK's extraction") came from the kit's Magic-derived rule sets and were 2.4 times
# these in capacitance, so placement, the tree and global routing repaired against wires 2.4 times too heavy.
# Resistance includes the vias of each layer's wires.
foreach {layer slow_resistance slow_capacitance fast_resistance fast_capacitance} {
  Metal2 5.38e-3 1.70e-4 5.38e-3 1.34e-4
  Metal3 3.31e-3 1.59e-4 3.31e-3 1.25e-4
  Metal4 1.98e-3 1.38e-4 1.98e-3 1.08e-4
  Metal5 1.32e-3 1.46e-4 1.32e-3 1.14e-4
} {
  set_layer_rc -corner slow -layer $layer -resistance $slow_resistance -capacitance $slow_capacitance
  set_layer_rc -corner fast -layer $layer -resistance $fast_resistance -capacitance $fast_capacitance
}
foreach kind {-signal -clock} {
  set_wire_rc -corner slow $kind -resistance 3.54e-3 -capacitance 1.58e-4
  set_wire_rc -corner fast $kind -resistance 3.54e-3 -capacitance 1.24e-4
}

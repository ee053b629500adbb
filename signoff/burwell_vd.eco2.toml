# Sticky status bit, the second functional change, on the routed erasure revision
design = "build/eco2/design.json"

[files]
synth = "$flow/synth.v"
def = "$flow/$layout.def"
gds = "$flow/final.gds"

[frozen]
start = "build/eco1/final.def"
keep = ["netlist", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["spare_monitor_*", "spare_ring_node_*", "eco2_*"]
reason = "the change is built from spare cells of the monitor and ring-node groups, which it moves next to the registers that they join, and from cells that it adds, all named eco2_"

# Erasures, the first functional change, on the routed base
design = "build/eco1/design.json"

[files]
synth = "$flow/synth.v"
def = "$flow/$layout.def"
gds = "$flow/final.gds"

[frozen]
start = "build/flow/final.def"
keep = ["netlist", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["spare_branch_metric_*", "eco1_*"]
reason = "the change is built from spare cells of the branch-metric group, which it moves next to the registers that they join, and from cells that it adds, all named eco1_"

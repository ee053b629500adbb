# Erasures, the first functional change, on the routed base
design = "build/eco1/design.json"

[files]
synth = "$flow/synth.v"
def = "$flow/$layout.def"
gds = "$flow/final.gds"

[frozen]
start = "build/flow/final.def"
keep = ["logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["spare_branch_metric_*", "u_branch_metric.stage5_metric*", "input_valid*",
    "u_symbol_metric.stage1_valid*", "u_symbol_metric.sm_valid*", "u_branch_metric.stage_valid*"]
reason = "the change is built from spare cells of the branch-metric group, and the cells that it adds, all named eco1_, are buffers and diodes, which the logic freeze allows; the stage 5 metric registers take their data through the new gates, and each valid register takes its scan input from the erase register put ahead of it in the chain."

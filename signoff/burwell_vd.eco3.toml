# Erasure switch, the third functional change, in metal only on the routed sticky-bit revision
design = "build/eco3/design.json"

[files]
synth = "$flow/synth.v"
def = "$flow/$layout.def"
gds = "$flow/final.gds"

[frozen]
start = "build/eco2/final.def"
keep = ["base_layers", "placement", "logic", "clock_tree", "pins", "pin_order", "outline"]
except = ["spare_ring_node_*", "u_ring_node.erase_enable*",
    "u_ring_node.cfg_erase_enable*", "u_ring_node.ring_out_data*", "u_ring_node.window*",
    "u_ring_node.cfg_threshold*", "u_branch_metric.stage5_metric*"]
reason = "a metal-only change: the two new registers are spare flops of the ring-node group, renamed to their registers and moved onto the leaves of the registers that they join, and the gates are spares of the ring-node, monitor and branch-metric groups; window[0] and cfg_threshold[8] take their scan input from the new flops, ring_out_data[4] reads the new bit through a spare mux, and the stage 5 metric registers take their data through the forcing gate; no cell is added, removed, moved or resized"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.erase_enable"]
reason = "The ring holds the erasure switch with the window code, and the core loads it through the configuration's clock gate, which opens only after the configuration toggle has passed u_config_sync."

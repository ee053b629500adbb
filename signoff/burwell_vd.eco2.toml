# Sticky status bit, the second functional change, on the routed erasure revision
design = "build/eco2/design.json"

[files]
synth = "$flow/synth.v"
def = "$flow/$layout.def"
gds = "$flow/final.gds"

[frozen]
start = "build/eco1/final.def"
keep = ["logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["spare_ring_node_*", "u_ring_node.flagged_count*", "u_ring_node.status_sticky*",
    "u_ring_node.result_flag*", "u_ring_node.result_valid*", "u_ring_node.ring_out_data*",
    "_28026_", "_28027_", "_28028_", "_33730_", "_33731_", "_33732_", "rebuffer3823"]
reason = "the three new registers are spare flops of the ring-node group, renamed to their registers and moved onto ring_clk leaves beside the registers that they join; result_flag and result_valid take their scan input from them; ring_out_data[2] gets its new read cone, built from spare gates and new cells named eco2_; the seven cells listed by name formed the old cone of ring_out_data[2] and drive nothing once it is replaced, so they are removed"

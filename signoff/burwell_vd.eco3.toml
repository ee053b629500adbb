# Erasure switch, the third functional change, in metal only on the routed sticky-bit revision
design = "build/eco3/design.json"

[files]
synth = "$flow/synth.v"
def = "$flow/$layout.def"
gds = "$flow/final.gds"

[frozen]
start = "build/eco2/final.def"
keep = ["base_layers", "placement", "logic", "clock_tree", "pins", "pin_order", "outline"]
except = ["spare_ring_node_3", "spare_ring_node_4", "u_ring_node.erase_enable*", "u_ring_node.cfg_erase_enable*",
    "u_ring_node.window[0]", "u_ring_node.cfg_threshold[8]", "u_ring_node.ring_out_data[4]",
    "u_branch_metric.stage5_metric*"]
reason = "A metal-only change: no cell is added, removed, moved or resized. The spare flops spare_ring_node_4 and spare_ring_node_3 are renamed to u_ring_node.erase_enable and u_ring_node.cfg_erase_enable and moved onto the leaves of window[0] and cfg_threshold[8], and since the check matches cells by name it counts the spares as removed and the registers as added. window[0] and cfg_threshold[8] take their scan input from the new registers, which join the chains ahead of them. ring_out_data[4] reads the new bit through the read mux on one input of its gate. All 64 stage 5 metric registers take their data through the forcing gate, which the new enable opens."

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.erase_enable"]
reason = "The ring holds the erasure switch with the window code, and the core loads it through the configuration's clock gate, which opens only after the configuration toggle has passed u_config_sync."

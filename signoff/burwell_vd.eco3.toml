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
    "u_ring_node.window[0]", "u_ring_node.cfg_threshold[*]", "u_ring_node.cfg_window[*]", "u_ring_node.cfg_load",
    "u_ring_node.ring_out_data[4]", "u_branch_metric.stage5_metric*",
    "spare_monitor_0", "spare_monitor_1", "spare_monitor_2", "u_ring_node.u_ring_reset_core_sync.stage[*]*",
    "u_ring_node.ring_running_seen*", "u_align_monitor.stage_2[1][11]"]
reason = "A metal-only change: no cell is added, removed, moved or resized. The spare flops spare_ring_node_4 and spare_ring_node_3 are renamed to u_ring_node.erase_enable and u_ring_node.cfg_erase_enable and moved onto the leaves of window[0] and cfg_threshold[8], and since the check matches cells by name it counts the spares as removed and the registers as added. window[0] and cfg_threshold[8] take their scan input from the new registers, which join the chains ahead of them. ring_out_data[4] reads the new bit through the read mux on one input of its gate. All 64 stage 5 metric registers take their data through the forcing gate, which the new enable opens. The ring reset enters the core domain through the monitor group's spare flops spare_monitor_0, spare_monitor_1 and spare_monitor_2, renamed to u_ring_node.u_ring_reset_core_sync.stage[0], stage[1] and u_ring_node.ring_running_seen on their own clock leaf, and they join the chain ahead of u_align_monitor.stage_2[1][11]. The load of the configuration (cfg_load, and every cfg_window and cfg_threshold register behind the configuration's clock gate) also opens in the first core cycle of a ring reset, through a spare mux on the load's net."

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_reset_sync.stage"]
to = ["u_ring_node.u_ring_reset_core_sync.*"]
modes = ["func"]
reason = "The ring's synchronized reset also enters a two-flop bvd_sync in the core domain (u_ring_node.u_ring_reset_core_sync), so that the core loads the defaults that the ring holds while it is in reset."

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.erase_enable"]
reason = "The ring holds the erasure switch with the window code, and the core loads it through the configuration's clock gate, which opens only after the configuration toggle has passed u_config_sync or the ring's reset has passed u_ring_reset_core_sync."

# The 90 MHz speed grade, laid out from its own synthesis
include = ["signoff/burwell_vd_90.limits.toml", "signoff/burwell_vd_90.power.toml"]
name = "burwell_vd_90"
design = "build/burwell_vd_90/design.json"

[vars]
# -D layout=place checks the placed database.
layout = "final"
flow = "build/burwell_vd_90"

[files]
synth = "$flow/synth.v"
def = "$flow/$layout.def"
gds = "$flow/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["build/burwell_vd_90/src/constraints/burwell_vd.func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/burwell_vd_90/src/constraints/burwell_vd.shift.sdc"]

# Macros
# The layout reads copies of the SRAM LEFs that give each input pin an
# antenna gate area, which the kit's LEFs leave out.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$flow/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$flow/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[timing.macro_pin]]
name = [
    "u_traceback.u_survivor_*.u_macro/addr0*",
    "u_traceback.u_survivor_*.u_macro/addr1*",
    "u_traceback.u_survivor_*.u_macro/wmask0*",
    "u_pt_delay.u_delay_*.u_macro/addr0*",
    "u_pt_delay.u_delay_*.u_macro/addr1*",
    "u_pt_delay.u_delay_*.u_macro/wmask0*",
]
reason = "The SRAM Liberty limits address and mask slew to 0.04 ns, below what any cell of the kit drives. The flow reads a copy without that limit, and the SDC holds these pins to 1.5 ns like every other pin."

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.config_toggle", "u_align_monitor.status_toggle"]
reason = "Each toggle enters a two-flop bvd_sync in the other domain (u_ring_node.u_config_sync, u_ring_node.u_status_sync)."

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.window", "u_ring_node.threshold"]
reason = "The ring holds the configuration, and the core loads it through a clock gate that opens only after the configuration toggle has passed u_config_sync."

[[crossing]]
scheme = "qualified"
from = ["u_align_monitor.window_growth", "u_align_monitor.status_flag"]
reason = "The core holds each window result until the next window ends. It updates the result two core cycles after it flips the status toggle, and the ring takes the result on the second ring edge after the toggle has passed u_status_sync, at least 80 ns after the flip; the constraints bound the result's paths to one core period, so it has settled about 46 ns before it is taken."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_ring_node.u_core_reset_sync.*"]
modes = ["func"]
reason = "The raw core reset also restarts the ring's status receiver, through a reset synchronizer of its own on ring_clk."

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "Each reset is released through a bvd_reset_sync on the clock of the domain that it clears."

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "In scan, test_mode bypasses the reset synchronizers so that the tester controls every reset, and the tester holds the resets still while it shifts."

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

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

# Own bench of the speed grade
[[extra_bench]]
top = "burwell_vd_90_tb"
files = ["burwell_vd_90/tb/read_clear_check.sv", "burwell_vd_90/tb/burwell_vd_90_tb.sv", "burwell_vd_90/tb/acs_compare_case.sv", "burwell_vd_90/tb/bvd_acs_unit_released.sv",
    "burwell_vd_90/tb/difference_case.sv", "burwell_vd_90/tb/switch_phases_case.sv", "burwell_vd_90/tb/start_case.sv",
    "burwell_vd_90/tb/window_result_case.sv", "burwell_vd_90/tb/ring_flip_case.sv"]
plusargs = ["+test=acs_compare +cases=build/burwell_vd_90/src/tests/cases/", "+test=differences +cases=build/burwell_vd_90/src/tests/cases/",
    "+test=switch_phases +cases=build/burwell_vd_90/src/tests/cases/", "+test=start +cases=build/burwell_vd_90/src/tests/cases/",
    "+test=window_result +cases=build/burwell_vd_90/src/tests/cases/", "+test=ring_flip +cases=build/burwell_vd_90/src/tests/cases/"]

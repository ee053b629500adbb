include = "signoff/burwell_vd.limits.toml"
name = "burwell_vd-$rev"
design = "design.json"

[vars]
rev = "base"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

# The erasure input waits for the first functional change.
[[allow]]
what = "unread_input"
names = ["in_erase"]
reason = "the base revision does not read the erasure mark; the first functional change adds it"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

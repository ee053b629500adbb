# Base revision
design = "design.json"

[files]
synth = "$flow/synth.v"
def = "$flow/$layout.def"
gds = "$flow/final.gds"

# The erasure input waits for the first functional change.
[[allow]]
what = "unread_input"
names = ["in_erase"]
reason = "the base revision does not read the erasure mark; the first functional change adds it"

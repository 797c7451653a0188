# Three-engine grade of release 1.x
# Its views are not handed off, so they are built but not committed.

design = "design_e3.json"

[files]
synth = "build/flow_e3/synth/itd.v"
def = "build/flow_e3/6_final.def"
gds = "build/flow_e3/6_final.gds"

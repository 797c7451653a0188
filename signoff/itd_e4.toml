# Four-engine grade, the default build

design = "design.json"

[files]
synth = "build/flow/synth/itd.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

# The hand-off views are those of release 2.1, which itd_eco.toml compares with its build.

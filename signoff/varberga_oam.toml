include = ["signoff/varberga_oam.limits.toml", "signoff/varberga_oam.common.toml"]
design = "design.json"

[files]
synth = "build/synth/varberga_oam.v"
def = "build/flow/5_droute.def"
gds = "build/flow/6_final.gds"

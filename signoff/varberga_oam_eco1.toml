include = ["signoff/varberga_oam_eco1.limits.toml", "signoff/varberga_oam.common.toml"]
design = "build/eco1/design.json"

# layout revision 2: the patched RTL and bench of eco/eco1 in a copy under
# build, and its synthesis for the equivalence check only
[files]
synth = "build/eco1/synth/varberga_oam.v"
def = "build/eco1/flow/5_droute.def"
gds = "build/eco1/flow/6_final.gds"

[frozen]
start = "build/flow/5_droute.def"
keep = ["ports", "base_layers", "placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only change on L15's spare cells: the rerouted nets run on Metal2 to Metal5 and reach the cells' pins through Via1 and Metal1, so those nine layers and their fill change; the layers named here, and every base layer, are the masks that stay"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

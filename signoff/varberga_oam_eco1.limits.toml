# the chip's limits, unchanged for layout revision 2
include = "signoff/varberga_oam.limits.toml"

# The memory test runs on the functional clocks and pins, so it shares the
# functional constraints.
set mode mbist
source [file join [file dirname [info script]] varberga_oam.sdc]

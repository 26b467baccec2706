set mode func
source [file join [file dirname [info script]] varberga_oam.sdc]

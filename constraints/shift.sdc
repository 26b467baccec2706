set mode shift
source [file join [file dirname [info script]] varberga_oam.sdc]

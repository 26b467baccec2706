foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(FLOW_IN).def

# cells and macros over a faint grid
save_image -width 900 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/TopMetal1 false} \
  -display_option {Layers/TopMetal2 false} \
  $::env(FLOW_OUT)
exit

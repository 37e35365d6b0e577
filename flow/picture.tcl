foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

save_image -width 1200 \
  -display_option {Layers/* false} \
  -display_option {Nets/* false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Blockages/* false} \
  -display_option {Misc/* false} \
  $::env(IMAGE_FILE)

read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach lef $env(MACRO_LEFS) { read_lef $lef }
read_def $env(IMAGE_DEF)

# supply straps and filler would cover the cells and signal wires
save_image -width $env(IMAGE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/Fill\ cell false} \
  $env(IMAGE_FILE)

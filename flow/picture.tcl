# Layout picture

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
read_def $::env(RESULTS_DIR)/6_final.def

# draw cells, memories and wires, without fill or supply straps
puts "picture: drawing $::env(PICTURE)"
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {{Instances/Physical/Fill cell} false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE)

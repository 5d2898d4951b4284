# Layout pictures

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set out $::env(PICTURE_DIR)
file mkdir $out
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 700}]

# Save cells, macros and pins with the supply grid and the M7 straps
save_image -width $width $out/grid.png
puts "layout_picture: $out/grid.png"

# Save the cells and any signal wires, without the supplies and fill
save_image -width $width -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  -display_option {{Instances/Physical/Fill cell} false} $out/placed.png
puts "layout_picture: $out/placed.png"

# Save placement density and estimated routing demand
save_image -width $width -display_option {{Heat Maps/Placement Density} true} $out/density.png
puts "layout_picture: $out/density.png"
save_image -width $width -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} $out/congestion.png
puts "layout_picture: $out/congestion.png"

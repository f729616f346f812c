# ------------------------------------------------------------------------------
# picture.tcl : layout and congestion pictures of a DEF
# ------------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(STAGE_IN)

set picture $::env(STAGE_OUT)
save_image -resolution 1.0 $picture

# Routing demand estimated from the placement (RUDY)
save_image -resolution 1.0 -display_option [list "Heat Maps/Estimated Congestion (RUDY)" true] \
  [file rootname $picture]_congestion.png

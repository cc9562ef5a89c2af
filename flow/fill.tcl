source flow/settings.tcl
source flow/corners.tcl
read_db $env(BUILD_DIR)/10_detailed_route.odb

# Filler cells only: the kit's decap cells break a Metal1 rule of the sign-off deck.
filler_placement $filler_cells
source flow/supplies.tcl
check_placement

write_db $env(BUILD_DIR)/11_fill.odb
write_def $env(BUILD_DIR)/11_fill.def

source flow/setup.tcl
load_stage 7_eco

# FILL
# Plain fill cells only, since the kit's decap cells break Metal1 spacing (M1.b).
filler_placement $fill_cells
global_connect
check_placement -verbose

stage_hook final
save_stage 8_final

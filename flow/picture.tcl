set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
source flow/ketch_tsd.tcl

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram_master.lef
read_def $::env(FLOW_DIR)/4_place.def

# Supply straps would hide the cells, so only the placement and the macros are drawn.
save_image -resolution 3.2 \
  -display_option {Layers/TopMetal1 false} \
  -display_option {Layers/Metal5 false} \
  -display_option {Layers/Metal1 false} \
  $::env(FLOW_DIR)/placed.png

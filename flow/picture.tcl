set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
source flow/ketch_tsd.tcl

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram_master.lef
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "4_place"}]
read_def $::env(FLOW_DIR)/$stage.def

# Supply straps would hide the cells and the signal wires, so they are left out.
save_image -resolution 3.2 \
  -display_option {Layers/TopMetal1 false} \
  -display_option {Layers/Metal5 false} \
  -display_option {Layers/Metal1 false} \
  $::env(FLOW_DIR)/$stage.png

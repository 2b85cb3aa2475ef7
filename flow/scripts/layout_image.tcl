set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_def $::env(FLOW_DEF)

# A small picture for the README: cells, macros and the upper routing layers, no fill.
save_image -width 900 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/Metal1 false} \
  -display_option {Layers/Metal2 false} \
  -display_option {Instances/Physical/Fill\ cell false} \
  $::env(FLOW_IMAGE)

# Top picture

# Read the kit's views, the engine's abstract and the top
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $::env(ENGINE_VIEWS)/esc_engine.lef
read_def $::env(PICTURE_DEF)

# Draw engines, cells and pins without the power grid
save_image -width 3600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE_FILE)
puts "Picture: $::env(PICTURE_FILE)"

# PLACEMENT PICTURE
# Cells coloured by module, and the SRAMs; no routing layers and no power grid.
read_db $::env(STAGE_IN)
save_image -width 600 \
  -display_option {{Layers/*} false} \
  -display_option {{Nets/*} false} \
  -display_option {{Instances/Physical/*} false} \
  -display_option {{Misc/Module view} true} \
  $::env(PICTURE)

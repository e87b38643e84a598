# routed layout with the supply nets left out, so that the signal wiring shows
read_db $::env(CEB_ODB)
save_image -width 480 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(CEB_IMAGE)

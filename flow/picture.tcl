# cells, buffers, blockages and pins, with the wiring and the grid left out
read_db $::env(CEB_ODB)
save_image -width 480 -display_option {Layers/* false} -display_option {Nets/* false} $::env(CEB_IMAGE)

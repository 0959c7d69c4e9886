source flow/platform.tcl

read_db $::env(BUILD)/$::env(FINAL_NAME).odb

# LAYOUT PICTURE
# Supply nets hide the cells, so they are left out of the picture.
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(BUILD)/reports/final.png

# Routed partition picture

source flow/spr_pair/settings.tcl

read_db $build_dir/9_final.odb

# Draw the signal routes without the supplies
# The picture needs the GUI's renderer, which runs headless with QT_QPA_PLATFORM=offscreen.
file mkdir runs
save_image -width 540 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  runs/spr_pair_final.png


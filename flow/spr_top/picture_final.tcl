# Routed top picture

read_db $::env(TOP_BUILD)/7_final.odb

# Draw the signal routes without the supplies
# The picture needs the GUI's renderer, which runs headless with QT_QPA_PLATFORM=offscreen.
file mkdir runs
save_image -width 800 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  runs/spr_top_final.png

# Placed top picture

read_db $::env(TOP_BUILD)/3_place.odb

# Draw the macros over the cell density
# Single cells vanish at this scale, so the placement density map shows
# where the top's logic sits. The picture needs the GUI's renderer, which
# runs headless with QT_QPA_PLATFORM=offscreen.
file mkdir runs
save_image -width 800 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  -display_option {{Heat Maps/Placement Density} true} \
  runs/spr_top_place.png

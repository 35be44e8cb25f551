# Placed partition picture

source flow/spr_pair/settings.tcl

read_db $build_dir/5_place.odb

# Draw about 800 pixels tall
# The picture needs the GUI's renderer, which runs headless with QT_QPA_PLATFORM=offscreen.
file mkdir runs
save_image -width 540 runs/spr_pair_place.png

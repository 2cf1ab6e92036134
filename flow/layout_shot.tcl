gui::fit
save_image -width 640 $::env(IMAGE_FILE)

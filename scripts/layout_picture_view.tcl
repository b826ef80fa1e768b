# View settings for the picture: supply straps hidden, so cells and macros show
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/M5" visible false
gui::set_display_controls "Layers/M6" visible false
gui::set_display_controls "Layers/M7" visible false
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false
gui::fit
save_image -width $::env(WIDTH) $::env(IMAGE)

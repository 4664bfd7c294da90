# Picture of a layout, drawn by OpenROAD from the DEF

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The display controls work only inside the GUI, which runs these lines
# offscreen and closes.
set draw {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::fit
  save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
}
gui::show $draw false

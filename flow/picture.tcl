# ----------------------------------------------------------------------------
# picture.tcl    Small PNG of the placed layout
# ----------------------------------------------------------------------------

foreach name {INPUT_DB PICTURE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "picture: $name is not set (the Makefile or the environment)"
  }
}

# The viewer draws without a display, so Qt needs its offscreen platform
# before the first image is saved.
set ::env(QT_QPA_PLATFORM) offscreen
read_db $::env(INPUT_DB)

# Macros and the keep-out over a map of placement density, with every net
# hidden. Single cells at this size draw as noise that no PNG compresses, so
# the density map stands for them. M5 and M6 stay on, so that the monitor's
# channel and access area show as their obstructions.
set options {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    lappend options -display_option [list Layers/[$layer getName] false]
  }
}
foreach group {Power Ground Signal Clock} {
  lappend options -display_option [list Nets/$group false]
}
lappend options -display_option {Layers/M5 true} -display_option {Layers/M6 true}
lappend options -display_option [list "Heat Maps/Placement Density" true]

gui::set_heatmap Placement GridX 2
gui::set_heatmap Placement GridY 2
gui::set_heatmap Placement rebuild

# The offscreen viewer has no window size, so the area and the resolution
# are given, 600 pixels across the die
set die       [[ord::get_db_block] getDieArea]
set width_um  [ord::dbu_to_microns [$die dx]]
set height_um [ord::dbu_to_microns [$die dy]]

file mkdir [file dirname $::env(PICTURE)]
save_image -area [list 0 0 $width_um $height_um] -resolution [expr {$width_um / 600.0}] {*}$options $::env(PICTURE)
puts "picture: $::env(PICTURE)"

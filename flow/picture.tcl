read_db $::env(PICTURE_DB)

# The display is set up inside the viewer, which runs without a window.
set view [file normalize [file join [file dirname [info script]] picture_view.tcl]]
gui::show "source $view" false

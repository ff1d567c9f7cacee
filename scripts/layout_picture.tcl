# Layout picture

# Run as: DESIGN_ODB=... PICTURE=/abs/path.png [PICTURE_ROUTING=1] QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_picture.tcl
read_db $::env(DESIGN_ODB)

# Size the picture to about 1,000 pixels across
set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
set resolution [expr {$width / 1000.0}]

# Draw cells, macros and pins, with the signal routing when PICTURE_ROUTING is 1, in a hidden
# main window
set view {
    gui::fit
    gui::set_display_controls "Misc/Scale bar" visible true
}
if {![info exists ::env(PICTURE_ROUTING)] || $::env(PICTURE_ROUTING) ne "1"} {
    append view {
        gui::set_display_controls "Nets/*" visible false
        gui::set_display_controls "Shape Types/Routing/*" visible false
    }
} else {
    append view {
        gui::set_display_controls "Nets/Power" visible false
        gui::set_display_controls "Nets/Ground" visible false
    }
}
append view "\nsave_image -resolution $resolution $::env(PICTURE)"
gui::show $view false
puts "layout picture: $::env(PICTURE)"

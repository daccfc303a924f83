read_db $::env(RESULTS_DIR)/6_final.odb

# layout without the supply grid
save_image -width $::env(PICTURE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(PICTURE_DIR)/$::env(DESIGN_NAME)_route.png

# clock nets, clock buffers and the registers and macros they drive
if {[info exists ::env(PICTURE_CLOCK)]} {
    set hidden {}
    foreach control {Nets/Signal Nets/Power Nets/Ground} {
        lappend hidden -display_option [list $control false]
    }
    save_image -width $::env(PICTURE_WIDTH) {*}$hidden $::env(PICTURE_DIR)/$::env(DESIGN_NAME)_clock_tree.png
}

# LAYOUT
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# PICTURE
# The supply straps cover the placement, so supply nets are left out of the
# whole view. A view of an area (PICTURE_AREA, x1 y1 x2 y2 in um) shows them.
set width 800
if {[info exists ::env(PICTURE_WIDTH)]} {
    set width $::env(PICTURE_WIDTH)
}
if {[info exists ::env(PICTURE_AREA)]} {
    save_image -width $width -area $::env(PICTURE_AREA) $::env(PICTURE_OUT)
} else {
    save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_OUT)
}

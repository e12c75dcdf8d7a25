# ============================================================================
# layout_picture.tcl : small picture of a routed level
# ============================================================================
# openroad -no_splash -exit scripts/layout_picture.tcl, with PICTURE_DEF,
# PICTURE_LEFS (technology first) and PICTURE_PNG set, and
# QT_QPA_PLATFORM=offscreen. The pictures in runs/ hide M5 to M9 at the top
# (PICTURE_HIDE="M5 V5 M6 V6 M7 V7 M8 V8 M9", 0.4 um a pixel) and M6 in the
# tile ("M6 V6", 0.2 um a pixel), so that cells and macros show.

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The M7 to M9 straps cover the die; PICTURE_HIDE names layers to leave out.
set options {}
if {[info exists ::env(PICTURE_HIDE)]} {
  foreach layer $::env(PICTURE_HIDE) {
    lappend options -display_option [list Layers/$layer false]
  }
}

# The viewer draws each port as a marker outside the die, and a dense pin band
# then reads as a wire past the edge, so port shapes are left out.
lappend options -display_option [list "Shape Types/Pins" false]

set resolution [expr {[info exists ::env(PICTURE_UM_PER_PIXEL)] ? $::env(PICTURE_UM_PER_PIXEL) : 0.4}]
save_image -resolution $resolution {*}$options $::env(PICTURE_PNG)

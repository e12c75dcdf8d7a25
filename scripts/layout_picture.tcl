# ============================================================================
# layout_picture.tcl : small picture of a routed level
# ============================================================================
# openroad -no_splash -exit scripts/layout_picture.tcl, with PICTURE_DEF,
# PICTURE_LEFS (technology first) and PICTURE_PNG set, and
# QT_QPA_PLATFORM=offscreen.

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set resolution [expr {[info exists ::env(PICTURE_UM_PER_PIXEL)] ? $::env(PICTURE_UM_PER_PIXEL) : 0.4}]
save_image -resolution $resolution $::env(PICTURE_PNG)

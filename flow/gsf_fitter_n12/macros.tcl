# ============================================================================
# macros.tcl : released macro placement, SRAM block strips kept free
# ============================================================================
source [file join [file dirname [info script]] .. gsf_fitter macros.tcl]

# ----------------------------------------------------------------------------
# Strips and middle channel
# ----------------------------------------------------------------------------
# The strips beside the input SRAM block and the channel between its inner
# columns are sized for the tile and SRAM nets that run along them. Logic
# that the global placer put there was wired across the block on M6, the
# only horizontal layer free above the SRAMs, and overflowed it beside tile
# 1's pins (run N2). Soft blockages keep the global placer out, while repair
# and hold buffers may still stand there.
foreach box [concat $::floorplan::strips [list $::floorplan::middle_channel]] {
  create_blockage -region $box -soft
  puts "Soft blockage over [format {%.3f %.3f %.3f %.3f} {*}$box]"
}

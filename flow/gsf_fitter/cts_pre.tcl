# ============================================================================
# cts_pre.tcl : SRAM clock pins off the tree builder
# ============================================================================
# The tree builder puts macro clock pins on a tree of their own, which
# clocked the SRAMs well before the registers around them. Their clock pins
# are taken off core_clk here, and cts_post.tcl hangs each on the nearest
# register leaf once the tree is built.
set block [ord::get_db_block]
set ::sram_clock_pins {}

foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "cts_pre.tcl: [$inst getName] has no clock net"
  }
  if {[$net getName] ne "core_clk"} {
    error "cts_pre.tcl: [$inst getName] is clocked by [$net getName], not by core_clk"
  }
  $iterm disconnect
  lappend ::sram_clock_pins [$inst getName]
}

if {[llength $::sram_clock_pins] != 13} {
  error "cts_pre.tcl: found [llength $::sram_clock_pins] SRAMs, the floorplan places 13"
}
puts "SRAM clocks: [llength $::sram_clock_pins] clock pins taken off core_clk until the tree is built"

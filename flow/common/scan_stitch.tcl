# ============================================================================
# scan_stitch.tcl : scan chains stitched by location
# ============================================================================
# Runs after global placement. SCAN_CHAINS gives each clock and its number
# of chains ("core_clk 8 fab_clk 1"), which take the scan port indices in
# that order. Where the RTL already drives a scan output from a hardened
# block's chains, the level's own flops are appended behind them, so the
# blocks' scan pins keep the RTL's connections and the equivalence check
# still pairs them. SDFH has only QN, so the data inverts at every stage.
# The order goes to scan_chains.tsv for the shift simulation.

set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set strip [ord::microns_to_dbu 2.0]

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
# The clock port behind a clock pin, through gates and buffers
proc clock_source {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [$port getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[string match "ICG*" [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set net [[$inst getFirstInput] getNet]
    }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A placed buffer between two nets
proc add_buffer {block master name from to location} {
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $from
  [$buffer findITerm Y] connect $to
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
}

# The net of a port, made if the netlist left the port open
proc port_net {block port} {
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$port getName]]
    $port connect $net
  }
  return $net
}

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match "SDFH*" [[$inst getMaster] getName]]} continue
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  dict lappend flops $clock [list [$inst getName] [$inst findITerm SI] [$inst findITerm QN] {*}[centre $inst]]
}

set not_last [expr {[info exists ::env(SCAN_NOT_LAST)] ? $::env(SCAN_NOT_LAST) : {}}]
set chain_file [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $chain_file "chain\tclock\tposition\telement"

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
set first_index 0
foreach {clock count} $::env(SCAN_CHAINS) {
  if {![dict exists $flops $clock]} {
    error "no scan flops on clock $clock"
  }
  set members [lsort -integer -index 4 [dict get $flops $clock]]
  set total [llength $members]

  # Ports of this clock's chains, from south to north
  set ports {}
  for {set chain $first_index} {$chain < $first_index + $count} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "scan ports of chain $chain are missing"
    }
    lassign [$scan_out getFirstPinLocation] found x y
    lappend ports [list $chain $y $scan_in $scan_out]
  }
  set ports [lsort -integer -index 1 $ports]

  for {set band 0} {$band < $count} {incr band} {
    lassign [lindex $ports $band] chain port_y scan_in scan_out
    set group [lrange $members [expr {$band * $total / $count}] [expr {($band + 1) * $total / $count - 1}]]

    # Serpentine through strips 2 um high, from the scan ports' side
    set strips [dict create]
    foreach member $group {
      dict lappend strips [expr {[lindex $member 4] / $strip}] $member
    }
    set westward [expr {[lindex [$scan_out getFirstPinLocation] 1] > [[$block getDieArea] xCenter]}]
    set order {}
    foreach key [lsort -integer [dict keys $strips]] {
      set row [lsort -integer -index 3 [dict get $strips $key]]
      if {$westward} {
        set row [lreverse $row]
      }
      lappend order {*}$row
      set westward [expr {!$westward}]
    }

    # No chain may end on a synchronizer's first stage. Each such flop at the
    # end goes to the front until another flop ends the chain, since the
    # first stages of a two-bit synchronizer can stand side by side there.
    for {set moved 0} {$moved < [llength $order]} {incr moved} {
      set last [lindex $order end]
      set barred 0
      foreach pattern $not_last {
        if {[string match $pattern [lindex $last 0]]} {
          set barred 1
          break
        }
      }
      if {!$barred} break
      set order [linsert [lrange $order 0 end-1] 0 $last]
    }
    if {$moved == [llength $order]} {
      error "scan chain $chain has only flops that may not end it"
    }

    # Head: the blocks' chains that drive the scan output now, else the scan input
    set head ""
    set out_net [$scan_out getNet]
    if {$out_net ne "NULL"} {
      set driver [$out_net getFirstOutput]
      if {$driver ne "NULL" && [string match "TIE*" [[[$driver getInst] getMaster] getName]]} {
        set tie [$driver getInst]
        $driver disconnect
        if {[llength [$out_net getITerms]] == 0} {
          odb::dbInst_destroy $tie
        }
      } elseif {$driver ne "NULL"} {
        set head $out_net
        $scan_out disconnect
        $head rename "scan_${chain}_blocks"
        set out_net [port_net $block $scan_out]
      }
    } else {
      set out_net [port_net $block $scan_out]
    }
    if {$head eq ""} {
      set head [odb::dbNet_create $block "scan_${chain}_0"]
      add_buffer $block $buffer_master "scan_in_${chain}_buffer" [port_net $block $scan_in] $head [lrange [lindex $order 0] 3 4]
      puts $chain_file "$chain\t$clock\t0\t[$scan_in getName]"
    } else {
      puts $chain_file "$chain\t$clock\t0\t[[[$head getFirstOutput] getInst] getName]"
    }

    # Stitch
    set previous $head
    set position 0
    foreach member $order {
      lassign $member name si qn x y
      $si connect $previous
      set previous [$qn getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_${chain}_$position"]
        $qn connect $previous
      }
      puts $chain_file "$chain\t$clock\t[incr position]\t$name"
    }
    add_buffer $block $buffer_master "scan_out_${chain}_buffer" $previous $out_net [lrange [lindex $order end] 3 4]
    puts "Scan chain $chain on $clock: [llength $order] flops"
  }
  incr first_index $count
}
close $chain_file

# ============================================================================
# scan_swap.tcl : scan flops, scan enable and clock gate test enable
# ============================================================================
# ASAP7's SDFH has the pins of DFFHQN plus SE and SI, and odb refuses to swap
# masters whose pins differ, so each flop is rebuilt under its own name.
# Flops with an asynchronous clear (the reset synchronizers' first stages)
# have no scan twin and stay out of the chains.

set block [ord::get_db_block]
set db [ord::get_db]

proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan port $name is missing from [$block getName]"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

set scan_enable [port_net $block scan_en]
set test_mode   [port_net $block test_mode]

# ----------------------------------------------------------------------------
# Flops to scan flops
# ----------------------------------------------------------------------------
set swapped 0
set left {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    if {[[$inst getMaster] isSequential] && ![string match "ICG*" $master_name]} {
      lappend left "[$inst getName] ($master_name)"
    }
    continue
  }
  set name [$inst getName]
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set scan_flop [odb::dbInst_create $block $scan_master "${name}__scan"]
  foreach pin {CLK D QN} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    $iterm disconnect
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# ----------------------------------------------------------------------------
# Clock gate test enable
# ----------------------------------------------------------------------------
# Synthesis ties the gates' SE low; test_mode takes it over, so that shift
# reaches every register behind a gate.
set old_nets {}
set gates 0
foreach inst [$block getInsts] {
  if {![string match "ICG*" [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm SE]
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    lappend old_nets $net
    $iterm disconnect
  }
  $iterm connect $test_mode
  incr gates
}

# ----------------------------------------------------------------------------
# Tie cells left without loads
# ----------------------------------------------------------------------------
set removed 0
while {[llength $old_nets]} {
  set next {}
  foreach net [lsort -unique $old_nets] {
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      continue
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential] || [llength [lsearch -all [lmap iterm [$inst getITerms] {$iterm isOutputSignal}] 1]] > 1} continue
    foreach iterm [$inst getITerms] {
      set input_net [$iterm getNet]
      if {[$iterm isInputSignal] && $input_net ne "NULL"} {
        lappend next $input_net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
  set old_nets $next
}

puts "Scan: $swapped flops swapped, $gates clock gates on test_mode, $removed tie cells and buffers removed."
if {[llength $left]} {
  puts "Scan: [llength $left] sequential cells stay out of the chains: [lrange $left 0 9]"
}

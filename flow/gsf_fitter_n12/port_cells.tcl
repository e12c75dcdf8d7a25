# ============================================================================
# port_cells.tcl : stream port registers and their logic, by query
# ============================================================================
# Sourced by the placement hooks, which need the same cells: place_ports.tcl
# moves them to the channels' outer ends, and place_channels.tcl leaves them
# there.

# Stream ports of each side, as in the constraints
set ::stream_ports {
  west {inputs {s_seed_tvalid s_seed_tdata* s_hit_tvalid s_hit_tdata* s_hit_tlast}
        outputs {s_seed_tready s_hit_tready}}
  east {inputs {m_res_tready}
        outputs {m_res_tvalid m_res_tdata* m_res_tlast}}
}

# Instances on the paths between the ports of one side and their first or
# last registers, as {registers logic}. Each list holds {name y} pairs, with
# the height of the port that the cell serves. The names are the database's,
# with brackets escaped, since the hooks compare them with getName; with the
# timer's names every bus bit failed the comparison, and place_channels.tcl
# moved the data registers back to the spine (run N2).
proc side_cells {side} {
  set block [ord::get_db_block]
  set registers [dict create]
  set logic [dict create]
  set ports [dict get $::stream_ports $side]
  foreach direction {inputs outputs} {
    foreach port [get_ports [dict get $ports $direction]] {
      lassign [[[ord::get_db_block] findBTerm [get_full_name $port]] getFirstPinLocation] found x port_y
      if {$direction eq "inputs"} {
        set pins [get_fanout -from $port -flat]
      } else {
        set pins [get_fanin -to $port -flat]
      }
      foreach pin $pins {
        if {[get_property $pin is_port]} continue
        set inst [get_property $pin instance]
        set name [[$block findInst [get_full_name $inst]] getName]
        set cell [get_property $inst liberty_cell]
        if {$cell eq "" || [string match ICG* [get_property $cell name]]} continue
        if {[get_property $cell is_sequential]} {
          dict set registers $name $port_y
        } else {
          dict set logic $name $port_y
        }
      }
    }
  }
  return [list $registers $logic]
}

# Cells of both sides, less any cell that serves both, which can stand at
# neither end. The ingress and the egress each have a port reset register of
# their own, so none is shared.
proc stream_cells {} {
  set found [dict create]
  foreach side {west east} {
    lassign [side_cells $side] registers logic
    dict set found $side registers $registers
    dict set found $side logic $logic
  }
  foreach kind {registers logic} {
    set shared {}
    foreach name [dict keys [dict get $found west $kind]] {
      if {[dict exists $found east $kind $name]} {
        lappend shared $name
      }
    }
    foreach side {west east} {
      set cells [dict get $found $side $kind]
      foreach name $shared {
        dict unset cells $name
      }
      dict set found $side $kind $cells
    }
  }
  return $found
}

# Clock gates whose every register is one of these
proc gates_of {block registers} {
  set gates [dict create]
  foreach name $registers {
    set net [[[$block findInst $name] findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} continue
    set gate [$driver getInst]
    set own 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]
          && [[$iterm getInst] getName] ni $registers && [$iterm getInst] ne $gate} {
        set own 0
        break
      }
    }
    if {$own} {
      dict set gates [$gate getName] 1
    }
  }
  return [dict keys $gates]
}

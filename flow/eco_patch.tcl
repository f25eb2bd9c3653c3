# =============================================================================
# eco_patch.tcl : cone patch applied to the routed top
# =============================================================================
# Sourced by eco_function.tcl where no tool takes the design onto the new
# netlist by itself. It leaves new_insts, removed, touched, eco_new_nets and
# register_ways for the stages that follow.

source $::env(FLOW_PATCH)

# -----------------------------------------------------------------------------
# New cells and nets
# -----------------------------------------------------------------------------
proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in the routed top"
  }
  return $net
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name in the routed top"
  }
  return $inst
}

set new_insts {}
set eco_new_nets {}
set register_ways {}
foreach name $eco_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "net $name of the patch is in the routed top already"
  }
  odb::dbNet_create $block $name
  dict set eco_new_nets $name 1
}
foreach cell [concat $eco_cells $eco_ties $eco_registers] {
  lassign $cell name master
  if {[$block findInst $name] ne "NULL"} {
    error "cell $name of the patch is in the routed top already"
  }
  lappend new_insts [odb::dbInst_create $block [$db findMaster $master] $name]
}
foreach register $eco_registers {
  dict set register_ways [lindex $register 0] [lindex $register 2]
}
foreach tie $eco_ties {
  lassign $tie name master pin net
  [[find_inst $name] findITerm $pin] connect [find_net $net]
}

# Nets that gain or lose a pin are routed again.
set touched {}
foreach connection $eco_pins {
  lassign $connection name pin net
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "cell $name has no pin $pin"
  }
  $iterm connect [find_net $net]
  dict set touched $net 1
}

# -----------------------------------------------------------------------------
# Changed endpoints
# -----------------------------------------------------------------------------
set swept {}
set rewired 0
foreach rewire $eco_rewires {
  lassign $rewire name pin net
  set net [find_net $net]
  if {$name eq ""} {
    set term [$block findBTerm $pin]
  } else {
    set term [[find_inst $name] findITerm $pin]
  }
  if {$term eq "NULL"} {
    error "no pin $name $pin in the routed top"
  }
  set old [$term getNet]
  if {$old eq $net} continue
  $term disconnect
  $term connect $net
  incr rewired
  dict set touched [$net getName] 1
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    lappend swept [$old getName]
  }
}
puts "ECO cells added [llength $new_insts], pins rewired $rewired"

# -----------------------------------------------------------------------------
# Dead logic
# -----------------------------------------------------------------------------
# A gate whose outputs no longer reach a pin or port goes, and so, in turn,
# do the gates that fed only it. Registers, clock gates, blocks and the
# registers that the patch leaves unused stay, so the scan chains keep their
# links.
proc net_is_dead {net} {
  if {[$net getSigType] in {POWER GROUND}} {
    return 0
  }
  if {[llength [$net getBTerms]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  return 1
}

proc removable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  if {[$master findMTerm CLK] ne "NULL" || [$inst isDoNotTouch]} {
    return 0
  }
  return 1
}

set removed {}
while {[llength $swept]} {
  set net [$block findNet [lindex $swept end]]
  set swept [lrange $swept 0 end-1]
  if {$net eq "NULL" || ![net_is_dead $net]} continue
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {![removable $inst]} continue
    set outputs_dead 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![net_is_dead [$iterm getNet]]} {
        set outputs_dead 0
      }
    }
    if {!$outputs_dead} continue
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal]} {
        lappend inputs $pin_net
      } elseif {[$iterm isOutputSignal]} {
        lappend outputs $pin_net
      }
    }
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
    foreach pin_net $inputs {
      dict set touched [$pin_net getName] 1
      lappend swept [$pin_net getName]
    }
    foreach pin_net $outputs {
      dict unset touched [$pin_net getName]
      odb::dbNet_destroy $pin_net
    }
  } elseif {![llength [$net getITerms]]} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}
puts "ECO cells removed as dead: [llength $removed]"

# NETLIST HELPERS
proc eco_master_is {inst patterns} {
  set master [[$inst getMaster] getName]
  foreach pattern $patterns {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

proc eco_is_register {inst} {
  eco_master_is $inst {*DFF* SDF* ICG* DHL* DLL*}
}

proc eco_is_buffer {inst} {
  eco_master_is $inst {BUF* INV* HB*}
}

# The register pin behind a net through buffers and inverters, and whether
# the net carries that pin's value (1) or its inverse (0). A net driven by a
# port or a logic gate returns that driver instead.
proc eco_literal {net} {
  set same 1
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list port [$net getName] $same]
    }
    set inst [$driver getInst]
    if {[eco_is_register $inst]} {
      return [list [$inst getName] [[$driver getMTerm] getName] $same]
    }
    if {![eco_is_buffer $inst]} {
      return [list gate [$inst getName] $same]
    }
    if {[eco_master_is $inst INV*]} {
      set same [expr {!$same}]
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc eco_find_inst {pattern} {
  set found [lmap inst [[ord::get_db_block] getInsts] {
    expr {[string match $pattern [$inst getName]] ? $inst : [continue]}
  }]
  if {[llength $found] != 1} {
    error "eco: [llength $found] instances match $pattern, expected one"
  }
  return [lindex $found 0]
}

proc eco_output_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

# A new cell at the mean of the cells on its first input's net, which
# legalization then moves to the nearest free sites.
proc eco_add_cell {master_name name inputs output_pin output_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block $output_name]
  set xs {}
  set ys {}
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  foreach iterm [[lindex $inputs 1] getITerms] {
    if {[$iterm getInst] eq $inst} continue
    lappend xs [lindex [[$iterm getInst] getLocation] 0]
    lappend ys [lindex [[$iterm getInst] getLocation] 1]
  }
  [$inst findITerm $output_pin] connect $output
  set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
  set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return [list $inst $output]
}

# Moves the listed input pins from their net to a new one. Returns the old
# nets.
proc eco_move_pins {iterms net} {
  set old {}
  foreach iterm $iterms {
    lappend old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
  }
  return [lsort -unique $old]
}

# ENGINE
# The root gate's enable is an OR of its terms, so putting (term & ready)
# in place of a stage term on every branch by which that term reaches the
# enable, and on no other, gives exactly the patched enable. The branches
# are the inputs of cells that feed nothing but the enable (found as a
# fixed point), whose nets come from a stage register through buffers and
# inverters. A stage register that reached the enable through a shared gate
# would need that gate copied; the step stops if it finds one.
proc eco_idle_edit_engine {} {
  set block [ord::get_db_block]
  set gate [eco_find_inst u_clock_gate/u_icg]
  set stages {}
  foreach name {stage1_valid stage1_refresh stage2_valid stage3_valid stage4_valid out_valid} {
    dict set stages [[eco_find_inst "u_update/$name\$*"] getName] $name
  }

  # Ready copy
  # ready_flag's QN is weak and already on a path with little slack, and
  # its buffer tree reaches the stage registers three cells later, which
  # missed setup at the root gate by 40.5 ps. A copy of the register beside
  # it, on the same clock, data, scan input and scan enable, gives the new
  # gates the inverse of ready from a QN of their own. A DFFHQNx2 there
  # missed hold from out_ready by 0.9 ps at FF, and an SDFHx1 missed setup
  # at the root gate by 32.4 ps once routed, its QN at 151 ps of slew.
  set original [eco_find_inst {ready_flag$*}]
  set inputs {}
  foreach pin {CLK D SI SE} {
    lappend inputs $pin [eco_output_net $original $pin]
  }
  lassign [eco_add_cell SDFHx4_ASAP7_75t_L eco_idle_ready_copy $inputs QN eco_idle_ready_n] copy ready
  $copy setLocation {*}[$original getLocation]

  # Backward cone of the enable, up to registers
  set cone [dict create]
  set frontier [list [eco_output_net $gate ENA]]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [eco_is_register [$driver getInst]]} continue
    set inst [$driver getInst]
    if {[dict exists $cone [$inst getName]]} continue
    dict set cone [$inst getName] $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend frontier [$iterm getNet]
      }
    }
  }

  # Cells that feed only the enable
  set own [dict create]
  set grown 1
  while {$grown} {
    set grown 0
    dict for {name inst} $cone {
      if {[dict exists $own $name]} continue
      set only 1
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        if {[llength [[$iterm getNet] getBTerms]]} {
          set only 0
        }
        foreach sink [[$iterm getNet] getITerms] {
          if {![$sink isInputSignal] || [$sink getInst] eq $gate} continue
          if {![dict exists $own [[$sink getInst] getName]]} {
            set only 0
          }
        }
      }
      if {$only} {
        dict set own $name $inst
        set grown 1
      }
    }
  }

  # Branches of each stage term
  set branches [dict create]
  dict for {name inst} $cone {
    set inside [dict exists $own $name]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver ne "NULL" && [dict exists $own [[$driver getInst] getName]]} continue
      lassign [eco_literal [$iterm getNet]] source pin same
      if {[dict exists $stages $source] && $inside} {
        dict lappend branches [list $source $same] $iterm
      } elseif {[dict exists $stages $source] && ![eco_is_buffer $inst]} {
        error "eco: $source reaches the enable through the shared gate $name"
      }
    }
  }
  foreach source [dict keys $stages] {
    if {![llength [lsearch -all -index 0 [dict keys $branches] $source]]} {
      error "eco: no branch of $source into the enable"
    }
  }

  # New gates
  # Each takes the stage register's QN and the copy's.
  # Where the branch carries the term, NOR2 gives term & ready, and where it
  # carries the inverse, OR2 gives the inverse of that.
  set touched [list $ready {*}[dict values $inputs]]
  dict for {key iterms} $branches {
    lassign $key source same
    set term [dict get $stages $source]
    set stage_qn [eco_output_net [$block findInst $source] QN]
    if {$same} {
      set cell OR2x2_ASAP7_75t_L
      set name eco_idle_${term}_n
    } else {
      set cell NOR2x2_ASAP7_75t_L
      set name eco_idle_${term}
    }
    lassign [eco_add_cell $cell $name [list A $stage_qn B $ready] Y ${name}_ready] inst net
    set old [eco_move_pins $iterms $net]
    puts "eco: $name ($cell) feeds [llength $iterms] pins of the enable in place of [join [lmap n $old {$n getName}] {, }]"
    lappend touched $stage_qn $net {*}$old
  }
  return [lsort -unique $touched]
}

# TOP
# The band registers of each engine load on take, out_valid & ready_sent.
# Their clock gate's enable is the engine's out_valid pin, so an AND2 with
# ready_sent goes in front of it, beside the gate: placed between its pins'
# cells, it drew ready_sent's inverter out over the engine row and missed
# the slew limit there (445 ps at SS).
proc eco_idle_edit_top {} {
  set block [ord::get_db_block]
  set touched {}
  for {set engine 0} {$engine < 8} {incr engine} {
    set valid [$block findNet "out_valid\\\[$engine\\\]"]
    if {$valid eq "NULL"} {
      error "eco: no net out_valid\[$engine\]"
    }
    set gates [lmap iterm [$valid getITerms] {
      expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "ENA"
            && [string match ICG* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}
    }]
    if {[llength $gates] != 1} {
      error "eco: out_valid\[$engine\] drives [llength $gates] clock-gate enables, expected one"
    }
    set sent [eco_find_inst "u_crossbar/ready_sent?\\\[$engine?\\\]\$*"]
    set sent_qn [eco_output_net $sent QN]
    set sent_net ""
    foreach iterm [$sent_qn getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [eco_master_is $inst INV*]} {
        set sent_net [eco_output_net $inst Y]
        break
      }
    }
    if {$sent_net eq ""} {
      error "eco: no inverter of ready_sent\[$engine\]'s QN"
    }
    lassign [eco_add_cell AND2x2_ASAP7_75t_L eco_idle_take_$engine [list A $valid B $sent_net] Y \
               eco_idle_take_${engine}_enable] inst net
    $inst setLocation {*}[[[lindex $gates 0] getInst] getLocation]
    set old [eco_move_pins $gates $net]
    puts "eco: eco_idle_take_$engine feeds [[[lindex $gates 0] getInst] getName]/ENA in place of out_valid\[$engine\]"
    lappend touched $valid $sent_net $net
  }
  return [lsort -unique $touched]
}

set block [ord::get_db_block]

proc clock_port {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Flops by clock port. A synchronizer's first stage is always followed by its
# own second stage, so that it feeds nothing but that flop and no chain ends on it.
set first_pattern $::env(SCAN_SYNCHRONIZER_FIRST)
set units {}
set seconds {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {[string match $first_pattern $name]} {
    set second_name [string map {stage1 stage2} $name]
    set second [$block findInst $second_name]
    if {$second eq "NULL"} {
      error "scan: synchronizer stage $name has no second stage $second_name"
    }
    dict set seconds $second_name 1
    set members [list $inst $second]
  } else {
    set members [list $inst]
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port eq ""} {
    error "scan: no clock port found for $name"
  }
  dict lappend units $port [list {*}[centre $inst] $members]
}
dict for {port list} $units {
  dict set units $port [lmap unit $list {
    if {[dict exists $seconds [[lindex $unit 2 0] getName]]} continue
    set unit
  }]
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# A scan output is still tied low in the netlist. Its tie cell may drive other
# constant pins too, so it goes only with nothing else left on it.
proc free_output {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect

  # several scan outputs can share one tie net, which goes with the last of them
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    # the net keeps the port's name, which a netlist would read as the port
    $net rename "[string map {\[ _ \] {}} [$net getName]]_tie"
    return
  }
  set tie [[lindex $iterms 0] getInst]
  if {[string match TIE* [[$tie getMaster] getName]]} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

# A buffer beside a scan output, so that the port has a driver of its own and
# the chain's last flop drives only its logic. Without SCAN_PORT_BUFFER the
# port takes the flop's output directly.
proc port_buffer {block net port} {
  if {![info exists ::env(SCAN_PORT_BUFFER)]} {
    return $net
  }
  set master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
  set name [string map {\[ _ \] {}} $port]
  set buffer [odb::dbInst_create $block $master ${name}_buffer]
  set buffered [odb::dbNet_create $block ${name}_buffered]
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $buffered
    }
  }
  set pin [[$block findBTerm $port] getBBox]
  set core [$block getCoreArea]
  $buffer setLocation [expr {max([$pin xMin], [$core xMin])}] [expr {max([$pin yMin], [$core yMin])}]
  $buffer setPlacementStatus PLACED
  return $buffered
}

# Chains by clock port, one vertical stripe each. A chain runs up the west half
# of its stripe and back down the east half, to start and end near the pins.
set longest $::env(SCAN_MAX_FLOPS)
set report {}
foreach {port chains} $::env(SCAN_CHAINS) {
  if {![dict exists $units $port]} {
    error "scan: no flops on clock port $port"
  }
  set list [lsort -integer -index 0 [dict get $units $port]]
  set count 0
  foreach unit $list {
    incr count [llength [lindex $unit 2]]
  }
  set share [expr {($count + [llength $chains] - 1) / [llength $chains]}]
  if {$share > $longest} {
    error "scan: $count flops on $port need chains of $share, over $longest"
  }

  set position 0
  foreach chain $chains {
    set stripe {}
    set size 0
    while {$position < [llength $list] && $size < $share} {
      set unit [lindex $list $position]
      lappend stripe $unit
      incr size [llength [lindex $unit 2]]
      incr position
    }
    set half [expr {[llength $stripe] / 2}]
    set west [lsort -integer -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 1 [lrange $stripe $half end]]

    set previous [port_net $block "scan_in\[$chain\]"]
    set length 0
    foreach unit [concat $west $east] {
      foreach flop [lindex $unit 2] {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "[$flop getName]_scan"]
          [$flop findITerm QN] connect $previous
        }
        incr length
      }
    }
    set out "scan_out\[$chain\]"
    free_output $block $out
    [$block findBTerm $out] connect [port_buffer $block $previous $out]
    lappend report "scan: chain $chain on $port, $length flops"
  }
  if {$position != [llength $list]} {
    error "scan: [expr {[llength $list] - $position}] flops on $port left out"
  }
}

# supplies of the port buffers
if {[info exists ::env(SCAN_PORT_BUFFER)]} {
  global_connect
}
puts [join $report \n]

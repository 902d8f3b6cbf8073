# Top clock tree: SRAM clock pins

# The tree builder would put the SRAMs on the tiles' macro tree and clock
# them well before the top's flops. Take their clock pins off before the tree
# and hang each on the nearest leaf net of the register tree afterwards.
proc detach_macro_clocks {} {
  set ::detached_clocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni [setting macros]} continue
    foreach pin [setting macro_clock_pins] {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      lappend ::detached_clocks [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
  puts "Tree: [llength $::detached_clocks] SRAM clock pins taken off before the tree"
}

# Nets below a clock net that drive register clock pins, with their driver
proc leaf_nets {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set registers 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[string match SDFH* $master]} {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves $current
    }
  }
  return $leaves
}

# Give each SRAM a buffer of its own beside its clock pins, driven from the
# net above the nearest leaf buffer, so that it is clocked with the flops
# around it
proc attach_macro_clocks {} {
  set block [ord::get_db_block]
  set pins {}
  foreach entry $::detached_clocks {
    lassign $entry iterm net
    dict lappend pins [$iterm getInst] $entry
  }
  set count 0
  dict for {macro entries} $pins {
    lassign [lindex $entries 0] iterm net
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]

    # Find the leaf buffer nearest the pin
    set leaf_buffer ""
    set best_distance 0
    foreach leaf [leaf_nets $net] {
      set driver [[$leaf getFirstOutput] getInst]
      lassign [$driver getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$leaf_buffer eq "" || $distance < $best_distance} {
        set leaf_buffer $driver
        set best_distance $distance
      }
    }
    if {$leaf_buffer eq ""} {
      error "no register leaf below [$net getName] for [$macro getName]"
    }
    set parent ""
    foreach input [$leaf_buffer getITerms] {
      if {[$input isInputSignal]} {
        set parent [$input getNet]
      }
    }

    # Add the largest tree buffer at the pin, for the legalizer to move out,
    # since an SRAM clock pin loads it like a dozen flops
    set master [[ord::get_db] findMaster [lindex [setting clock_buffers] end]]
    set buffer [odb::dbInst_create $block $master clkbuf_sram_$count]
    set clock_net [odb::dbNet_create $block clknet_sram_$count]
    $clock_net setSigType CLOCK
    foreach terminal [$buffer getITerms] {
      if {[$terminal isInputSignal]} {
        $terminal connect $parent
      } elseif {[$terminal isOutputSignal]} {
        $terminal connect $clock_net
      }
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach entry $entries {
      [lindex $entry 0] connect $clock_net
    }
    puts [format "Tree: %s clocked by %s from %s" [$macro getName] [$buffer getName] [$parent getName]]
    incr count
  }
  global_connect
}

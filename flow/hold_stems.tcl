# Hold repair beside the partitions' inputs
#
# Each partition pads its own inputs for hold, for an outside path of no delay at the mean clock arrival
# (sign-off's port entry holds an input's -min at 0), so no path from the top into a partition pin needs
# hold delay at the top: in clean-13 the thinnest, bundle_valid into u_cluster2/adv, had 246 ps of hold
# slack at FF. The top's own registers that share a path's first nets still need it, and repair_timing
# puts its delay on the first net along the failing path that it may change, nearest the start, in front
# of every load of that net that leads on to the failing register. On a chain of single-load nets that
# is the whole path: in clean-13 two buffers on bundle_valid's first nets, for four registers beside the
# notch (head_valid, accept_seen, advance and full in the input buffer and step control), took 43.6 ps
# at SS from the path into u_cluster2/adv, whose setup at sign-off was +1.6 ps.
#
# The nets that lead to a partition's data inputs are therefore held (dont_touch) while hold is
# repaired, so that the repair walks on along the failing path to the first net that feeds no partition
# and puts its delay there, on the branch to the register alone. A register whose data pin hangs on a
# held net has no such branch: it gets a delay cell at its data pin once the nets are released.

# Nets from which a partition's data input is reached through combinational cells
# The walk goes back from every partition input but those named in SKIPPED (the clock and the scan
# enable, whose tree the shift mode's hold repair pads as before), through buffers and gates, and stops
# at ports, registers, clock gates, SRAMs and partitions. Returns dbNets.
proc stem_feed_nets {block partition skipped} {
  set seen [dict create]
  set queue {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] in {CLOCK POWER GROUND}
          || [[$iterm getMTerm] getName] in $skipped} {
        continue
      }
      lappend queue $net
    }
  }
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock] || [$master findMTerm GCLK] ne "NULL"} {
        continue
      }
      foreach input [$inst getITerms] {
        set source [$input getNet]
        if {[$input isInputSignal] && $source ne "NULL" && [$source getSigType] ni {CLOCK POWER GROUND}} {
          lappend queue $source
        }
      }
    }
  }
  return [dict keys $seen]
}

# Hold or release the nets
proc stem_hold_nets {nets hold} {
  foreach net $nets {
    $net setDoNotTouch $hold
  }
}

# Data pins of registers, clock gates and SRAMs that hang directly on the given nets, named as the timer
# names them
proc stem_register_pins {nets partition} {
  set pins {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] ? [$master getName] ne $partition
          : [$master isSequential] || [$master findMTerm GCLK] ne "NULL"} {
        lappend pins [get_pins [string map {\\ {}} [$iterm getName /]]]
      }
    }
  }
  return $pins
}

# Repair hold with the partitions' feed nets held, then mend the registers on them
# REPAIR is the repair command, run as it stands. A pin still short after the repair takes a delay cell,
# which puts it on a net of its own, and the repair then runs once more with the feed nets held again,
# for what that cell leaves. Returns the number of delay cells at data pins.
proc stem_repair_hold {block partition skipped repair margin setup_room cell prefix} {
  set nets [stem_held_repair $block $partition $skipped $repair]
  set pins [stem_register_pins [stem_feed_nets $block $partition $skipped] $partition]
  set mended [mend_hold $margin $setup_room $cell $prefix $pins]
  puts "hold: [llength $nets] nets feed the partitions' inputs and were held during repair;\
    [llength $pins] register and SRAM pins on them, $mended mended with $cell"
  if {$mended} {
    stem_held_repair $block $partition $skipped $repair
  }
  return $mended
}

# Run REPAIR in the caller's caller's scope with the feed nets held; returns the nets held
proc stem_held_repair {block partition skipped repair} {
  set nets [stem_feed_nets $block $partition $skipped]
  stem_hold_nets $nets 1
  set failed [catch {uplevel 2 $repair} message options]
  stem_hold_nets $nets 0
  if {$failed} {
    return -options $options $message
  }
  return $nets
}

# Input port buffers
#
# Sign-off wants a buffer between an input port and any gate. An input whose
# net reaches only buffers and registers is left alone; any other input, reset
# and scan inputs and those into a partition or an SRAM included, gets one
# buffer at the port. Clock ports are left to the tree. Both levels' placement
# call this, and the top's scan stage again once its chains reach the scan-in
# ports. The top's ECO adds the ports that placement's rule passes.

# Buffer the inputs that meet logic
# Returns the names of the ports buffered.
proc buffer_input_ports {block cell} {
  set clock_ports {}
  foreach clock [all_clocks] {
    lappend clock_ports {*}[lmap source [get_property $clock sources] {get_full_name $source}]
  }
  set buffered {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}
        || [$bterm getName] in $clock_ports} {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      set register [expr {[$master isSequential] && ![$master isBlock] && [$master findMTerm GCLK] eq "NULL"}]
      if {!$register && ![string match BUF* [$master getName]]} {
        insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -buffer_name port_buffer_[$bterm getName]
        lappend buffered [$bterm getName]
        break
      }
    }
  }
  return $buffered
}

# Buffer the ports that still meet logic after placement's rule
# Placement passes an input that reaches only registers, and sign-off counts a register's asynchronous
# reset pin as logic (rst_n and presetn into their synchronizers); nor does it buffer an output driven by
# a gate (dma_rsp_error). Sign-off reads the layout flat, so an output driven straight from a partition's
# pin meets logic too (scan_out[8], [10] and [11] in eco-top-4, where the repair had put no buffer on the
# net). Returns the names of the ports buffered.
proc buffer_ports_meeting_logic {block cell prefix} {
  set buffered {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set logic 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]} {
        set logic [expr {$logic || ([$master isSequential] && [string match -nocase *SET* $pin])}]
      } elseif {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
        set register [expr {[$master isSequential] && ![$master isBlock]}]
        set logic [expr {$logic || !($register || [string match BUF* [$master getName]])}]
      }
    }
    if {$logic} {
      insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] \
        -buffer_name $prefix[string map {[ _ ] _} [$bterm getName]]
      lappend buffered [$bterm getName]
    }
  }
  return $buffered
}

# ===========================================================================
# port_buffers.tcl : put back port buffers that repair removed
# ===========================================================================

# Setup repair removes a buffer that lies on a critical path, port buffers
# too, and every port must keep one. Clock ports get theirs from the tree.
proc restore_port_buffers {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_property $source is_port]} {
        lappend clock_ports [get_name $source]
      }
    }
  }

  set restored 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
      continue
    }
    set cells 0
    set buffered 0
    foreach iterm [$net getITerms] {
      incr cells
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set buffered 1
      }
    }
    if {$cells == 0 || $buffered} {
      continue
    }
    set net_name [string map {[ \\[ ] \\]} [$net getName]]
    insert_buffer -net [get_nets $net_name] -buffer_cell $::env(PORT_BUFFER) -buffer_name port_buffer
    incr restored
  }
  puts "$::env(STAGE): $restored port buffers put back"
  return $restored
}

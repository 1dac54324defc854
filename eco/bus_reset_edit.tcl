# Bus reset response edit

# Find a port's net inside its input buffer, where the flow gave it one
proc port_inside_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match input* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# Find the net that an output port's logic drives: its output buffer's input, or the port net
proc port_logic_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match output* [$inst getName]] &&
        [string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm A] getNet]
    }
  }
  return $net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driving cell"
}

# Put a two-input gate between a net and its driver: the driver moves to a new net on the
# gate's input A, and the gate drives the net
proc insert_after_driver {net master name other_net} {
  set block [ord::get_db_block]
  set driver [net_driver $net]
  set logic_net [odb::dbNet_create $block ${name}_in]
  $driver disconnect
  $driver connect $logic_net
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$gate findITerm A] connect $logic_net
  [$gate findITerm B] connect $other_net
  [$gate findITerm Y] connect $net
  puts "edit: $name ($master) drives [$net getName], after [[$driver getInst] getName]"
  return $gate
}

# Force ahb_hreadyout high and ahb_hresp low while hresetn is low
proc edit_bus_reset {} {
  set block [ord::get_db_block]
  set reset_net [port_inside_net hresetn]

  set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] eco_bus_reset_inv]
  set active_net [odb::dbNet_create $block eco_bus_reset_active]
  [$inverter findITerm A] connect $reset_net
  [$inverter findITerm Y] connect $active_net
  puts "edit: eco_bus_reset_inv (INVx1_ASAP7_75t_R) inverts [$reset_net getName]"

  set ready [insert_after_driver [port_logic_net ahb_hreadyout] OR2x2_ASAP7_75t_R eco_bus_reset_ready $active_net]
  set okay [insert_after_driver [port_logic_net ahb_hresp] AND2x2_ASAP7_75t_R eco_bus_reset_okay $reset_net]
  return [list $inverter $ready $okay]
}

# Scan chain helpers shared by the stitch and the reorder stages

# true when the pin's net comes from a reset port through buffers only
proc from_reset_port {iterm} {
  global reset_ports
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[lsearch -exact $reset_ports [$bterm getName]] >= 0} {
      return 1
    }
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return [from_reset_port [[$driver getInst] findITerm A]]
    }
  }
  return 0
}

proc output_net {inst} {
  global block
  set qn [$inst findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]_scan]
    $qn connect $net
  }
  return $net
}

# The RTL ties each scan_out low. Its port buffer is rewired to the chain,
# or a buffer is added where the tie drives the port directly. A tie cell
# left without loads goes with its net.
proc connect_scan_out {port net} {
  global block db
  set port_net [[$block findBTerm $port] getNet]
  set buffer ""
  foreach driver [$port_net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set inst [$driver getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set buffer $inst
    } else {
      $driver disconnect
    }
  }
  if {$buffer eq ""} {
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] ${port}_buffer]
    [$buffer findITerm Y] connect $port_net
  }
  set input [$buffer findITerm A]
  set old_net [$input getNet]
  $input disconnect
  $input connect $net
  if {$old_net ne "NULL"} {
    set loads 0
    foreach iterm [$old_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$old_net getBTerms]] == 0} {
      set others 0
      foreach iterm [$old_net getITerms] {
        if {[regexp {^TIE} [[[$iterm getInst] getMaster] getName]]} {
          odb::dbInst_destroy [$iterm getInst]
        } else {
          incr others
        }
      }
      if {!$others} {
        odb::dbNet_destroy $old_net
      }
    }
  }
}

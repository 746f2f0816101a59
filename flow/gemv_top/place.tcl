# Top placement hook

# Buffer the ports of the top's own chains 80 to 95.
# The chains are stitched after global placement, long after the flow buffered
# the ports, so without this the port drives the first flop's SI directly.
proc buffer_own_scan_ports {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set added 0
  for {set chain 80} {$chain < 96} {incr chain} {
    foreach {direction port} [list in "scan_in\[$chain\]" out "scan_out\[$chain\]"] {
      set bterm [$block findBTerm $port]
      set net [$bterm getNet]
      if {$net eq "NULL"} {
        continue
      }

      # Skip a port that already has its own buffer
      set iterms [$net getITerms]
      if {[llength $iterms] == 1 && [regexp {^(input|output|scan_port_)} [[[lindex $iterms 0] getInst] getName]]} {
        continue
      }

      set name scan_port_${direction}${chain}
      set buffer [odb::dbInst_create $block $master $name]
      set port_net [odb::dbNet_create $block ${name}_net]
      $bterm disconnect
      $bterm connect $port_net
      if {$direction eq "in"} {
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm Y] connect $net
      } else {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $port_net
      }
      incr added
    }
  }
  utl::info FLW 961 "place: $added own scan ports buffered"
}

# Move every port buffer onto its pin.
# Timing-driven placement pulled some toward their logic, which left the
# port's own weak driver on up to 24 fF (115 ps on res_ready at SS).
proc pull_port_buffers {} {
  set block [ord::get_db_block]
  set moved 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
      continue
    }
    set inst [[lindex $iterms 0] getInst]
    if {![regexp {^(input[0-9]+|output[0-9]+|scan_port_(in|out)[0-9]+)$} [$inst getName]]} {
      continue
    }
    lassign [$bterm getFirstPinLocation] found x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
  utl::info FLW 960 "place: $moved port buffers moved onto their pins"
}

buffer_own_scan_ports
pull_port_buffers

# Repair the wires that the move left behind the port buffers.
# Keep 20% of slew in hand, because the routed wires come out longer than the
# placement estimate (420 ps at sign-off on an output buffer's input).
estimate_parasitics -placement
repair_design -slew_margin 20

# Top pin plan

source $::env(GEMV_TOP_DIR)/outline.tcl
set outline [top_outline $::env(PART_LEF)]
set die_w [dict get $outline die_w]
set die_h [dict get $outline die_h]
set notch_x [dict get $outline notch_x]
set spine_lo [dict get $outline spine_lo]
set spine_hi [dict get $outline spine_hi]
set column_x [expr {$notch_x - [dict get $outline channel]}]

# List the bits of a bus port from the netlist, lowest first
proc bus {name} {
  set bits {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[regexp {^(.*)\[(\d+)\]$} [$term getName] -> base index] && $base eq $name} {
      lappend bits [list $index [$term getName]]
    }
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Spread pins evenly over every second track of the given layers along one edge.
# Side says where the die lies from the edge (north, south, east or west), because the notch's edges face inward.
proc spread {names layers side edge from to} {
  set tech [ord::get_db_tech]
  set slots {}
  foreach layer_name $layers {
    set layer [$tech findLayer $layer_name]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    if {[$layer getDirection] eq "VERTICAL"} {
      set tracks [$grid getGridX]
    } else {
      set tracks [$grid getGridY]
    }
    set width [expr {[$layer getWidth] / 1000.0}]
    set step 0
    foreach track $tracks {
      set position [expr {$track / 1000.0}]
      if {$position < $from || $position > $to} {
        continue
      }
      if {[incr step] % 2 == 0} {
        lappend slots [list $position $layer_name $width]
      }
    }
  }
  set slots [lsort -real -index 0 $slots]
  set count [llength $names]
  if {$count > [llength $slots]} {
    error "pins: $count pins but [llength $slots] slots between $from and $to on $layers"
  }
  set depth 0.192
  set index 0
  foreach name $names {
    lassign [lindex $slots [expr {int($index * [llength $slots] / $count)}]] position layer width
    switch $side {
      north { set location [list $position [expr {$edge + $depth / 2}]]; set size [list $width $depth] }
      south { set location [list $position [expr {$edge - $depth / 2}]]; set size [list $width $depth] }
      east  { set location [list [expr {$edge + $depth / 2}] $position]; set size [list $depth $width] }
      west  { set location [list [expr {$edge - $depth / 2}] $position]; set size [list $depth $width] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index
  }
  puts [format "pins: %d placed from %.3f to %.3f um on %s" $count $from $to $layers]
}

# Weights and activations on the notch, west edge, as many weight bits as the routing channel carries
set weights [bus w_data]
set notch_west [concat act_valid act_ready [bus act_data] [lrange $weights 0 255]]
spread $notch_west {M4 M6} west $notch_x [expr {$spine_hi + 1}] [expr {$die_h - 1}]

# Rest of the weights on the notch, south edge
set notch_south [concat w_valid w_ready [lrange $weights 256 end]]
spread $notch_south {M5 M7} south $spine_hi [expr {$notch_x + 1}] [expr {$die_w - 1}]

# Results on the south edge of the east column
set results [concat res_valid res_ready [bus res_data]]
spread $results {M5 M7} north 0 [expr {$column_x + 1}] [expr {$die_w - 1}]

# Clocks, resets and test controls on the east edge, in the middle of the spine
set middle [expr {($spine_lo + $spine_hi) / 2}]
set controls {clk aclk rst_n aresetn scan_clk test_mode scan_en}
spread $controls {M4} west $die_w [expr {$middle - 3}] [expr {$middle + 3}]

# Scan chain ends beside them, so that the partitions' chains run along the spine and not over a partition
spread [bus scan_in] {M4 M6} west $die_w [expr {$middle + 4}] [expr {$spine_hi - 1}]
spread [bus scan_out] {M4 M6} west $die_w [expr {$spine_lo + 1}] [expr {$middle - 4}]

# AXI4-Lite and the interrupt on the east column below the spine
set axi [concat \
  [bus s_axi_awaddr] s_axi_awvalid s_axi_awready \
  [bus s_axi_wdata] [bus s_axi_wstrb] s_axi_wvalid s_axi_wready \
  [bus s_axi_bresp] s_axi_bvalid s_axi_bready \
  [bus s_axi_araddr] s_axi_arvalid s_axi_arready \
  [bus s_axi_rdata] [bus s_axi_rresp] s_axi_rvalid s_axi_rready irq]
spread $axi {M4 M6} west $die_w [expr {$spine_lo - 30}] [expr {$spine_lo - 2}]

# Fail on any port left without a place
set loose {}
foreach term [[ord::get_db_block] getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$term getBPins]] == 0} {
    lappend loose [$term getName]
  }
}
if {[llength $loose]} {
  error "pins: no place for [llength $loose] ports: [lrange $loose 0 9]"
}

# Flow test of the chain order by clock leaf (flow/lib/scan_order.tcl) on two
# hand-written chains of four flops on two clock nets:
#   TEST_CASE=buffered  a link through a repeater: the whole chain is restitched,
#                       leaf by leaf, ends at its port, and the repeater left
#                       without a load is removed
#   TEST_CASE=inverted  a link through an inverter, which the trace does not
#                       follow: the order must stop with FLW-0945, not restitch
#                       part of the chain
# Prints TEST PASS or TEST FAIL and exits 0 or 1.

set case $::env(TEST_CASE)
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_verilog tests/cases/scan_order_${case}_link.v
link_design scan_order_case
set block [ord::get_db_block]

set ::env(PROJECT_ROOT) [pwd]
set ::env(SCAN_FIRST_CHAIN) 0
set ::env(SCAN_CHAINS) 1
set ::env(DESIGN_NAME) scan_order_case
set ::env(SCAN_MAP) [file join $::env(TEST_OUT) scan_order_${case}_map.txt]
source flow/lib/scan_order.tcl

proc fail {text} {
  puts "TEST FAIL scan order ($::case): $text"
  exit 1
}

set failed [catch {order_chains_by_leaf} message]
if {$case eq "inverted"} {
  if {!$failed} {
    fail "a chain that stops short of its port was restitched"
  }
  if {![string match *FLW-0945* $message]} {
    fail "stopped with another error: $message"
  }
  puts "TEST PASS scan order (inverted): refused with $message"
  exit 0
}
if {$failed} {
  fail "stopped: $message"
}

# The SI pins that a net reaches, directly or through buffers, walked here
# apart from the order's own trace
proc next_flops {net} {
  set flops {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $flops
}

# Walk the chain again: f0 and f2 on clk_a, then f1 and f3 on clk_b
set net [[$block findBTerm "scan_in\[0\]"] getNet]
set order {}
while {1} {
  set flops [next_flops $net]
  if {[llength $flops] != 1} {
    break
  }
  if {[lsearch -glob [lmap bterm [$net getBTerms] {$bterm getName}] scan_out*] >= 0} {
    fail "the chain forks after {$order}: its port hangs on a link"
  }
  set flop [lindex $flops 0]
  lappend order [$flop getName]
  set net [[$flop findITerm QN] getNet]
}
if {$order ne {f0 f2 f1 f3}} {
  fail "chain order is {$order} up to a fork or an end, expected {f0 f2 f1 f3}"
}
if {[llength [$net getBTerms]] != 1 || [[lindex [$net getBTerms] 0] getName] ne "scan_out\[0\]"} {
  fail "the chain does not end at scan_out\[0\]"
}
if {[$block findInst repeater] ne "NULL"} {
  fail "the repeater left without a load is still there"
}
puts "TEST PASS scan order (buffered): f0 f2 f1 f3 to scan_out\[0\], repeater removed"
exit 0

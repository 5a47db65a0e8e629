# Clock trees as a trunk above the clock gates, with short subtrees below them

# The net on a clock's port
proc clock_port_net {clock} {
  set sources [get_property [get_clocks $clock] sources]
  set port [[ord::get_db_block] findBTerm [get_full_name [lindex $sources 0]]]
  if {[llength $sources] != 1 || $port eq "NULL" || [$port getNet] eq "NULL"} {
    error "Clock trunk: $clock has no single port net"
  }
  return [$port getNet]
}

# Output nets of the clock gates below a net, nested gates included
proc gate_output_nets {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getInst] getMaster] eq "NULL"} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
    set gate [expr {[[$inst getMaster] getName] eq $::clock_gate_cell}]
    if {!$gate && ![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        if {$gate} {
          lappend found [$out getNet]
        }
        lappend found {*}[gate_output_nets [$out getNet]]
      }
    }
  }
  return $found
}

proc odb_net_of {inst} {
  set block [ord::get_db_block]
  set odb_inst [$block findInst [get_full_name $inst]]
  foreach iterm [$odb_inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "Clock trunk: [get_full_name $inst] drives no net"
}

# How far the banks' clock pins run ahead of the registers' mean arrival at
# the slow corner, measured as the bank report measures it
proc bank_lead {} {
  estimate_parasitics -placement
  set arrivals [lmap pin [bank_clock_pins] {get_property $pin arrival_max_rise}]
  set banks [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  return [expr {[mean_clock_arrival core_clk slow] - $banks}]
}

# Registers and gates on a net, each with its place in microns
proc net_loads {net} {
  set dbu [[ord::get_db_block] getDefUnits]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend loads [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] \
        [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
    }
  }
  return $loads
}

# Splits placed loads into the given number of groups of nearly equal size,
# each time across the longer side of their box
proc split_loads {loads groups} {
  if {$groups <= 1} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $loads]
  set first [expr {$groups / 2}]
  set count [expr {round([llength $loads] * $first / double($groups))}]
  return [concat [split_loads [lrange $sorted 0 $count-1] $first] \
    [split_loads [lrange $sorted $count end] [expr {$groups - $first}]]]
}

proc centre {loads} {
  set x [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / [llength $loads]}]
  set y [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 2}]] / [llength $loads]}]
  return [list $x $y]
}

proc spread {loads} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Halves a group until none spreads over more than the limit in microns, so
# that a register far from the rest of its group, such as an isolation
# register beside the south clamps, gets a head of its own rather than the
# end of a long leaf wire
proc split_spread {loads limit} {
  if {[llength $loads] < 2 || [spread $loads] <= $limit} {
    return [list $loads]
  }
  return [concat {*}[lmap part [split_loads $loads 2] {split_spread $part $limit}]]
}

# Clusters of at most eight loads, each behind a buffer at its centre, level
# by level until eight or fewer are left, which are returned. The leaves'
# clusters are also held to the leaf spread, the upper levels are not, since
# their buffers lie further apart than that.
proc cluster_loads {loads leaf_cell upper_cell} {
  set cell $leaf_cell
  while {[llength $loads] > 8} {
    set next {}
    set groups [split_loads $loads [expr {([llength $loads] + 7) / 8}]]
    if {$cell eq $leaf_cell} {
      set groups [concat {*}[lmap group $groups {split_spread $group $::leaf_spread}]]
    }
    foreach group $groups {
      set place [centre $group]
      set buffer [insert_buffer -load_pins [get_pins [lmap load $group {lindex $load 0}]] \
        -buffer_cell $cell -location $place -buffer_name clock_leaf -net_name clock_leaf]
      lappend next [list [get_full_name $buffer]/A {*}$place]
    }
    set loads $next
    set cell $upper_cell
  }
  return $loads
}

# Subtree below a gate or a group head: clusters of eight, and where the last
# few spread over more than 200 um, one root buffer at their centre, so that
# a size 1 cell can drive them. Returns the pins that the head drives.
proc build_subtree {loads leaf_cell root_cell} {
  set top [cluster_loads $loads $leaf_cell $root_cell]
  if {[llength $top] < [llength $loads] && [spread $top] > 200} {
    set root [insert_buffer -load_pins [get_pins [lmap load $top {lindex $load 0}]] -buffer_cell $root_cell \
      -location [centre $loads] -buffer_name clock_root -net_name clock_root]
    return [get_pins [get_full_name $root]/A]
  }
  return [get_pins [lmap load $top {lindex $load 0}]]
}

# The gate moves to the centre of its registers, because synthesis leaves
# some gates beside their enable logic, up to 2 mm from the registers, and
# that distance would otherwise lie below the gate.
proc build_gate_subtree {net leaf_cell root_cell} {
  set dbu [[ord::get_db_block] getDefUnits]
  set loads [net_loads $net]
  lassign [centre $loads] x y
  [[$net getFirstOutput] getInst] setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  build_subtree $loads $leaf_cell $root_cell
}

# Registers that no gate covers, on a net that also feeds gates, go in groups
# of up to 64 under subtrees like the gates' own, each headed by a size 1
# buffer in the gate's place. Gated and ungated registers then hang on one
# tree above at the same depth, and share its paths as far down as their
# places allow.
proc group_ungated {net leaf_cell root_cell head_cell} {
  set loads {}
  set gates 0
  foreach load [net_loads $net] {
    set inst [[ord::get_db_block] findInst [file dirname [lindex $load 0]]]
    if {[[$inst getMaster] getName] eq $::clock_gate_cell} {
      incr gates
    } else {
      lappend loads $load
    }
  }
  if {$gates == 0 || [llength $loads] == 0} {
    return 0
  }
  set groups {}
  foreach group [split_loads $loads [expr {([llength $loads] + 63) / 64}]] {
    lappend groups {*}[split_spread $group $::group_spread]
  }
  foreach group $groups {
    insert_buffer -load_pins [build_subtree $group $leaf_cell $root_cell] -buffer_cell $head_cell \
      -location [centre $group] -buffer_name clock_group -net_name clock_group
  }
  return [llength $groups]
}

# Clock arrivals at the registers below a net
proc branch_arrival {net} {
  set arrivals {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getInst] getMaster] eq "NULL"} {
      continue
    }
    set inst [$iterm getInst]
    set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
    if {$cell eq ""} {
      continue
    }
    set pin [$inst getName]/[[$iterm getMTerm] getName]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter] || [[$inst getMaster] getName] eq $::clock_gate_cell} {
      lappend arrivals {*}[branch_arrival [odb_net_of [get_cells [$inst getName]]]]
    } elseif {[get_property [get_lib_pins [get_full_name $cell]/[[$iterm getMTerm] getName]] is_clock]} {
      lappend arrivals [get_property [get_pins $pin] arrival_max_rise]
    }
  }
  return $arrivals
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Heads of the branches below a net, found through the tree's buffers: the
# clock gates and register group heads, or with leaves set, the leaf buffers
# that drive registers. Each comes as its clock pin and the pin where its
# branch leaves the net, which is the top of its delay stages once it has some.
proc branch_heads {net {leaves 0}} {
  set heads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getInst] getMaster] eq "NULL"} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set pin [$inst getName]/[[$iterm getMTerm] getName]
    if {[[$inst getMaster] getName] eq $::clock_gate_cell || [string match clock_group* [$inst getName]]} {
      if {!$leaves} {
        lappend heads [list $pin $pin]
      }
      continue
    }
    set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
    if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
      continue
    }
    set out [odb_net_of [get_cells [$inst getName]]]
    if {$leaves && [drives_registers $out]} {
      lappend heads [list $pin $pin]
      continue
    }
    set below [branch_heads $out $leaves]
    if {[string match clock_pad* [$inst getName]]} {
      set below [lmap head $below {list $pin [lindex $head 1]}]
    }
    lappend heads {*}$below
  }
  return $heads
}

proc drives_registers {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [$master getName] eq $::clock_gate_cell} {
      continue
    }
    set cell [lindex [get_lib_cells */[$master getName]] 0]
    if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
      return 1
    }
  }
  return 0
}

# Mean clock arrival at a branch's registers
proc branch_mean {head} {
  return [mean [branch_arrival [odb_net_of [get_cells [file dirname $head]]]]]
}

# Delay stages in front of the earlier branches of each net, until every
# branch's mean arrival is within half a stage of the latest one. The tree
# builder already hangs the deeper branches higher, so the arrivals at the
# registers are compared, not the delays below each branch. A pass adds the
# stages that the gaps call for at the nominal stage delay, and later passes
# correct for the real one.
proc balance_branches {nets cell stage_delay {leaves 0}} {
  set dbu [[ord::get_db_block] getDefUnits]
  set added 0
  for {set pass 0} {$pass < 4} {incr pass} {
    estimate_parasitics -placement
    set inserted 0
    foreach net $nets {
      set heads [branch_heads $net $leaves]
      if {[llength $heads] < 2} {
        continue
      }
      set arrivals [lmap head $heads {branch_mean [lindex $head 1]}]
      set latest [tcl::mathfunc::max {*}$arrivals]
      foreach head $heads arrival $arrivals {
        lassign $head entry pin
        set box [[[ord::get_db_block] findInst [file dirname $pin]] getBBox]
        set place [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
        set stages [expr {int(round(($latest - $arrival) / $stage_delay))}]
        for {set stage 0} {$stage < $stages} {incr stage} {
          set pad [insert_buffer -load_pins [get_pins $entry] -buffer_cell $cell -location $place \
            -buffer_name clock_pad -net_name clock_pad]
          set entry [get_full_name $pad]/A
          incr inserted
        }
      }
      if {$pass == 0 && !$leaves} {
        puts [format "Clock trunk: %s has %d branches, mean arrivals %.3f to %.3f ns" \
          [$net getName] [llength $heads] [tcl::mathfunc::min {*}$arrivals] $latest]
      }
    }
    incr added $inserted
    if {$inserted == 0} {
      break
    }
  }
  return $added
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_net [clock_port_net core_clk]
set core_port [lindex [$core_net getBTerms] 0]
set port_x [expr {[[$core_port getBBox] xCenter] / double($dbu)}]
set port_y [expr {[[$core_port getBBox] yCenter] / double($dbu)}]
set port_y [expr {min(max($port_y, [$core yMin] / double($dbu) + 10), [$core yMax] / double($dbu) - 10)}]

# Bank branch
# The banks take their own branch straight from the port, so that none of the
# trunk's delay lies on their path.
set bank_head [insert_buffer -load_pins [bank_clock_pins] -buffer_cell $head_cell \
  -location [list $port_x $port_y] -buffer_name bank_clock -net_name bank_clock]
set bank_net [odb_net_of $bank_head]

# Trunk head
# Every other load of the port net (registers and clock gates) moves behind
# one buffer at the centre of the core, from which the tree spreads east and
# west. The trunk's delay stages go in later between the port and this buffer.
set tap_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set tap_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set tap_loads {}
foreach iterm [$core_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne [get_full_name $bank_head]} {
    lappend tap_loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
}
set trunk_head [insert_buffer -load_pins $tap_loads -buffer_cell $head_cell \
  -location [list $tap_x $tap_y] -buffer_name clock_tap -net_name clock_tap]
set tap_net [odb_net_of $trunk_head]

# Subtrees below the gates
# A coarse gate's branch holds registers and further gates. Its own registers go
# in groups under heads like the gates' cells, so that they hang as deep as the
# registers below the nested gates.
set nested_groups 0
foreach clock {core_clk axi_clk} {
  foreach net [gate_output_nets [clock_port_net $clock]] {
    incr nested_groups [group_ungated $net $leaf_cell $root_cell $group_head_cell]
    build_gate_subtree $net $leaf_cell $root_cell
  }
}
puts "Clock trunk: registers of coarse branches in $nested_groups groups beside their nested gates"

# Ungated registers
set core_groups [group_ungated $tap_net $leaf_cell $root_cell $group_head_cell]
set axi_groups [group_ungated [clock_port_net axi_clk] $leaf_cell $root_cell $group_head_cell]
puts "Clock trunk: ungated registers in $core_groups groups on core_clk, $axi_groups on axi_clk"

# Trees
# The tree builder works on the listed nets alone and leaves the subtrees
# below the gates and groups as they are, but it balances through them to the
# registers. It must spend no skew on the data paths (CTS_ARGS), because the
# trunk that gives the banks their advance comes afterwards, and until then
# the bank read paths read as failing by most of a nanosecond.
set tree_nets [list $bank_net $tap_net [clock_port_net axi_clk]]
set cts_args [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : ""}]
clock_tree_synthesis -clk_nets [lmap net $tree_nets {$net getName}] \
  -sink_clustering_size 8 -apply_ndr none {*}$cts_args
set ::clock_tree_built 1

# Leaf balance
# A gate or group can spread over a bank's width, and its leaves nearest the
# root then drive their registers a stage ahead of those at the far end, which
# a port path or a path into a neighbouring branch pays for. The early leaves
# get delay stages up to the latest leaf of the same gate or group.
set gate_nets {}
foreach clock {core_clk axi_clk} {
  lappend gate_nets {*}[gate_output_nets [clock_port_net $clock]]
}
set head_nets $gate_nets
foreach inst [$block getInsts] {
  if {[string match clock_group* [$inst getName]]} {
    lappend head_nets [odb_net_of [get_cells [$inst getName]]]
  }
}
set leaf_pads [balance_branches $head_nets $pad_cell $pad_delay 1]
puts "Clock trunk: $leaf_pads delay stages above the leaves of [llength $head_nets] gates and groups"

# Branch balance
# The registers below a nested gate sit three or four stages deeper than those
# below a fine gate or a group. The tree builder balances through the subtrees
# only roughly (0.6 ns of skew on the gated netlist), and inside a coarse
# branch not at all. Delay stages go in above the earlier branches, first
# inside each coarse branch and then at the top of each clock, so that the
# registers below every gate share one mean arrival. Balancing starts at the
# deepest gates because their stages change the arrivals above them.
set pads [balance_branches [lreverse $gate_nets] $pad_cell $pad_delay]
incr pads [balance_branches [list $tap_net [clock_port_net axi_clk]] $pad_cell $pad_delay]
estimate_parasitics -placement
set spreads {}
foreach net [list $tap_net [clock_port_net axi_clk]] {
  set arrivals [lmap head [branch_heads $net] {branch_mean [lindex $head 1]}]
  lappend spreads [format "%s %.3f to %.3f ns" [$net getName] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
puts "Clock trunk: $pads delay stages, branch arrivals [join $spreads {, }]"
puts [format "Clock trunk: mean arrival of all core_clk registers %.3f ns" [mean_clock_arrival core_clk slow]]

# Trunk
# Delay stages go in one after another between the port and the trunk head
# until the banks lead the registers' mean by the bank advance, less what the
# lead grows by once routed. They stand beside the port, so that the port net,
# which the bank branch shares, stays short, and the first of them drives the
# long wire down to the trunk head.
# The register tree's long wires read slower routed than on placement
# estimates, while the short bank branch does not. From this stage to the
# routed layout the lead grew by 0.13 ns in the build without branch balance
# and by 0.18 ns in the first build with it (run tree-trunk-2).
set routed_growth 0.15
set lead [bank_lead]
set step 0.0
set stages 0
puts "Clock trunk: banks lead by [format %.3f $lead] ns before the trunk"
while {$lead + $step / 2 < $bank_advance - $routed_growth} {
  set cell [expr {$stages == 0 ? $head_cell : $trunk_cell}]
  incr stages
  set trunk_head [insert_buffer -load_pins [get_pins [get_full_name $trunk_head]/A] \
    -buffer_cell $cell -location [list $port_x [expr {$port_y - 5}]] -buffer_name clock_trunk -net_name clock_trunk]
  set previous $lead
  set lead [bank_lead]
  set step [expr {$lead - $previous}]
  if {$step <= 0} {
    error "Clock trunk: stage $stages added no delay"
  }
}

# Bank branch delay
# Where the balanced branches alone put the registers more than the advance
# behind the banks, the bank branch takes delay stages beside the port instead.
set bank_stages 0
set step $pad_delay
while {$stages == 0 && $lead - $step / 2 > $bank_advance - $routed_growth} {
  incr bank_stages
  set bank_head [insert_buffer -load_pins [get_pins [get_full_name $bank_head]/A] \
    -buffer_cell $trunk_cell -location [list $port_x [expr {$port_y + 5}]] -buffer_name bank_delay -net_name bank_delay]
  set previous $lead
  set lead [bank_lead]
  set step [expr {$previous - $lead}]
  if {$step <= 0} {
    error "Clock trunk: bank stage $bank_stages added no delay"
  }
}
puts "Clock trunk: $stages trunk stages, $bank_stages bank stages, banks lead by [format %.3f $lead] ns"
report_clock_skew

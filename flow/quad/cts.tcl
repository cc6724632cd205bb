source [file dirname [info script]]/kit.tcl
set_thread_count 4

read_db $::env(IN)
read_liberty $::env(PIPE_LIB)
set sdc_file $::env(SDC)
read_sdc $sdc_file
source $kit/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDFL* DFFASRHQN* DHL* DLL* ICG*}

# one free site beside each cell, as in the placement stage
set_placement_padding -global -left 1 -right 1

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [$block findNet clk]
set port [$block findBTerm clk]

# partition clock pins off clk
# The partitions hang on the designed trunk and H-tree below, which the tree
# builder would buffer again.
set pipe_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "telemetry_pipe"} {
    lappend pipe_pins $iterm
    $iterm disconnect
  }
}
puts "partition clock pins taken off clk: [llength $pipe_pins]"

# trunk and H-tree
# The trunk runs east along the spine's centre line from the clk port to the
# middle of the four columns, and the H-tree splits it twice, with equal wire
# and buffers, to the four column taps. The first split is 160 um long on
# each side and gets a buffer half way. Repair leaves these nets alone, so
# both sides stay equal. Each tap drives the clock pins of the
# column's two partitions, which face each other across the spine at one x.
set spine_y [expr {([[[$block findInst u_pipe0] getBBox] yMin] + [[[$block findInst u_pipe4] getBBox] yMax]) / 2}]
set column_x {}
foreach column {0 1 2 3} {
  foreach iterm $pipe_pins {
    if {[[$iterm getInst] getName] eq "u_pipe$column"} {
      lassign [$iterm getAvgXY] found x y
      lappend column_x $x
    }
  }
}
set middle [expr {([lindex $column_x 0] + [lindex $column_x 3]) / 2}]
set left [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2}]
set right [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2}]

set trunk_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set tap_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $buffer setPlacementStatus PLACED
  return $output
}

# top registers by column
# every sink of clk but the partitions, taken off clk before the trunk is
# drawn. The west column's registers go with column 0.
set pitch [expr {([lindex $column_x 3] - [lindex $column_x 0]) / 3.0}]
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  lassign [$iterm getAvgXY] found x y
  set column [expr {max(0, min(3, int(round(($x - [lindex $column_x 0]) / $pitch))))}]
  dict lappend sinks $column $iterm
  $iterm disconnect
}

# trunk, one buffer about every 60 um
set steps [expr {int(ceil($middle / (60.0 * $dbu)))}]
set net $clock_net
for {set step 1} {$step <= $steps} {incr step} {
  set net [clock_buffer clk_trunk_$step $trunk_master [expr {$middle * $step / $steps}] $spine_y $net]
}
set west [clock_buffer clk_htree_west_1 $trunk_master [expr {($middle + $left) / 2}] $spine_y $net]
set west [clock_buffer clk_htree_west_2 $trunk_master $left $spine_y $west]
set east [clock_buffer clk_htree_east_1 $trunk_master [expr {($middle + $right) / 2}] $spine_y $net]
set east [clock_buffer clk_htree_east_2 $trunk_master $right $spine_y $east]
set taps {}
foreach column {0 1 2 3} parent [list $west $west $east $east] {
  set tap [clock_buffer clk_tap_$column $tap_master [lindex $column_x $column] $spine_y $parent]
  lappend taps $tap
  foreach iterm $pipe_pins {
    set name [[$iterm getInst] getName]
    if {$name eq "u_pipe$column" || $name eq "u_pipe[expr {$column + 4}]"} {
      $iterm connect $tap
    }
  }
}
puts [format "trunk of %d buffers to %.1f um, H-tree taps at %s um" $steps [expr {double($middle) / $dbu}] \
  [lmap x $column_x {format %.1f [expr {double($x) / $dbu}]}]]

# register roots
# each column's registers hang from its tap through a root buffer, ahead of
# which the delay chain below is inserted. The column's clock gates hang from
# a root of their own beside it, so that a gated register gets the gate and
# its branch in place of the register tree's levels, not on top of them. In
# run quad-6 the gates were sinks of the register tree, and a gated register
# in u_time was clocked 253 ps after a free one at SS, which cost 107 ps of
# setup on u_time.diff_far.
set roots {}
set gate_roots {}
foreach column {0 1 2 3} tap $taps {
  set root [clock_buffer clk_registers_$column $tap_master [lindex $column_x $column] $spine_y $tap]
  set gate_root [clock_buffer clk_gates_$column $tap_master [lindex $column_x $column] $spine_y $tap]
  set gates 0
  foreach iterm [dict get $sinks $column] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      $iterm connect $gate_root
      incr gates
    } else {
      $iterm connect $root
    }
  }
  if {$gates == 0} {
    error "column $column has no clock gate, so its gate root would be empty"
  }
  puts "column $column: [expr {[llength [dict get $sinks $column]] - $gates}] register sinks, $gates clock gates"
  lappend roots $root
  lappend gate_roots $gate_root
}

# register trees
# The tree builder works below the column roots and below every clock gate,
# and leaves the trunk and H-tree as drawn. It finds its nets by name, and
# the gated clocks are renamed first, since their names carry escaped
# brackets that it cannot look up.
set gated {}
foreach instance [$block getInsts] {
  if {[string match ICG* [[$instance getMaster] getName]]} {
    set output [[$instance findITerm GCLK] getNet]
    if {$output ne "NULL"} {
      $output rename clk_gated_[llength $gated]
      lappend gated [$output getName]
    }
  }
}
# Long clock wires: the tree builder moves the driver of each net that it
# is given to the middle of that net's tree, and buffers a branch only
# past its own default length. In run quad-25 the column roots then stood
# up to 100 um from their taps (clk_gates_0 at x 33 um, its tap at 114),
# and a branch of that tree ran 130 um to u_cfg_decoder's word gate; each
# wire took about 100 ps at SS once routed, which put the decoder's clock
# 170 ps after the mean. Hold repair at FF then filled its input paths
# with buffers, and setup at SS missed by 68.8 ps on 197 endpoints. The
# roots are held in place beside their taps while the tree is built, and
# the tree gets a buffer at least every 60 um, the trunk's own spacing.
set held {}
foreach net [concat $roots $gate_roots] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setPlacementStatus FIRM
      lappend held [$iterm getInst]
    }
  }
}
set tod_net [[$block findBTerm tod_clk] getNet]
set buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $buffers \
  -clk_nets [concat [lmap net $roots {$net getName}] [lmap net $gate_roots {$net getName}] $gated \
               [list [$tod_net getName]]] \
  -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 25 \
  -distance_between_buffers 60 -repair_clock_nets -apply_ndr none
foreach inst $held {
  lassign [$inst getLocation] x y
  puts [format "column root %s at %.1f %.1f um" [$inst getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]
  $inst setPlacementStatus PLACED
}

# leaf buffers to their registers
# The registers of a gated group follow their data along the spine, and the
# leaves of u_node1's output gate spread over 80 um with their buffers at one
# end (33 clock pins over the TT slew limit in run quad-15).
source flow/clock_leaves.tcl
move_leaf_buffers 5.0

# wide leaves
# Some leaves that the tree builder leaves drive registers strung along
# the spine: in a trial on run quad-25's placement, 6 registers of
# u_column3 over 140 um on one BUFx12 (75.7 ps at SS on the far ones,
# where the sign-off allows 60 ps at TT). With leaves of 12 registers
# within 25 um, a leaf of the tree's own levels still took 3 registers of
# u_column3 over 48 um (66.9 ps at SS on the global route's parasitics,
# in a trial on the partition of run pipe-27). A leaf whose registers
# spread over more than 30 um is split in two, up to three times.
for {set round 0} {$round < 3} {incr round} {
  set wide [wide_clock_leaves 30.0]
  puts "clock leaves over 30 um, round $round: [llength $wide]"
  if {[llength $wide] == 0} break
  foreach net $wide {
    split_clock_leaf $net 2
  }
}

# registers on inner nets of the tree
# The global router gives the clock layers only to nets that clock no
# register, so a leaf routes on M2 and M3, and so does an inner net of the
# tree that the tree builder leaves a register on. Such a register gets a
# buffer of its own beside it, as in the partition.
set own_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set own_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set registers {}
  set buffers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} continue
    if {[string match *DF* [$master getName]]} {
      lappend registers $iterm
    } else {
      incr buffers
    }
  }
  if {$buffers < 2 || [llength $registers] == 0} continue
  foreach iterm $registers {
    set buffer [odb::dbInst_create $block $own_master clkbuf_own_$own_buffers]
    set leaf [odb::dbNet_create $block clknet_own_$own_buffers]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf
    $iterm disconnect
    $iterm connect $leaf
    lassign [[$iterm getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "[[$iterm getInst] getName] on its own buffer clkbuf_own_$own_buffers, off [$net getName] ($buffers buffers)"
    incr own_buffers
  }
}
puts "registers taken off inner tree nets: $own_buffers"

# register tree delay
# The partitions' registers sit a tree's insertion delay inside their clock
# pins, and the spine's budgets count from the partitions' mean clock
# arrival, so each column's registers are delayed to meet them. The shortfall
# is found by timing the two arrivals and closed by a chain of buffers between
# the tap and the column's root.
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
set pipe_latency $::env(PIPE_LATENCY_PS)
proc register_mean {root_names} {
  set sum 0.0
  set count 0
  set block [ord::get_db_block]
  set pending [lmap name $root_names {$block findNet $name}]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set instance [$iterm getInst]
      set master [[$instance getMaster] getName]
      if {[string match *DF* $master]} {
        set pin [get_pins [$instance getName]/CLK]
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
      } else {
        foreach output [$instance getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
proc shortfall {column root} {
  set pipe_pin [get_property [get_pins u_pipe$column/clk] arrival_max_rise]
  set names [list [$root getName] [[lindex $::gate_roots $column] getName]]
  set registers [register_mean $names]
  return [list [expr {$pipe_pin + $::pipe_latency - $registers}] $pipe_pin $registers]
}
proc add_delay {column count} {
  global block delay_master root_inputs chain_ends chain_lengths
  lassign [[lindex [lindex $root_inputs $column] 0] getAvgXY] found x y
  for {set k 0} {$k < $count} {incr k} {
    set index [expr {[lindex $chain_lengths $column] + 1}]
    lset chain_lengths $column $index
    # the net takes a suffix, since Verilog gives nets and instances one
    # namespace
    set next [odb::dbNet_create $block clk_delay_${column}_${index}_clk]
    $next setSigType CLOCK
    set buffer [odb::dbInst_create $block $delay_master clk_delay_${column}_$index]
    [$buffer findITerm A] connect [lindex $chain_ends $column]
    [$buffer findITerm Y] connect $next
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    foreach input [lindex $root_inputs $column] {
      $input disconnect
      $input connect $next
    }
    lset chain_ends $column $next
  }
}

# free registers against gated ones
# A gated register's clock passes its column's gate root, a tree, the gate
# and the gated tree, a free register's only its column's register tree. In
# run quad-7 the free registers came up to 75 ps before the mean at SS
# (u_cfg_decoder.state[3] at 648 ps against 723), and 22 port registers
# missed the spread of 5% of the period. Each column's register root gets a
# chain of delay buffers of its own, ahead of it, that closes the difference
# of the two means.
proc free_gap {column} {
  set free [register_mean [list [[lindex $::roots $column] getName]]]
  set gated [register_mean [list [[lindex $::gate_roots $column] getName]]]
  return [expr {$gated - $free}]
}
proc add_free_delay {column count} {
  global block delay_master free_heads free_lengths
  set root_input [[lindex $::roots_buffers $column] findITerm A]
  lassign [$root_input getAvgXY] found x y
  for {set k 0} {$k < $count} {incr k} {
    set index [expr {[lindex $free_lengths $column] + 1}]
    lset free_lengths $column $index
    set upstream [$root_input getNet]
    set next [odb::dbNet_create $block clk_free_delay_${column}_${index}_clk]
    $next setSigType CLOCK
    set buffer [odb::dbInst_create $block $delay_master clk_free_delay_${column}_$index]
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm Y] connect $next
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    $root_input disconnect
    $root_input connect $next
    if {$index == 1} {
      lset free_heads $column [$buffer findITerm A]
    }
  }
}
set roots_buffers {}
set free_heads {}
foreach root $roots {
  set driver [lindex [lmap iterm [$root getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  lappend roots_buffers [$driver getInst]
  lappend free_heads [[$driver getInst] findITerm A]
}
set free_lengths {0 0 0 0}
set free_before {}
foreach column {0 1 2 3} {
  lappend free_before [free_gap $column]
  if {[lindex $free_before end] > 10.0} {
    add_free_delay $column 1
  }
}
detailed_placement
estimate_parasitics -placement
foreach column {0 1 2 3} {
  if {[lindex $free_lengths $column] == 0} continue
  set first [lindex $free_before $column]
  set now [free_gap $column]
  set step [expr {max(5.0, $first - $now)}]
  add_free_delay $column [expr {max(0, int(round($now / $step)))}]
}
detailed_placement
estimate_parasitics -placement
foreach column {0 1 2 3} {
  puts [format "column %d: gated registers %.1f ps after free ones before, %.1f ps after %d delay buffers" \
    $column [lindex $free_before $column] [free_gap $column] [lindex $free_lengths $column]]
}

# one buffer on every chain gives its delay, and the rest follow at once
set root_inputs {}
set chain_ends $taps
set chain_lengths {0 0 0 0}
set before {}
foreach column {0 1 2 3} root $roots gate_root $gate_roots {
  # the register root's chain of its own, if any, goes behind this one
  set inputs [list [lindex $free_heads $column]]
  set driver [lindex [lmap iterm [$gate_root getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  lappend inputs [[$driver getInst] findITerm A]
  lappend root_inputs $inputs
  lappend before [lindex [shortfall $column $root] 0]
  if {[lindex $before end] > 15.0} {
    add_delay $column 1
  }
}
detailed_placement
estimate_parasitics -placement
foreach column {0 1 2 3} root $roots {
  set first [lindex $before $column]
  set now [lindex [shortfall $column $root] 0]
  if {[lindex $chain_lengths $column] == 0} continue
  set step [expr {max(5.0, $first - $now)}]
  add_delay $column [expr {max(0, int(round($now / $step)))}]
}
detailed_placement
estimate_parasitics -placement
foreach column {0 1 2 3} root $roots {
  lassign [shortfall $column $root] missing pipe_pin registers
  puts [format "column %d: partition pins %.1f ps, registers %.1f ps, shortfall %.1f ps before and %.1f ps after %d delay buffers" \
    $column $pipe_pin $registers [lindex $before $column] $missing [lindex $chain_lengths $column]]
}
set chains $chain_lengths

# early port registers
# Port registers end a path from a data input or start one to an output.
# Nearly all of them are the export packer's and the decoder's, in the west
# column, and set the mean; a few free registers elsewhere come on their
# column's register tree, which is earlier. In a trial on run quad-25's
# placement, u_column1.col_req_wdata[46] and u_reset.u_core_sync.stage1
# were clocked 79 ps before the mean at SS, where the sign-off allows 5% of
# the period (44.4 ps). Such a register gets delay buffers on its own clock
# pin, one at a time, until it is within 30 ps of the mean; four at most.
proc port_register_pins {} {
  set names {}
  foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 1000000 \
                 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set instance [[$end pin] instance]
    if {![[[sta::sta_to_db_inst $instance] getMaster] isBlock]} {
      dict set names [get_full_name $instance] 1
    }
  }
  foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
    if {[$pin is_top_level_port] || [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    dict set names [get_full_name [$pin instance]] 1
  }
  set pins {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if {[dict exists $names [get_full_name [$pin instance]]]} {
      lappend pins $pin
    }
  }
  return $pins
}
# late port registers
# The export packer's free registers stand beside their ports at the west
# edge, about 100 um from column 0's register root, and the tree builder
# reaches them through two more buffers for the long wire (max_length and
# wire buffers). In a trial on release 1.0's partition views, its 16 read
# copies and 9 slot registers were clocked 54 to 72 ps after the port
# registers' mean at SS, where the sign-off allows 5% of the period (44.4
# ps; 109.9 ps routed in run quad-29). Such a register's branch is taken
# up one level of the tree: the highest buffer above it whose port
# registers are all more than 10 ps late is driven from its parent's
# parent net, which skips one buffer and keeps the wire, since the
# parent stands on the way. Repeated while a port register is more than
# 30 ps late, three times at most; the roots, chains and gates are never
# skipped.
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc fixed_clock_cell {inst} {
  set name [$inst getName]
  return [expr {[regexp {^clk_(registers|gates|free_delay|delay|tap|trunk|htree|port_delay)_} $name] ||
                [string match ICG* [[$inst getMaster] getName]]}]
}
proc subtree_clock_pins {net} {
  set pins {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match *DF* [[$inst getMaster] getName]]} {
        lappend pins $iterm
      } else {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $pins
}
set port_pins [port_register_pins]
set hoisted 0
for {set round 0} {$round < 3} {incr round} {
  set arrival {}
  foreach pin $port_pins {
    dict set arrival [[[sta::sta_to_db_pin $pin] getInst] getName] [get_property $pin arrival_max_rise]
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrival]] / [dict size $arrival]}]
  set moves {}
  foreach pin $port_pins {
    if {[dict get $arrival [[[sta::sta_to_db_pin $pin] getInst] getName]] <= $mean + 30.0} continue
    set best ""
    set inst [clock_driver [[sta::sta_to_db_pin $pin] getNet]]
    while {$inst ne "" && ![fixed_clock_cell $inst]} {
      set input [$inst findITerm A]
      set parent [clock_driver [$input getNet]]
      if {$parent eq "" || [fixed_clock_cell $parent]} break
      set all_late 1
      foreach iterm [subtree_clock_pins [[$inst findITerm Y] getNet]] {
        set name [[$iterm getInst] getName]
        if {[dict exists $arrival $name] && [dict get $arrival $name] <= $mean + 10.0} {
          set all_late 0
          break
        }
      }
      if {!$all_late} break
      set best $inst
      set inst $parent
    }
    if {$best ne ""} {
      dict set moves [$best getName] $best
    }
  }
  if {[dict size $moves] == 0} break
  dict for {name inst} $moves {
    set input [$inst findITerm A]
    set parent [clock_driver [$input getNet]]
    set grandparent_net [[$parent findITerm A] getNet]
    $input disconnect
    $input connect $grandparent_net
    puts [format "clock branch %s taken up from %s to %s" $name [$parent getName] [$grandparent_net getName]]
    incr hoisted
  }
  estimate_parasitics -placement
}
puts "clock branches taken up for late port registers: $hoisted"

set port_pins [port_register_pins]
set port_delays 0
for {set round 0} {$round < 4} {incr round} {
  set arrivals [lmap pin $port_pins {get_property $pin arrival_max_rise}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set early 0
  foreach pin $port_pins arrival $arrivals {
    if {$arrival >= $mean - 30.0} continue
    incr early
    set iterm [sta::sta_to_db_pin $pin]
    set register [$iterm getInst]
    set net [$iterm getNet]
    set index [incr port_delays]
    set next [odb::dbNet_create $block clk_port_delay_${index}_clk]
    $next setSigType CLOCK
    set buffer [odb::dbInst_create $block $delay_master clk_port_delay_$index]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $next
    $iterm disconnect
    $iterm connect $next
    lassign [$register getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    if {$round == 0} {
      puts [format "port register %s at %.1f ps, %.1f ps before the mean" [$register getName] $arrival [expr {$mean - $arrival}]]
    }
  }
  if {$early == 0} break
  detailed_placement
  estimate_parasitics -placement
}
puts "delay buffers on early port registers' clock pins: $port_delays"

# clock wires at double spacing
# The wires keep their width. At twice the width, an M4 or M5 wire is an even
# multiple of the layer's width, which the kit's deck forbids (M4.W.3,
# M5.W.3), and its joints to plain wires break the rule that M4 may not bend
# (232, 41 and 184 markers in pipe-12's sign-off drc).
set tech [ord::get_db_tech]
set spacings {}
foreach name {M4 M5 M6 M7} {
  set layer [$tech findLayer $name]
  lappend spacings $name [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name clock_2s -spacing $spacings
# Only the trunk, the H-tree and the column taps take the rule. On every
# clock net, the rule tripled the clock's share of the spine's 16 um of
# horizontal tracks, and a global route of this stage's database had not
# ended after three hours; with the rule on the drawn nets alone it ended in
# under eight minutes (runs/quad_route.rst).
set ndr_nets 0
foreach net [$block getNets] {
  if {[regexp {^clk(_(trunk|htree|tap)_\w+)?$} [$net getName]]} {
    assign_ndr -ndr clock_2s -net [$net getName]
    incr ndr_nets
  }
}
puts "clock nets with the double spacing rule: $ndr_nets"

# timing repair with the built tree
# the port budgets count from the mean clock arrival, so the constraints are
# read again now that the clock is propagated
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set_dont_touch [get_nets {tm*_* mac*_*}]
set_dont_touch [get_nets {clk clk_trunk_* clk_htree_* clk_tap_*}]
# repair_design passes over nets held by case analysis, which left the
# scan-enable net's new loads behind the clock gates unbuffered, so the case
# is lifted for it
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 15 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
unset_dont_touch [get_nets {tm*_* mac*_*}]
unset_dont_touch [get_nets {clk clk_trunk_* clk_htree_* clk_tap_*}]
detailed_placement
# the check counts the padding of fixed cells too (taps and port buffers
# stand side by side), so it runs without it
set_placement_padding -global -left 0 -right 0
check_placement
set_placement_padding -global -left 1 -right 1

# report
estimate_parasitics -placement
set report [open $::env(REPORT) w]
puts $report "delay chains of $chains buffers from the column taps to the register roots, and of $free_lengths ahead of the register roots alone"
puts $report [format "worst setup slack %.1f ps, tns %.1f ps, %d failing endpoints" \
  [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
  [sta::endpoint_violation_count max]]
puts $report [format "worst hold slack %.1f ps, %d failing endpoints" [expr {1e12 * [sta::worst_slack_cmd min]}] \
  [sta::endpoint_violation_count min]]

# port registers' spread and clock-pin slew
# port registers end a path from a data input or start one to an output; the
# spread is the largest distance of one from their mean arrival
set port_registers {}
foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 1000000 \
               -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set instance [[$end pin] instance]
  if {![[[sta::sta_to_db_inst $instance] getMaster] isBlock]} {
    dict set port_registers [get_full_name $instance] 1
  }
}
foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
  if {[$pin is_top_level_port] || [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
  dict set port_registers [get_full_name [$pin instance]] 1
}
set arrivals {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set spread [tcl::mathfunc::max {*}[lmap value $arrivals {expr {abs($value - $mean)}}]]
puts $report [format "port registers on clk %d, mean clock arrival %.1f ps, spread %.1f ps (limit 44.4 ps)" \
  [llength $arrivals] $mean $spread]
set slews {}
foreach pin [all_registers -clock_pins] {
  lappend slews [get_property $pin slew_max]
}
set slews [lsort -real -decreasing $slews]
puts $report [format "clock-pin slew at SS: worst %.1f ps, %d pins over 60 ps" [lindex $slews 0] \
  [llength [lmap value $slews {expr {$value > 60.0 ? $value : [continue]}}]]]
close $report
report_clock_skew -setup -digits 1
report_clock_latency -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > [file rootname $::env(REPORT)]_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > [file rootname $::env(REPORT)]_hold.rpt
report_check_types -max_slew -max_capacitance -violators > [file rootname $::env(REPORT)]_electrical.rpt

write_db $::env(OUT)

# Top clock tree

source [file join [file dirname [info script]] setup.tcl]
source $::env(ROUTER_STEPS)
source [file join [file dirname [info script]] .. lib report.tcl]
source [file join [file dirname [info script]] .. lib top_clock.tcl]

set report_dir [file dirname $::env(STAGE_OUTPUT)]
set block [ord::get_db_block]

# Share the registers of gates with the same enable out by place
# In the first layouts of release 1.1 the latest registers of the strip sat
# 400 to 550 um from their gate, four buffer levels below it, and the global
# routes brought them 0.2 to 0.3 ns after the rest (record Power recovery for
# release 1.1). 150 um is about the reach of one leaf buffer's eight sinks.
regroup_clock_gates 150
detailed_placement
check_placement

# Build both trees from their west-edge ports
# Leaves drive eight sinks at most, the kit's fanout limit. Each partition
# is a sink whose own tree, as its timing view states, is balanced against
# the strip's registers and the buffer macros' clock pins. The skew bound of
# 0.1 ns leaves room in the flat limit of 0.6 ns for the partitions' own
# spread and for what routing adds: with 0.2 ns the globally routed tree
# spread over 0.54 ns, against 0.41 ns. The trunks get their rule below, so
# the builder lays no rule of its own. Buffers alone build the tree, since
# the inverter pairs that the builder put below each clock gate routed later
# than the rest.
build_clock_tree_of_buffers -sink_clustering_size 8 -max_skew 0.1 -apply_ndr none
estimate_parasitics -placement

# Route each trunk from the root to a partition's clk pin at twice the width
create_ndr -name clock_trunk -width *2 -spacing *2
set trunk_nets {}
foreach name {u_pipe0 u_pipe1 u_pipe2 u_pipe3} {
  foreach net [clock_trunk [$block findInst $name] clk] {
    if {[lsearch -exact $trunk_nets $net] < 0} {
      lappend trunk_nets $net
    }
  }
}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "clock: [llength $trunk_nets] trunk nets from clk to the four partitions on the rule clock_trunk"

# Route the tree's inner nets on the same rule
# An inner net, between two levels of tree buffers, crosses the strip's busy
# rows. On release 1.1's top one such net routed at 0.27 pF where the tree
# builder had estimated 0.09 pF, and the registers below it were the latest
# of the die. The nets that drive registers and gates keep the default rule.
set inner 0
foreach net [$block getNets] {
  if {[lsearch -exact $trunk_nets $net] >= 0 || ![string match clknet* [$net getName]]} {
    continue
  }
  set driver ""
  set loads 0
  set other 0
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm isOutputSignal]} {
      set driver $name
    } elseif {[string match clkbuf* $name]} {
      incr loads
    } else {
      incr other
    }
  }
  if {[string match clkbuf* $driver] && $loads > 0 && $other == 0} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr inner
  }
}
puts "clock: $inner inner tree nets on the rule clock_trunk"
report_flat_tree $report_dir

# Read the constraints again now that the trees stand
# Port budgets count from the registers' mean clock arrival, which exists
# only once the tree is built.
set ::clock_tree_built 1
foreach mode $::env(MODES) {
  read_sdc -mode $mode $::env(SDC_[string toupper $mode])
}
estimate_parasitics -placement
report_hold_setup $report_dir

# Repair setup, with a little kept in hand for the routes
repair_timing -setup -setup_margin 0.05
detailed_placement

# Repair hold in every mode at both corners
# The buffer macros' inputs are held to 0.1 ns of hold and the registers'
# to 0.03 ns. The extra 0.07 ns stands as a hold uncertainty on the macros'
# clock pins for this repair alone.
set macro_clock_pins [buffer_macro_clock_pins]
set_clock_uncertainty -hold 0.12 [get_pins $macro_clock_pins]
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.03
detailed_placement
check_placement

# Time the stage with the constraints as written
unset_clock_uncertainty -hold [get_pins $macro_clock_pins]
estimate_parasitics -placement
report_flat_tree $report_dir
report_hold_setup $report_dir
report_stage $report_dir
write_stage $::env(STAGE_OUTPUT)

# NON-DEFAULT RULES BEFORE DETAILED ROUTING
# The tree builder gives its nets a rule of double spacing on M1 to M3. Global
# routing has reserved that room for them; the detailed router is given the
# default spacing of the deck on every net instead. The reason: where a tree
# net's pin sits beside a supply rail, the router reads the wider spacing as a
# violation it cannot mend in place. A second routing of a routed top read
# 1,147 such metal spacings after its first pass with the rule and none
# without it; the route stage's own passes 1 and 2 end with several hundred
# metal spacings on M1 and M3. Sign-off checks the deck's own spacing, and the
# clock figures are read on the extracted wires as they are routed.
set block [ord::get_db_block]
set ndr_nets 0
foreach net [$block getNets] {
  if { [$net getNonDefaultRule] ne "NULL" } {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "drt_pre: non-default rule taken off $ndr_nets nets"
if { $ndr_nets == 0 } {
  error "drt_pre: no net carries the tree builder's rule; the tree stage has changed"
}

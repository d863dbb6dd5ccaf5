# Groups of pins or cells that lie close together

# nodes: a list of {item x y}. Returns groups of at most size nodes, made by halving the nodes across the
# longer side of their box, in halves that are multiples of size so that the groups come out full.
proc split_by_place {nodes size} {
  if {[llength $nodes] <= $size} {
    return [list $nodes]
  }
  set xs [lmap node $nodes {lindex $node 1}]
  set ys [lmap node $nodes {lindex $node 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $nodes]
  set groups [expr {([llength $nodes] + $size - 1) / $size}]
  set half [expr {($groups / 2) * $size}]
  return [concat \
    [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_by_place [lrange $sorted $half end] $size]]
}

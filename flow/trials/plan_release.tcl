# Trial: after placement's limit repair, give the planned repeaters back to
# repair: the cells, and the nets too where PLAN_RELEASE names both
source $::env(FLOW_ROOT)/trials/plan_repeaters.tcl
set what [expr {[info exists ::env(PLAN_RELEASE)] ? $::env(PLAN_RELEASE) : "cells"}]
foreach kind $what {
  plan_repeaters_release $kind
}

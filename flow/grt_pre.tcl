# Global route preparation

# Pass SOB_HOLD_OPTIONS to the stock repair after global routing too, as cts_post.tcl does after the tree
if {[info exists ::env(SOB_HOLD_OPTIONS)] && $::env(SOB_HOLD_OPTIONS) ne "" && [info commands stock_repair_timing_helper] eq ""} {
  rename repair_timing_helper stock_repair_timing_helper
  proc repair_timing_helper {args} {
    stock_repair_timing_helper {*}$args {*}$::env(SOB_HOLD_OPTIONS)
  }
}

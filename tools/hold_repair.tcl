# ------------------------------------------------------------------
# hold_repair.tcl
# Router's hold repair kept to the ends that miss
# ------------------------------------------------------------------

# Unasked, the router's hold repair also pads the ends that already meet
# the hold margin. In release 1.0 most of the hold buffers of each repair
# went in while the worst hold slack and the total stood still. The
# flow's repair steps get the option that pads only the ends that miss;
# the margin itself stays as the flow gives it.
if {[info commands flow_repair_timing_helper] eq ""} {
  rename repair_timing_helper flow_repair_timing_helper
  proc repair_timing_helper {args} {
    flow_repair_timing_helper {*}$args -hold_missed_only
  }
}

# Hold repair at global route aims 15 ps beyond zero in place of the 10 ps of the clock tree step. In one run, detailed
# routing took 10.5 ps from a scan input path that global route had repaired to 10 ps at the fast corner, and sign-off
# found it 3.8 ps short, with four more endpoints under 4 ps. The margin is read when repair_timing is called.
set ::env(HOLD_SLACK_MARGIN) 15
utl::info FLW 978 "hold repair margin at global route: $::env(HOLD_SLACK_MARGIN) ps"

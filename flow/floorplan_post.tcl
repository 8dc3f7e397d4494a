# repair limit kept by the flow alone. A BUFx10 with 99 loads over 27 um reached 374 ps of slew once routed against
# 253 ps on the global-route estimate, so no net keeps more than 24 loads and repair builds a tree for the rest.
set_max_fanout 24 [current_design]

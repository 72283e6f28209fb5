# hold buffers taken out of late paths on the routed layout (flow/hold_trim.tcl):
# those on paths under this setup slack at SS, where every hold path through
# them keeps the level's margin without them
set trim_setup_target 50
set trim_hold_margins {bin_slice 15 kingfisher_bin 20}

# hold at the top's ends as flat timing sees them (flow/flat_hold.tcl): an
# end of the top whose flat hold slack at FF or SS is under the target gets
# hold buffers before its pin until its own hold slack has gained what flat
# timing lacks plus the aim, unless its setup slack at SS would fall under
# the setup floor
set flat_hold_target 0.0
set flat_hold_aim 5.0
set flat_hold_setup_floor 10.0
set flat_hold_cell BUFx2_ASAP7_75t_R
set flat_hold_most_buffers 3
# The buffer delays 11.9 ps at FF on the 1 GHz base top's ready paths and
# about twice as much at SS; each is counted at 8 ps of hold gained and 30 ps
# of setup spent.
set flat_hold_least_gain 8.0
set flat_hold_setup_cost 30.0

# Setup at the top's ends as flat timing sees it: an end of the top whose
# flat setup slack at SS or FF is under the target gets the buffers and
# inverters of its path sized up, one step of drive at a time and the step
# that gains most first, until its own setup slack has gained what flat
# timing lacks plus the aim. Output ports lose setup in flat timing for the
# reason that input ports lose hold.
set flat_setup_target 0.0
set flat_setup_aim 10.0
set flat_setup_most_steps 6
set flat_setup_sizes {
  BUF {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  INV {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
}

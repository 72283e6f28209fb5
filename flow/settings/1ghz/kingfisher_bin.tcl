# timing repair
# At 1 GHz the east stages' ready inputs need their hold delay at FF, and
# every ps of it that repair adds above the margin costs about 1.7 ps of
# setup at SS on the same paths. The margin of the slice serves here.
set hold_margin 12
